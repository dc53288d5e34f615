module conntrack_top
  import conntrack_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // descriptors from the parser
  input  logic                   desc0_valid,
  output logic                   desc0_ready,
  input  logic [DESC_BITS-1:0]   desc0_data,
  input  logic                   desc1_valid,
  output logic                   desc1_ready,
  input  logic [DESC_BITS-1:0]   desc1_data,

  // verdicts to the forwarding block
  output logic                   verdict0_valid,
  input  logic                   verdict0_ready,
  output logic [23:0]            verdict0_data,
  output logic                   verdict1_valid,
  input  logic                   verdict1_ready,
  output logic [23:0]            verdict1_data,

  // evictions to the flow cache
  output logic                   evict_valid,
  input  logic                   evict_ready,
  output logic [127:0]           evict_data,

  // ahb-lite slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq_alarm,

  // regulator of VDD_TRK
  output logic                   pwr_trk_en,
  input  logic                   pwr_trk_good,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // sequencer, registers and configuration copies
  logic                           core_reset;
  logic                           dispatch_enable;
  logic                           bypass_enable;
  logic                           clamp_open;
  logic                           flush;
  logic                           trk_clock_enable;
  logic                           trk_reset_n;
  logic [63:0]                    hash_key;
  logic                           key_pending;
  logic [SWEEP_INTERVAL_BITS-1:0] cfg_sweep_interval;
  logic [7:0]                     cfg_age_limit;
  logic [31:0]                    cfg_alarm_threshold;
  logic [PARTITIONS-1:0]          partition_idle;
  logic                           datapath_empty;
  logic [PARTITIONS-1:0]          alarm_valid;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] alarm_bucket;
  logic [1:0]                     count_accepted;
  logic [1:0]                     count_bypass;
  logic [1:0]                     count_lost;
  logic                           count_evicted_east;

  // copies at the strip's centre
  logic                           reset;
  logic                           dispatch_enable_q;
  logic                           bypass_enable_q;
  logic                           clamp_open_q;
  logic                           flush_q;
  logic                           trk_clock_enable_q;
  logic                           trk_reset_n_q;
  logic                           test_enable;
  logic                           count_evicted_centre;

  // ingress and hash
  logic [1:0]                     ingress_valid;
  logic [1:0][DESC_BITS-3:0]      ingress_data;
  logic                           ready;
  logic [1:0]                     head_valid;
  logic [1:0][DESC_BITS-3:0]      head_data;
  logic                           head_take;
  logic [1:0]                     pair_valid;
  logic [1:0][2:0]                pair_partition;
  logic [1:0][REQ_BITS-1:0]       pair_request;
  logic [1:0][TAG_BITS-1:0]       pair_tag;
  logic                           pair_take;

  // dispatch and the broadcast lanes
  logic [PARTITIONS-1:0][1:0]     lane_select;
  logic [1:0]                     lane_park_west;
  logic [1:0]                     lane_park_east;
  logic [1:0][REQ_BITS-1:0]       lane_request_west;
  logic [1:0][REQ_BITS-1:0]       lane_request_east;
  logic [PARTITIONS-1:0]          release_parked;
  logic [1:0]                     push_valid;
  logic [1:0][2:0]                push_partition;
  logic [1:0][TAG_BITS-1:0]       push_tag;
  logic                           push_bypass;
  logic [PARTITIONS-1:0]          tag_pop;
  logic [PARTITIONS-1:0]          answer_lost;
  logic                           evict_empty;
  logic                           tags_empty;
  logic                           outputs_empty;

  // north edge of each partition
  logic [PARTITIONS-1:0]                        partition_clk;
  logic [PARTITIONS-1:0]                        partition_reset_n;
  logic [PARTITIONS-1:0][1:0]                   req_valid;
  logic [PARTITIONS-1:0][1:0][REQ_BITS-1:0]     req_data;
  logic [PARTITIONS-1:0]                        req_credit;
  logic [PARTITIONS-1:0]                        credit_return;
  logic [PARTITIONS-1:0][SWEEP_INTERVAL_BITS-1:0] slice_sweep_interval;
  logic [PARTITIONS-1:0][7:0]                   slice_age_limit;
  logic [PARTITIONS-1:0][31:0]                  slice_alarm_threshold;

  // south edge of each partition
  logic [PARTITIONS-1:0]                        verdict_valid;
  logic [PARTITIONS-1:0][PART_VERDICT_BITS-1:0] verdict_data;
  logic [PARTITIONS-1:0]                        verdict_credit;
  logic [PARTITIONS-1:0]                        evict_record_valid;
  logic [PARTITIONS-1:0][PART_EVICT_BITS-1:0]   evict_record_data;
  logic [PARTITIONS-1:0]                        evict_credit;
  logic [PARTITIONS-1:0]                        partition_alarm_valid;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0]       partition_alarm_bucket;
  logic [PARTITIONS-1:0]                        idle;
  logic [PARTITIONS-1:0]                        partition_scan_out;
  logic [PARTITIONS-1:0]                        scan_out_clamped;

  // return path
  logic [PARTITIONS-1:0]                        return_verdict_valid;
  logic [PARTITIONS-1:0][PART_VERDICT_BITS-1:0] return_verdict_data;
  logic [PARTITIONS-1:0]                        verdict_credit_pulse;
  logic [PARTITIONS-1:0]                        return_evict_valid;
  logic [PARTITIONS-1:0][PART_EVICT_BITS-1:0]   return_evict_data;
  logic [PARTITIONS-1:0]                        evict_credit_pulse;
  logic [PARTITIONS-1:0]                        east_evict_valid;
  logic [PARTITIONS-1:0][PART_EVICT_BITS-1:0]   east_evict_data;
  logic [PARTITIONS-1:0]                        east_credit_pulse;
  logic                                         stage_0_0_valid;
  logic [PART_EVICT_BITS-1:0]                   stage_0_0_data;
  logic                                         stage_0_1_credit;
  logic [4:0]                                   stage_empty;
  logic [1:0]                                   return_pair_empty;

  // the reserved descriptor bits and the first two scan inputs (chains of the top, inserted after
  // synthesis) have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] reserved_desc0;
  logic [1:0] reserved_desc1;
  logic [1:0] scan_in_top;
  logic [2:0] ahb_hburst_ignored;
  logic [3:0] ahb_hprot_ignored;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reserved_desc0 = desc0_data[DESC_BITS-1:DESC_BITS-2];
  assign reserved_desc1 = desc1_data[DESC_BITS-1:DESC_BITS-2];
  assign scan_in_top = scan_in[1:0];
  assign ahb_hburst_ignored = ahb_hburst;
  assign ahb_hprot_ignored = ahb_hprot;

  domain_control u_domain_control (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hready          (ahb_hready),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .irq_alarm           (irq_alarm),
    .pwr_trk_en          (pwr_trk_en),
    .pwr_trk_good        (pwr_trk_good),
    .test_mode           (test_mode),
    .core_reset          (core_reset),
    .dispatch_enable     (dispatch_enable),
    .bypass_enable       (bypass_enable),
    .clamp_open          (clamp_open),
    .flush               (flush),
    .trk_clock_enable    (trk_clock_enable),
    .trk_reset_n         (trk_reset_n),
    .hash_key            (hash_key),
    .cfg_sweep_interval  (cfg_sweep_interval),
    .cfg_age_limit       (cfg_age_limit),
    .cfg_alarm_threshold (cfg_alarm_threshold),
    .partition_idle      (partition_idle),
    .datapath_empty      (datapath_empty),
    .alarm_valid         (alarm_valid),
    .alarm_bucket        (alarm_bucket),
    .count_accepted      (count_accepted),
    .count_bypass        (count_bypass),
    .count_lost          (count_lost),
    .count_evicted       (count_evicted_centre)
  );

  control_stage u_control_stage (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .dispatch_enable    (dispatch_enable),
    .bypass_enable      (bypass_enable),
    .clamp_open         (clamp_open),
    .flush              (flush),
    .trk_clock_enable   (trk_clock_enable),
    .trk_reset_n        (trk_reset_n),
    .core_reset_q       (reset),
    .dispatch_enable_q  (dispatch_enable_q),
    .bypass_enable_q    (bypass_enable_q),
    .clamp_open_q       (clamp_open_q),
    .flush_q            (flush_q),
    .trk_clock_enable_q (trk_clock_enable_q),
    .trk_reset_n_q      (trk_reset_n_q)
  );

  assign test_enable = scan_en | test_mode;

  // ingress, north centre
  assign ingress_valid = {desc1_valid, desc0_valid};
  assign ingress_data = {desc1_data[DESC_BITS-3:0], desc0_data[DESC_BITS-3:0]};
  assign desc0_ready = ready;
  assign desc1_ready = ready;

  ingress_buffer #(
    .WIDTH (DESC_BITS - 2)
  ) u_ingress_buffer (
    .clk_core       (clk_core),
    .reset          (reset),
    .accept_enable  (dispatch_enable_q | bypass_enable_q),
    .lane_valid     (ingress_valid),
    .lane_data      (ingress_data),
    .ready          (ready),
    .count_accepted (count_accepted),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take)
  );

  hash_stage #(
    .WIDTH (DESC_BITS - 2)
  ) u_hash_stage (
    .clk_core       (clk_core),
    .reset          (reset),
    .key            (hash_key),
    .drained        (tags_empty & outputs_empty),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .pair_valid     (pair_valid),
    .pair_partition (pair_partition),
    .pair_request   (pair_request),
    .pair_tag       (pair_tag),
    .pair_take      (pair_take),
    .key_pending    (key_pending)
  );

  dispatch_unit u_dispatch_unit (
    .clk_core          (clk_core),
    .reset             (reset),
    .dispatch_enable   (dispatch_enable_q),
    .bypass_enable     (bypass_enable_q | key_pending),
    .clamp_open        (clamp_open_q),
    .pair_valid        (pair_valid),
    .pair_partition    (pair_partition),
    .pair_request      (pair_request),
    .pair_tag          (pair_tag),
    .pair_take         (pair_take),
    .credit_return     (credit_return),
    .tag_pop           (tag_pop),
    .answer_lost       (answer_lost),
    .lane_select       (lane_select),
    .lane_park_west    (lane_park_west),
    .lane_park_east    (lane_park_east),
    .lane_request_west (lane_request_west),
    .lane_request_east (lane_request_east),
    .release_parked    (release_parked),
    .push_valid        (push_valid),
    .push_partition    (push_partition),
    .push_tag          (push_tag),
    .push_bypass       (push_bypass),
    .evict_empty       (evict_empty),
    .tags_empty        (tags_empty),
    .datapath_empty    (datapath_empty)
  );

  // partition 0
  request_slice u_request_slice_0 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[0]),
    .lane_park              (lane_park_west),
    .lane_request           (lane_request_west),
    .release_parked         (release_parked[0]),
    .cfg_sweep_interval_in  (cfg_sweep_interval),
    .cfg_age_limit_in       (cfg_age_limit),
    .cfg_alarm_threshold_in (cfg_alarm_threshold),
    .cfg_sweep_interval     (slice_sweep_interval[0]),
    .cfg_age_limit          (slice_age_limit[0]),
    .cfg_alarm_threshold    (slice_alarm_threshold[0]),
    .partition_clk          (partition_clk[0]),
    .rst_trk_n              (partition_reset_n[0]),
    .req_valid              (req_valid[0]),
    .req_data               (req_data[0]),
    .req_credit             (req_credit[0]),
    .credit_return          (credit_return[0])
  );

  conntrack_partition u_partition_0 (
    .clk_core            (partition_clk[0]),
    .rst_trk_n           (partition_reset_n[0]),
    .req0_valid          (req_valid[0][0]),
    .req0_data           (req_data[0][0]),
    .req1_valid          (req_valid[0][1]),
    .req1_data           (req_data[0][1]),
    .req_credit          (req_credit[0]),
    .cfg_sweep_interval  (slice_sweep_interval[0]),
    .cfg_age_limit       (slice_age_limit[0]),
    .cfg_alarm_threshold (slice_alarm_threshold[0]),
    .verdict_valid       (verdict_valid[0]),
    .verdict_data        (verdict_data[0]),
    .verdict_credit      (verdict_credit[0]),
    .evict_valid         (evict_record_valid[0]),
    .evict_data          (evict_record_data[0]),
    .evict_credit        (evict_credit[0]),
    .alarm_valid         (partition_alarm_valid[0]),
    .alarm_bucket        (partition_alarm_bucket[0]),
    .idle                (idle[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[2]),
    .scan_out            (partition_scan_out[0])
  );

  return_slice u_return_slice_0 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[0]),
    .verdict_data         (verdict_data[0]),
    .verdict_credit       (verdict_credit[0]),
    .evict_valid          (evict_record_valid[0]),
    .evict_data           (evict_record_data[0]),
    .evict_credit         (evict_credit[0]),
    .alarm_valid          (partition_alarm_valid[0]),
    .alarm_bucket         (partition_alarm_bucket[0]),
    .idle                 (idle[0]),
    .scan_out             (partition_scan_out[0]),
    .verdict_credit_pulse (verdict_credit_pulse[0]),
    .evict_credit_pulse   (evict_credit_pulse[0]),
    .return_verdict_valid (return_verdict_valid[0]),
    .return_verdict_data  (return_verdict_data[0]),
    .return_evict_valid   (return_evict_valid[0]),
    .return_evict_data    (return_evict_data[0]),
    .alarm_valid_q        (alarm_valid[0]),
    .alarm_bucket_q       (alarm_bucket[0]),
    .idle_q               (partition_idle[0]),
    .scan_out_clamped     (scan_out_clamped[0])
  );

  // partition 1
  request_slice u_request_slice_1 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[1]),
    .lane_park              (lane_park_west),
    .lane_request           (lane_request_west),
    .release_parked         (release_parked[1]),
    .cfg_sweep_interval_in  (slice_sweep_interval[0]),
    .cfg_age_limit_in       (slice_age_limit[0]),
    .cfg_alarm_threshold_in (slice_alarm_threshold[0]),
    .cfg_sweep_interval     (slice_sweep_interval[1]),
    .cfg_age_limit          (slice_age_limit[1]),
    .cfg_alarm_threshold    (slice_alarm_threshold[1]),
    .partition_clk          (partition_clk[1]),
    .rst_trk_n              (partition_reset_n[1]),
    .req_valid              (req_valid[1]),
    .req_data               (req_data[1]),
    .req_credit             (req_credit[1]),
    .credit_return          (credit_return[1])
  );

  conntrack_partition u_partition_1 (
    .clk_core            (partition_clk[1]),
    .rst_trk_n           (partition_reset_n[1]),
    .req0_valid          (req_valid[1][0]),
    .req0_data           (req_data[1][0]),
    .req1_valid          (req_valid[1][1]),
    .req1_data           (req_data[1][1]),
    .req_credit          (req_credit[1]),
    .cfg_sweep_interval  (slice_sweep_interval[1]),
    .cfg_age_limit       (slice_age_limit[1]),
    .cfg_alarm_threshold (slice_alarm_threshold[1]),
    .verdict_valid       (verdict_valid[1]),
    .verdict_data        (verdict_data[1]),
    .verdict_credit      (verdict_credit[1]),
    .evict_valid         (evict_record_valid[1]),
    .evict_data          (evict_record_data[1]),
    .evict_credit        (evict_credit[1]),
    .alarm_valid         (partition_alarm_valid[1]),
    .alarm_bucket        (partition_alarm_bucket[1]),
    .idle                (idle[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3]),
    .scan_out            (partition_scan_out[1])
  );

  return_slice u_return_slice_1 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[1]),
    .verdict_data         (verdict_data[1]),
    .verdict_credit       (verdict_credit[1]),
    .evict_valid          (evict_record_valid[1]),
    .evict_data           (evict_record_data[1]),
    .evict_credit         (evict_credit[1]),
    .alarm_valid          (partition_alarm_valid[1]),
    .alarm_bucket         (partition_alarm_bucket[1]),
    .idle                 (idle[1]),
    .scan_out             (partition_scan_out[1]),
    .verdict_credit_pulse (verdict_credit_pulse[1]),
    .evict_credit_pulse   (evict_credit_pulse[1]),
    .return_verdict_valid (return_verdict_valid[1]),
    .return_verdict_data  (return_verdict_data[1]),
    .return_evict_valid   (return_evict_valid[1]),
    .return_evict_data    (return_evict_data[1]),
    .alarm_valid_q        (alarm_valid[1]),
    .alarm_bucket_q       (alarm_bucket[1]),
    .idle_q               (partition_idle[1]),
    .scan_out_clamped     (scan_out_clamped[1])
  );

  // partition 2
  request_slice u_request_slice_2 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[2]),
    .lane_park              (lane_park_west),
    .lane_request           (lane_request_west),
    .release_parked         (release_parked[2]),
    .cfg_sweep_interval_in  (slice_sweep_interval[1]),
    .cfg_age_limit_in       (slice_age_limit[1]),
    .cfg_alarm_threshold_in (slice_alarm_threshold[1]),
    .cfg_sweep_interval     (slice_sweep_interval[2]),
    .cfg_age_limit          (slice_age_limit[2]),
    .cfg_alarm_threshold    (slice_alarm_threshold[2]),
    .partition_clk          (partition_clk[2]),
    .rst_trk_n              (partition_reset_n[2]),
    .req_valid              (req_valid[2]),
    .req_data               (req_data[2]),
    .req_credit             (req_credit[2]),
    .credit_return          (credit_return[2])
  );

  conntrack_partition u_partition_2 (
    .clk_core            (partition_clk[2]),
    .rst_trk_n           (partition_reset_n[2]),
    .req0_valid          (req_valid[2][0]),
    .req0_data           (req_data[2][0]),
    .req1_valid          (req_valid[2][1]),
    .req1_data           (req_data[2][1]),
    .req_credit          (req_credit[2]),
    .cfg_sweep_interval  (slice_sweep_interval[2]),
    .cfg_age_limit       (slice_age_limit[2]),
    .cfg_alarm_threshold (slice_alarm_threshold[2]),
    .verdict_valid       (verdict_valid[2]),
    .verdict_data        (verdict_data[2]),
    .verdict_credit      (verdict_credit[2]),
    .evict_valid         (evict_record_valid[2]),
    .evict_data          (evict_record_data[2]),
    .evict_credit        (evict_credit[2]),
    .alarm_valid         (partition_alarm_valid[2]),
    .alarm_bucket        (partition_alarm_bucket[2]),
    .idle                (idle[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4]),
    .scan_out            (partition_scan_out[2])
  );

  return_slice u_return_slice_2 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[2]),
    .verdict_data         (verdict_data[2]),
    .verdict_credit       (verdict_credit[2]),
    .evict_valid          (evict_record_valid[2]),
    .evict_data           (evict_record_data[2]),
    .evict_credit         (evict_credit[2]),
    .alarm_valid          (partition_alarm_valid[2]),
    .alarm_bucket         (partition_alarm_bucket[2]),
    .idle                 (idle[2]),
    .scan_out             (partition_scan_out[2]),
    .verdict_credit_pulse (verdict_credit_pulse[2]),
    .evict_credit_pulse   (evict_credit_pulse[2]),
    .return_verdict_valid (return_verdict_valid[2]),
    .return_verdict_data  (return_verdict_data[2]),
    .return_evict_valid   (return_evict_valid[2]),
    .return_evict_data    (return_evict_data[2]),
    .alarm_valid_q        (alarm_valid[2]),
    .alarm_bucket_q       (alarm_bucket[2]),
    .idle_q               (partition_idle[2]),
    .scan_out_clamped     (scan_out_clamped[2])
  );

  // partition 3
  request_slice u_request_slice_3 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[3]),
    .lane_park              (lane_park_west),
    .lane_request           (lane_request_west),
    .release_parked         (release_parked[3]),
    .cfg_sweep_interval_in  (slice_sweep_interval[2]),
    .cfg_age_limit_in       (slice_age_limit[2]),
    .cfg_alarm_threshold_in (slice_alarm_threshold[2]),
    .cfg_sweep_interval     (slice_sweep_interval[3]),
    .cfg_age_limit          (slice_age_limit[3]),
    .cfg_alarm_threshold    (slice_alarm_threshold[3]),
    .partition_clk          (partition_clk[3]),
    .rst_trk_n              (partition_reset_n[3]),
    .req_valid              (req_valid[3]),
    .req_data               (req_data[3]),
    .req_credit             (req_credit[3]),
    .credit_return          (credit_return[3])
  );

  conntrack_partition u_partition_3 (
    .clk_core            (partition_clk[3]),
    .rst_trk_n           (partition_reset_n[3]),
    .req0_valid          (req_valid[3][0]),
    .req0_data           (req_data[3][0]),
    .req1_valid          (req_valid[3][1]),
    .req1_data           (req_data[3][1]),
    .req_credit          (req_credit[3]),
    .cfg_sweep_interval  (slice_sweep_interval[3]),
    .cfg_age_limit       (slice_age_limit[3]),
    .cfg_alarm_threshold (slice_alarm_threshold[3]),
    .verdict_valid       (verdict_valid[3]),
    .verdict_data        (verdict_data[3]),
    .verdict_credit      (verdict_credit[3]),
    .evict_valid         (evict_record_valid[3]),
    .evict_data          (evict_record_data[3]),
    .evict_credit        (evict_credit[3]),
    .alarm_valid         (partition_alarm_valid[3]),
    .alarm_bucket        (partition_alarm_bucket[3]),
    .idle                (idle[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5]),
    .scan_out            (partition_scan_out[3])
  );

  return_slice u_return_slice_3 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[3]),
    .verdict_data         (verdict_data[3]),
    .verdict_credit       (verdict_credit[3]),
    .evict_valid          (evict_record_valid[3]),
    .evict_data           (evict_record_data[3]),
    .evict_credit         (evict_credit[3]),
    .alarm_valid          (partition_alarm_valid[3]),
    .alarm_bucket         (partition_alarm_bucket[3]),
    .idle                 (idle[3]),
    .scan_out             (partition_scan_out[3]),
    .verdict_credit_pulse (verdict_credit_pulse[3]),
    .evict_credit_pulse   (evict_credit_pulse[3]),
    .return_verdict_valid (return_verdict_valid[3]),
    .return_verdict_data  (return_verdict_data[3]),
    .return_evict_valid   (return_evict_valid[3]),
    .return_evict_data    (return_evict_data[3]),
    .alarm_valid_q        (alarm_valid[3]),
    .alarm_bucket_q       (alarm_bucket[3]),
    .idle_q               (partition_idle[3]),
    .scan_out_clamped     (scan_out_clamped[3])
  );

  // partition 4
  request_slice u_request_slice_4 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[4]),
    .lane_park              (lane_park_east),
    .lane_request           (lane_request_east),
    .release_parked         (release_parked[4]),
    .cfg_sweep_interval_in  (slice_sweep_interval[3]),
    .cfg_age_limit_in       (slice_age_limit[3]),
    .cfg_alarm_threshold_in (slice_alarm_threshold[3]),
    .cfg_sweep_interval     (slice_sweep_interval[4]),
    .cfg_age_limit          (slice_age_limit[4]),
    .cfg_alarm_threshold    (slice_alarm_threshold[4]),
    .partition_clk          (partition_clk[4]),
    .rst_trk_n              (partition_reset_n[4]),
    .req_valid              (req_valid[4]),
    .req_data               (req_data[4]),
    .req_credit             (req_credit[4]),
    .credit_return          (credit_return[4])
  );

  conntrack_partition u_partition_4 (
    .clk_core            (partition_clk[4]),
    .rst_trk_n           (partition_reset_n[4]),
    .req0_valid          (req_valid[4][0]),
    .req0_data           (req_data[4][0]),
    .req1_valid          (req_valid[4][1]),
    .req1_data           (req_data[4][1]),
    .req_credit          (req_credit[4]),
    .cfg_sweep_interval  (slice_sweep_interval[4]),
    .cfg_age_limit       (slice_age_limit[4]),
    .cfg_alarm_threshold (slice_alarm_threshold[4]),
    .verdict_valid       (verdict_valid[4]),
    .verdict_data        (verdict_data[4]),
    .verdict_credit      (verdict_credit[4]),
    .evict_valid         (evict_record_valid[4]),
    .evict_data          (evict_record_data[4]),
    .evict_credit        (evict_credit[4]),
    .alarm_valid         (partition_alarm_valid[4]),
    .alarm_bucket        (partition_alarm_bucket[4]),
    .idle                (idle[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[6]),
    .scan_out            (partition_scan_out[4])
  );

  return_slice u_return_slice_4 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[4]),
    .verdict_data         (verdict_data[4]),
    .verdict_credit       (verdict_credit[4]),
    .evict_valid          (evict_record_valid[4]),
    .evict_data           (evict_record_data[4]),
    .evict_credit         (evict_credit[4]),
    .alarm_valid          (partition_alarm_valid[4]),
    .alarm_bucket         (partition_alarm_bucket[4]),
    .idle                 (idle[4]),
    .scan_out             (partition_scan_out[4]),
    .verdict_credit_pulse (verdict_credit_pulse[4]),
    .evict_credit_pulse   (evict_credit_pulse[4]),
    .return_verdict_valid (return_verdict_valid[4]),
    .return_verdict_data  (return_verdict_data[4]),
    .return_evict_valid   (return_evict_valid[4]),
    .return_evict_data    (return_evict_data[4]),
    .alarm_valid_q        (alarm_valid[4]),
    .alarm_bucket_q       (alarm_bucket[4]),
    .idle_q               (partition_idle[4]),
    .scan_out_clamped     (scan_out_clamped[4])
  );

  // partition 5
  request_slice u_request_slice_5 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[5]),
    .lane_park              (lane_park_east),
    .lane_request           (lane_request_east),
    .release_parked         (release_parked[5]),
    .cfg_sweep_interval_in  (slice_sweep_interval[4]),
    .cfg_age_limit_in       (slice_age_limit[4]),
    .cfg_alarm_threshold_in (slice_alarm_threshold[4]),
    .cfg_sweep_interval     (slice_sweep_interval[5]),
    .cfg_age_limit          (slice_age_limit[5]),
    .cfg_alarm_threshold    (slice_alarm_threshold[5]),
    .partition_clk          (partition_clk[5]),
    .rst_trk_n              (partition_reset_n[5]),
    .req_valid              (req_valid[5]),
    .req_data               (req_data[5]),
    .req_credit             (req_credit[5]),
    .credit_return          (credit_return[5])
  );

  conntrack_partition u_partition_5 (
    .clk_core            (partition_clk[5]),
    .rst_trk_n           (partition_reset_n[5]),
    .req0_valid          (req_valid[5][0]),
    .req0_data           (req_data[5][0]),
    .req1_valid          (req_valid[5][1]),
    .req1_data           (req_data[5][1]),
    .req_credit          (req_credit[5]),
    .cfg_sweep_interval  (slice_sweep_interval[5]),
    .cfg_age_limit       (slice_age_limit[5]),
    .cfg_alarm_threshold (slice_alarm_threshold[5]),
    .verdict_valid       (verdict_valid[5]),
    .verdict_data        (verdict_data[5]),
    .verdict_credit      (verdict_credit[5]),
    .evict_valid         (evict_record_valid[5]),
    .evict_data          (evict_record_data[5]),
    .evict_credit        (evict_credit[5]),
    .alarm_valid         (partition_alarm_valid[5]),
    .alarm_bucket        (partition_alarm_bucket[5]),
    .idle                (idle[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7]),
    .scan_out            (partition_scan_out[5])
  );

  return_slice u_return_slice_5 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[5]),
    .verdict_data         (verdict_data[5]),
    .verdict_credit       (verdict_credit[5]),
    .evict_valid          (evict_record_valid[5]),
    .evict_data           (evict_record_data[5]),
    .evict_credit         (evict_credit[5]),
    .alarm_valid          (partition_alarm_valid[5]),
    .alarm_bucket         (partition_alarm_bucket[5]),
    .idle                 (idle[5]),
    .scan_out             (partition_scan_out[5]),
    .verdict_credit_pulse (verdict_credit_pulse[5]),
    .evict_credit_pulse   (evict_credit_pulse[5]),
    .return_verdict_valid (return_verdict_valid[5]),
    .return_verdict_data  (return_verdict_data[5]),
    .return_evict_valid   (return_evict_valid[5]),
    .return_evict_data    (return_evict_data[5]),
    .alarm_valid_q        (alarm_valid[5]),
    .alarm_bucket_q       (alarm_bucket[5]),
    .idle_q               (partition_idle[5]),
    .scan_out_clamped     (scan_out_clamped[5])
  );

  // partition 6
  request_slice u_request_slice_6 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[6]),
    .lane_park              (lane_park_east),
    .lane_request           (lane_request_east),
    .release_parked         (release_parked[6]),
    .cfg_sweep_interval_in  (slice_sweep_interval[5]),
    .cfg_age_limit_in       (slice_age_limit[5]),
    .cfg_alarm_threshold_in (slice_alarm_threshold[5]),
    .cfg_sweep_interval     (slice_sweep_interval[6]),
    .cfg_age_limit          (slice_age_limit[6]),
    .cfg_alarm_threshold    (slice_alarm_threshold[6]),
    .partition_clk          (partition_clk[6]),
    .rst_trk_n              (partition_reset_n[6]),
    .req_valid              (req_valid[6]),
    .req_data               (req_data[6]),
    .req_credit             (req_credit[6]),
    .credit_return          (credit_return[6])
  );

  conntrack_partition u_partition_6 (
    .clk_core            (partition_clk[6]),
    .rst_trk_n           (partition_reset_n[6]),
    .req0_valid          (req_valid[6][0]),
    .req0_data           (req_data[6][0]),
    .req1_valid          (req_valid[6][1]),
    .req1_data           (req_data[6][1]),
    .req_credit          (req_credit[6]),
    .cfg_sweep_interval  (slice_sweep_interval[6]),
    .cfg_age_limit       (slice_age_limit[6]),
    .cfg_alarm_threshold (slice_alarm_threshold[6]),
    .verdict_valid       (verdict_valid[6]),
    .verdict_data        (verdict_data[6]),
    .verdict_credit      (verdict_credit[6]),
    .evict_valid         (evict_record_valid[6]),
    .evict_data          (evict_record_data[6]),
    .evict_credit        (evict_credit[6]),
    .alarm_valid         (partition_alarm_valid[6]),
    .alarm_bucket        (partition_alarm_bucket[6]),
    .idle                (idle[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[8]),
    .scan_out            (partition_scan_out[6])
  );

  return_slice u_return_slice_6 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[6]),
    .verdict_data         (verdict_data[6]),
    .verdict_credit       (verdict_credit[6]),
    .evict_valid          (evict_record_valid[6]),
    .evict_data           (evict_record_data[6]),
    .evict_credit         (evict_credit[6]),
    .alarm_valid          (partition_alarm_valid[6]),
    .alarm_bucket         (partition_alarm_bucket[6]),
    .idle                 (idle[6]),
    .scan_out             (partition_scan_out[6]),
    .verdict_credit_pulse (verdict_credit_pulse[6]),
    .evict_credit_pulse   (evict_credit_pulse[6]),
    .return_verdict_valid (return_verdict_valid[6]),
    .return_verdict_data  (return_verdict_data[6]),
    .return_evict_valid   (return_evict_valid[6]),
    .return_evict_data    (return_evict_data[6]),
    .alarm_valid_q        (alarm_valid[6]),
    .alarm_bucket_q       (alarm_bucket[6]),
    .idle_q               (partition_idle[6]),
    .scan_out_clamped     (scan_out_clamped[6])
  );

  // partition 7
  request_slice u_request_slice_7 (
    .clk_core               (clk_core),
    .reset                  (reset),
    .clamp_open             (clamp_open_q),
    .trk_clock_enable       (trk_clock_enable_q),
    .trk_reset_n            (trk_reset_n_q),
    .test_mode              (test_mode),
    .test_enable            (test_enable),
    .lane_select            (lane_select[7]),
    .lane_park              (lane_park_east),
    .lane_request           (lane_request_east),
    .release_parked         (release_parked[7]),
    .cfg_sweep_interval_in  (slice_sweep_interval[6]),
    .cfg_age_limit_in       (slice_age_limit[6]),
    .cfg_alarm_threshold_in (slice_alarm_threshold[6]),
    .cfg_sweep_interval     (slice_sweep_interval[7]),
    .cfg_age_limit          (slice_age_limit[7]),
    .cfg_alarm_threshold    (slice_alarm_threshold[7]),
    .partition_clk          (partition_clk[7]),
    .rst_trk_n              (partition_reset_n[7]),
    .req_valid              (req_valid[7]),
    .req_data               (req_data[7]),
    .req_credit             (req_credit[7]),
    .credit_return          (credit_return[7])
  );

  conntrack_partition u_partition_7 (
    .clk_core            (partition_clk[7]),
    .rst_trk_n           (partition_reset_n[7]),
    .req0_valid          (req_valid[7][0]),
    .req0_data           (req_data[7][0]),
    .req1_valid          (req_valid[7][1]),
    .req1_data           (req_data[7][1]),
    .req_credit          (req_credit[7]),
    .cfg_sweep_interval  (slice_sweep_interval[7]),
    .cfg_age_limit       (slice_age_limit[7]),
    .cfg_alarm_threshold (slice_alarm_threshold[7]),
    .verdict_valid       (verdict_valid[7]),
    .verdict_data        (verdict_data[7]),
    .verdict_credit      (verdict_credit[7]),
    .evict_valid         (evict_record_valid[7]),
    .evict_data          (evict_record_data[7]),
    .evict_credit        (evict_credit[7]),
    .alarm_valid         (partition_alarm_valid[7]),
    .alarm_bucket        (partition_alarm_bucket[7]),
    .idle                (idle[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[9]),
    .scan_out            (partition_scan_out[7])
  );

  return_slice u_return_slice_7 (
    .clk_core             (clk_core),
    .reset                (reset),
    .clamp_open           (clamp_open_q),
    .test_mode            (test_mode),
    .verdict_valid        (verdict_valid[7]),
    .verdict_data         (verdict_data[7]),
    .verdict_credit       (verdict_credit[7]),
    .evict_valid          (evict_record_valid[7]),
    .evict_data           (evict_record_data[7]),
    .evict_credit         (evict_credit[7]),
    .alarm_valid          (partition_alarm_valid[7]),
    .alarm_bucket         (partition_alarm_bucket[7]),
    .idle                 (idle[7]),
    .scan_out             (partition_scan_out[7]),
    .verdict_credit_pulse (verdict_credit_pulse[7]),
    .evict_credit_pulse   (evict_credit_pulse[7]),
    .return_verdict_valid (return_verdict_valid[7]),
    .return_verdict_data  (return_verdict_data[7]),
    .return_evict_valid   (return_evict_valid[7]),
    .return_evict_data    (return_evict_data[7]),
    .alarm_valid_q        (alarm_valid[7]),
    .alarm_bucket_q       (alarm_bucket[7]),
    .idle_q               (partition_idle[7]),
    .scan_out_clamped     (scan_out_clamped[7])
  );

  // scan chains 0 and 1 are inserted after synthesis
  assign scan_out = {scan_out_clamped, 2'b00};

  // verdict merge, south centre
  verdict_merge u_verdict_merge (
    .clk_core       (clk_core),
    .reset          (reset),
    .clamp_open     (clamp_open_q),
    .flush          (flush_q),
    .push_valid     (push_valid),
    .push_partition (push_partition),
    .push_tag       (push_tag),
    .push_bypass    (push_bypass),
    .tag_pop        (tag_pop),
    .answer_lost    (answer_lost),
    .return_valid   (return_verdict_valid),
    .return_data    (return_verdict_data),
    .credit_pulse   (verdict_credit_pulse),
    .verdict0_valid (verdict0_valid),
    .verdict0_ready (verdict0_ready),
    .verdict0_data  (verdict0_data),
    .verdict1_valid (verdict1_valid),
    .verdict1_ready (verdict1_ready),
    .verdict1_data  (verdict1_data),
    .outputs_empty  (outputs_empty),
    .count_bypass   (count_bypass),
    .count_lost     (count_lost)
  );

  // partitions 0 to 3 lie more than 700 um from the east edge, so their
  // eviction paths get registers on the way, two for partition 0.

  evict_path_stage u_evict_stage_0_0 (
    .clk_core   (clk_core),
    .reset      (reset),
    .in_valid   (return_evict_valid[0]),
    .in_data    (return_evict_data[0]),
    .out_valid  (stage_0_0_valid),
    .out_data   (stage_0_0_data),
    .path_empty (stage_empty[0]),
    .credit_in  (stage_0_1_credit),
    .credit_out (evict_credit_pulse[0])
  );

  evict_path_stage u_evict_stage_0_1 (
    .clk_core   (clk_core),
    .reset      (reset),
    .in_valid   (stage_0_0_valid),
    .in_data    (stage_0_0_data),
    .out_valid  (east_evict_valid[0]),
    .out_data   (east_evict_data[0]),
    .path_empty (stage_empty[1]),
    .credit_in  (east_credit_pulse[0]),
    .credit_out (stage_0_1_credit)
  );

  evict_path_stage u_evict_stage_1_0 (
    .clk_core   (clk_core),
    .reset      (reset),
    .in_valid   (return_evict_valid[1]),
    .in_data    (return_evict_data[1]),
    .out_valid  (east_evict_valid[1]),
    .out_data   (east_evict_data[1]),
    .path_empty (stage_empty[2]),
    .credit_in  (east_credit_pulse[1]),
    .credit_out (evict_credit_pulse[1])
  );

  evict_path_stage u_evict_stage_2_0 (
    .clk_core   (clk_core),
    .reset      (reset),
    .in_valid   (return_evict_valid[2]),
    .in_data    (return_evict_data[2]),
    .out_valid  (east_evict_valid[2]),
    .out_data   (east_evict_data[2]),
    .path_empty (stage_empty[3]),
    .credit_in  (east_credit_pulse[2]),
    .credit_out (evict_credit_pulse[2])
  );

  evict_path_stage u_evict_stage_3_0 (
    .clk_core   (clk_core),
    .reset      (reset),
    .in_valid   (return_evict_valid[3]),
    .in_data    (return_evict_data[3]),
    .out_valid  (east_evict_valid[3]),
    .out_data   (east_evict_data[3]),
    .path_empty (stage_empty[4]),
    .credit_in  (east_credit_pulse[3]),
    .credit_out (evict_credit_pulse[3])
  );

  assign east_evict_valid[PARTITIONS-1:4] = return_evict_valid[PARTITIONS-1:4];
  assign east_evict_data[PARTITIONS-1:4] = return_evict_data[PARTITIONS-1:4];
  assign evict_credit_pulse[PARTITIONS-1:4] = east_credit_pulse[PARTITIONS-1:4];

  // eviction status of partitions 4 and 5, and 6 and 7
  always_ff @(posedge clk_core) begin
    if (reset) begin
      return_pair_empty[0] <= 1'b0;
    end else begin
      return_pair_empty[0] <= ~return_evict_valid[4] & ~return_evict_valid[5];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      return_pair_empty[1] <= 1'b0;
    end else begin
      return_pair_empty[1] <= ~return_evict_valid[6] & ~return_evict_valid[7];
    end
  end

  // eviction merge, east edge
  evict_merge #(
    .PATH_GROUPS (7)
  ) u_evict_merge (
    .clk_core      (clk_core),
    .reset         (reset),
    .clamp_open    (clamp_open_q),
    .flush         (flush_q),
    .record_valid  (east_evict_valid),
    .record_data   (east_evict_data),
    .credit_pulse  (east_credit_pulse),
    .path_empty    ({return_pair_empty, stage_empty}),
    .evict_empty   (evict_empty),
    .evict_valid   (evict_valid),
    .evict_ready   (evict_ready),
    .evict_data    (evict_data),
    .count_evicted (count_evicted_east)
  );

  // the eviction count crosses the strip from the east end to the status
  // counters at the west end, too far for one cycle, so it is relayed here.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      count_evicted_centre <= 1'b0;
    end else begin
      count_evicted_centre <= count_evicted_east;
    end
  end

  // the clamps close without a flush only at the end of a drain, or when test
  // mode, which holds them open, ends. A record still between a partition and
  // the merge's queues at a drain's end would be lost, or would leave the
  // partition's eviction credits one too high at the next power-up.
  logic test_mode_q;

  always_ff @(posedge clk_core) begin
    test_mode_q <= test_mode;
    if (!reset && clamp_open_q && !clamp_open && !flush && !test_mode_q) begin
      assert (return_evict_valid == '0 && !stage_0_0_valid && east_evict_valid == '0 && u_evict_merge.queue_ready == '0)
        else $error("drain ended with an eviction record between a partition and the eviction merge's queues");
    end
  end

endmodule

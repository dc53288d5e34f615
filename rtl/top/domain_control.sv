module domain_control
  import conntrack_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // ahb-lite slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq_alarm,

  // regulator
  output logic                   pwr_trk_en,
  input  logic                   pwr_trk_good,

  input  logic                   test_mode,

  // core-domain control of the datapath
  output logic                   core_reset,
  output logic                   dispatch_enable,
  output logic                   bypass_enable,
  output logic                   clamp_open,
  output logic                   flush,
  output logic                   trk_clock_enable,
  output logic                   trk_reset_n,

  // configuration copies in the core domain
  output logic [63:0]            hash_key,
  output logic [SWEEP_INTERVAL_BITS-1:0] cfg_sweep_interval,
  output logic [7:0]             cfg_age_limit,
  output logic [31:0]            cfg_alarm_threshold,

  // status from the datapath
  input  logic [PARTITIONS-1:0]  partition_idle,
  input  logic                   datapath_empty,
  input  logic [PARTITIONS-1:0]  alarm_valid,
  input  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] alarm_bucket,
  input  logic [1:0]             count_accepted,
  input  logic [1:0]             count_bypass,
  input  logic [1:0]             count_lost,
  input  logic                   count_evicted
);

  // resets of both domains
  logic core_ignore;
  logic hclk_reset;
  logic hclk_ignore;

  // configuration
  logic                           register_enable;
  logic                           register_enable_cleared;
  logic [63:0]                    register_hash_key;
  logic [SWEEP_INTERVAL_BITS-1:0] register_sweep_interval;
  logic [7:0]                     register_age_limit;
  logic [31:0]                    register_alarm_threshold;
  logic                           config_snapshot;
  logic                           config_request;
  logic                           config_acknowledge;
  logic                           hold_enable;
  logic                           hold_enable_cleared;
  logic [63:0]                    hold_hash_key;
  logic [SWEEP_INTERVAL_BITS-1:0] hold_sweep_interval;
  logic [7:0]                     hold_age_limit;
  logic [31:0]                    hold_alarm_threshold;
  logic                           core_enable;
  logic                           core_enable_cleared;
  logic                           config_refreshed;
  logic                           key_current;

  // register access
  logic        write_enable;
  logic [3:0]  register_index;
  logic [31:0] write_data;
  logic [31:0] register_data;
  logic        core_read_start;
  logic [2:0]  core_read_select;
  logic        core_read_done;
  logic        core_read_error;
  logic [31:0] core_read_data;
  logic        status_request;
  logic [2:0]  status_select;
  logic        status_acknowledge;
  logic [31:0] status_hold;
  logic [31:0] status_word;
  logic [31:0] desc_count;
  logic [31:0] bypass_count;
  logic [31:0] lost_count;
  logic [31:0] evict_count;

  // alarms
  logic                                   alarm_request;
  logic                                   alarm_acknowledge;
  logic                                   alarm_capture;
  logic [PARTITIONS-1:0]                  alarm_hold_pending;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] alarm_hold_bucket;

  // sequencer
  logic       regulator_enable;
  logic       clock_enable;
  logic       partition_reset_n;
  logic       partition_clamp_open;
  logic [2:0] state_code;
  logic       power_good_sync;
  logic       fault;
  logic       sequencer_off;

  // each window outlasts the other side's reset synchronizer (eight clk_core
  // cycles against two of hclk, four hclk cycles against two of clk_core), so
  // a request left in a synchronizer across the other side's reset is never
  // taken.
  reset_domain #(
    .WINDOW (8)
  ) u_core_reset (
    .clk           (clk_core),
    .own_reset_n   (rst_core_n),
    .other_reset_n (hresetn),
    .test_mode     (test_mode),
    .reset         (core_reset),
    .ignore        (core_ignore)
  );

  reset_domain #(
    .WINDOW (4)
  ) u_hclk_reset (
    .clk           (hclk),
    .own_reset_n   (hresetn),
    .other_reset_n (rst_core_n),
    .test_mode     (test_mode),
    .reset         (hclk_reset),
    .ignore        (hclk_ignore)
  );

  // hclk side
  ahb_slave u_ahb_slave (
    .clk              (hclk),
    .reset            (hclk_reset),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .write_enable     (write_enable),
    .register_index   (register_index),
    .write_data       (write_data),
    .register_data    (register_data),
    .core_unavailable (hclk_ignore),
    .core_read_start  (core_read_start),
    .core_read_select (core_read_select),
    .core_read_done   (core_read_done),
    .core_read_error  (core_read_error),
    .core_read_data   (core_read_data)
  );

  register_file u_register_file (
    .clk                (hclk),
    .reset              (hclk_reset),
    .write_enable       (write_enable),
    .register_index     (register_index),
    .write_data         (write_data),
    .read_data          (register_data),
    .enable             (register_enable),
    .enable_cleared     (register_enable_cleared),
    .hash_key           (register_hash_key),
    .sweep_interval     (register_sweep_interval),
    .age_limit          (register_age_limit),
    .alarm_threshold    (register_alarm_threshold),
    .snapshot           (config_snapshot),
    .alarm_capture      (alarm_capture),
    .alarm_hold_pending (alarm_hold_pending),
    .alarm_hold_bucket  (alarm_hold_bucket),
    .irq_alarm          (irq_alarm)
  );

  config_sender u_config_sender (
    .clk                  (hclk),
    .reset                (hclk_reset),
    .enable               (register_enable),
    .enable_cleared       (register_enable_cleared),
    .hash_key             (register_hash_key),
    .sweep_interval       (register_sweep_interval),
    .age_limit            (register_age_limit),
    .alarm_threshold      (register_alarm_threshold),
    .snapshot             (config_snapshot),
    .request              (config_request),
    .acknowledge          (config_acknowledge),
    .hold_enable          (hold_enable),
    .hold_enable_cleared  (hold_enable_cleared),
    .hold_hash_key        (hold_hash_key),
    .hold_sweep_interval  (hold_sweep_interval),
    .hold_age_limit       (hold_age_limit),
    .hold_alarm_threshold (hold_alarm_threshold)
  );

  status_request u_status_request (
    .clk          (hclk),
    .reset        (hclk_reset),
    .ignore       (hclk_ignore),
    .start        (core_read_start),
    .start_select (core_read_select),
    .done         (core_read_done),
    .error        (core_read_error),
    .data         (core_read_data),
    .request      (status_request),
    .select       (status_select),
    .acknowledge  (status_acknowledge),
    .hold         (status_hold)
  );

  alarm_receiver u_alarm_receiver (
    .clk         (hclk),
    .ignore      (hclk_ignore),
    .request     (alarm_request),
    .acknowledge (alarm_acknowledge),
    .capture     (alarm_capture)
  );

  // core side
  config_receiver u_config_receiver (
    .clk                  (clk_core),
    .reset                (core_reset),
    .ignore               (core_ignore),
    .sequencer_off        (sequencer_off),
    .request              (config_request),
    .acknowledge          (config_acknowledge),
    .hold_enable          (hold_enable),
    .hold_enable_cleared  (hold_enable_cleared),
    .hold_hash_key        (hold_hash_key),
    .hold_sweep_interval  (hold_sweep_interval),
    .hold_age_limit       (hold_age_limit),
    .hold_alarm_threshold (hold_alarm_threshold),
    .enable               (core_enable),
    .enable_cleared       (core_enable_cleared),
    .hash_key             (hash_key),
    .sweep_interval       (cfg_sweep_interval),
    .age_limit            (cfg_age_limit),
    .alarm_threshold      (cfg_alarm_threshold),
    .refreshed            (config_refreshed),
    .key_current          (key_current)
  );

  power_sequencer u_power_sequencer (
    .clk               (clk_core),
    .reset             (core_reset),
    .enable            (core_enable),
    .enable_cleared    (core_enable_cleared),
    .key_current       (key_current),
    .power_good        (pwr_trk_good),
    .partition_idle    (partition_idle),
    .datapath_empty    (datapath_empty),
    .regulator_enable  (regulator_enable),
    .clock_enable      (clock_enable),
    .partition_reset_n (partition_reset_n),
    .clamp_open        (partition_clamp_open),
    .dispatch_enable   (dispatch_enable),
    .bypass_enable     (bypass_enable),
    .flush             (flush),
    .state_code        (state_code),
    .power_good_sync   (power_good_sync),
    .fault             (fault),
    .sequencer_off     (sequencer_off)
  );

  status_counters u_status_counters (
    .clk            (clk_core),
    .reset          (core_reset),
    .count_accepted (count_accepted),
    .count_bypass   (count_bypass),
    .count_lost     (count_lost),
    .count_evicted  (count_evicted),
    .desc_count     (desc_count),
    .bypass_count   (bypass_count),
    .lost_count     (lost_count),
    .evict_count    (evict_count)
  );

  assign status_word = {26'd0, config_refreshed, fault, power_good_sync, state_code};

  status_response u_status_response (
    .clk          (clk_core),
    .ignore       (core_ignore),
    .request      (status_request),
    .select       (status_select),
    .acknowledge  (status_acknowledge),
    .hold         (status_hold),
    .status_word  (status_word),
    .desc_count   (desc_count),
    .bypass_count (bypass_count),
    .lost_count   (lost_count),
    .evict_count  (evict_count)
  );

  alarm_sender u_alarm_sender (
    .clk          (clk_core),
    .reset        (core_reset),
    .alarm_valid  (alarm_valid),
    .alarm_bucket (alarm_bucket),
    .request      (alarm_request),
    .acknowledge  (alarm_acknowledge),
    .hold_pending (alarm_hold_pending),
    .hold_bucket  (alarm_hold_bucket)
  );

  // test mode forces the domain powered, open, clocked and out of reset, so that scan data in the
  // sequencer never reaches the regulator or the partitions; the resets are forced in reset_domain
  assign pwr_trk_en       = regulator_enable | test_mode;
  assign clamp_open       = partition_clamp_open | test_mode;
  assign trk_clock_enable = clock_enable | test_mode;
  assign trk_reset_n      = partition_reset_n | test_mode;

endmodule

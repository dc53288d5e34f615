module conntrack_partition
  import conntrack_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                         clk_core,
  input  logic                         rst_trk_n,

  // requests, lane 0 older
  input  logic                         req0_valid,
  input  logic [REQ_BITS-1:0]          req0_data,
  input  logic                         req1_valid,
  input  logic [REQ_BITS-1:0]          req1_data,
  output logic                         req_credit,

  // configuration
  input  logic [SWEEP_INTERVAL_BITS-1:0] cfg_sweep_interval,
  input  logic [7:0]                   cfg_age_limit,
  input  logic [31:0]                  cfg_alarm_threshold,

  // verdicts
  output logic                         verdict_valid,
  output logic [PART_VERDICT_BITS-1:0] verdict_data,
  input  logic                         verdict_credit,

  // evictions
  output logic                         evict_valid,
  output logic [PART_EVICT_BITS-1:0]   evict_data,
  input  logic                         evict_credit,

  // alarms and drain status
  output logic                         alarm_valid,
  output logic [BUCKET_BITS-1:0]       alarm_bucket,
  output logic                         idle,

  // scan
  input  logic                         scan_en,
  input  logic                         test_mode,
  // stitched by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         scan_out
);

  import partition_pkg::*;

  localparam int VERDICT_QUEUE_DEPTH = 4;
  localparam int EVICT_QUEUE_DEPTH = 2;

  logic                   reset_input;
  logic                   reset;
  logic                   write_cycle;
  logic                   head_cycle;

  queued_request_t        head;
  logic                   queue_not_empty;
  logic                   verdict_slot;
  logic                   evict_slot;
  logic                   issue;

  logic                   stage1_valid;
  logic                   stage2_valid;
  logic                   stage3_valid;
  logic                   stage4_valid;
  logic                   stage5_valid;
  queued_request_t        stage1;
  segment_class_t         segment_class;
  decoded_request_t       decoded;
  logic                   same_set_a;
  logic [WAYS-1:0]        way_a;
  logic                   connection_a;
  logic                   bucket_a;
  logic [WAYS-1:0]        way_z;
  logic                   match_z;
  logic                   count_zero;
  logic [31:0]            count_read;
  decoded_request_t       stage2;
  logic [WAYS-1:0]        stage2_way_a;
  logic                   stage2_connection_a;
  logic                   stage2_bucket_a;
  logic [WAYS-1:0]        stage2_way_z;
  logic                   stage2_match_z;
  logic                   stage2_count_zero;
  logic [31:0]            stage2_count_read;
  selection_t             stage3;
  logic                   stage3_supersedes;
  logic                   stage4_age_reset;
  update_t                stage4;
  update_t                stage5;

  entry_t [WAYS-1:0]      read_entry;
  logic [WAYS-1:0]        read_match;
  logic [WAYS-1:0]        segment_write;
  logic                   drop_write;

  logic                   clearing;
  logic [SET_BITS-1:0]    position_set;
  logic [WAYS-1:0]        sweep_read;
  logic [WAYS-1:0]        sweep_capture;
  logic [WAYS-1:0]        sweep_write;
  logic [7:0]             sweep_age;
  logic                   sweep_valid;
  logic                   mark;
  logic [BUCKET_BITS-1:0] mark_bucket;
  logic [WAYS-1:0]        entry_valid;
  logic [WAYS-1:0][7:0]   entry_age;
  logic [2:0]             flight_valid;
  logic [SET_BITS-1:0]    flight_set [3];

  logic                   counter_write;
  logic                   counter_enable;
  logic                   counter_write_enable;
  logic [BUCKET_BITS-1:0] counter_address;
  logic [31:0]            counter_read_data;

  partition_verdict_t     verdict;
  logic                   evict_push;
  logic                   evict_release;
  partition_evict_t       evict_record;
  logic                   verdict_empty;
  logic                   evict_empty;

  logic                   stage1_clk;
  logic                   stage2_clk;
  logic                   stage5_clk;

  // test mode holds the reset inactive so that scan shifts through every state
  always_ff @(posedge clk_core) begin
    reset_input <= rst_trk_n;
  end

  assign reset = ~reset_input & ~test_mode;

  // read and write cycles alternate
  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= ~write_cycle;
    end
  end

  // request queue
  partition_request_queue u_request_queue (
    .clk         (clk_core),
    .reset       (reset),
    .test_enable (scan_en),
    .req0_valid  (req0_valid),
    .req0_data   (request_t'(req0_data)),
    .req1_valid  (req1_valid),
    .req1_data   (request_t'(req1_data)),
    .pop         (issue),
    .head        (head),
    .not_empty   (queue_not_empty),
    .credit      (req_credit)
  );

  // a request enters only with a verdict slot and an eviction slot reserved
  assign head_cycle = ~write_cycle & ~clearing;
  assign issue = head_cycle & queue_not_empty & verdict_slot & evict_slot;

  // stage valids
  always_ff @(posedge clk_core) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // stage 1, macro read
  clock_gate u_stage1_gate (
    .clk         (clk_core),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= head;
  end

  // segment class
  always_comb begin
    segment_class.bad = (stage1.flag_syn & (stage1.flag_rst | stage1.flag_fin)) | ~(stage1.flag_syn | stage1.flag_ack | stage1.flag_rst | stage1.flag_fin);
    segment_class.rst = ~segment_class.bad & stage1.flag_rst;
    segment_class.syn = ~segment_class.bad & stage1.flag_syn & ~stage1.flag_ack;
    segment_class.syn_ack = ~segment_class.bad & stage1.flag_syn & stage1.flag_ack;
    segment_class.fin = ~segment_class.bad & ~stage1.flag_rst & ~stage1.flag_syn & stage1.flag_fin;
    segment_class.ack = ~segment_class.bad & ~stage1.flag_rst & ~stage1.flag_syn & ~stage1.flag_fin;
  end

  always_comb begin
    decoded.wscale = stage1.wscale;
    decoded.direction = stage1.direction;
    decoded.flag_ack = stage1.flag_ack;
    decoded.segment_class = segment_class;
    decoded.seq_end = stage1.seq + 32'(stage1.payload_len) + 32'(stage1.flag_syn) + 32'(stage1.flag_fin);
    decoded.ack = stage1.ack;
    decoded.seq = stage1.seq;
    decoded.bucket = stage1.bucket;
    decoded.side = stage1.side;
    decoded.signature = stage1.signature;
    decoded.set = stage1.set;
  end

  // forwarding selects for the segments two (A) and four (Z) cycles ahead
  assign same_set_a = stage3_valid & stage3.write & (stage3.request.set == stage1.set);
  assign way_a = same_set_a ? (WAYS'(1) << stage3.way) : '0;
  assign connection_a = same_set_a & (stage3.request.signature == stage1.signature);
  assign bucket_a = stage3_valid & (stage3.request.bucket == stage1.bucket);
  assign way_z = (stage5_valid & stage5.write & (stage5.set == stage1.set)) ? (WAYS'(1) << stage5.way) : '0;
  assign match_z = stage5.entry.valid & (stage5.entry.signature == stage1.signature);
  assign count_read = (stage5_valid & (stage5.bucket == stage1.bucket)) ? stage5.count : counter_read_data;

  partition_pending_zero u_pending_zero (
    .clk         (clk_core),
    .reset       (reset),
    .mark        (mark),
    .mark_bucket (mark_bucket),
    .take        (stage1_valid),
    .take_bucket (stage1.bucket),
    .pending     (count_zero)
  );

  // stage 2
  clock_gate u_stage2_gate (
    .clk         (clk_core),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2 <= decoded;
    stage2_way_a <= way_a;
    stage2_connection_a <= connection_a;
    stage2_bucket_a <= bucket_a;
    stage2_way_z <= way_z;
    stage2_match_z <= match_z;
    stage2_count_zero <= count_zero;
    stage2_count_read <= count_read;
  end

  // stage 3, way selection and forwarding
  partition_select #(
    .WAYS (WAYS)
  ) u_select (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .load         (stage2_valid),
    .read_entry   (read_entry),
    .read_match   (read_match),
    .request      (stage2),
    .way_a        (stage2_way_a),
    .connection_a (stage2_connection_a),
    .bucket_a     (stage2_bucket_a),
    .way_z        (stage2_way_z),
    .match_z      (stage2_match_z),
    .count_zero   (stage2_count_zero),
    .count_read   (stage2_count_read),
    .entry_a      (stage4.entry),
    .age_reset_a  (stage4_age_reset),
    .count_a      (stage4.count),
    .entry_z      (stage5.entry),
    .selection    (stage3),
    .supersedes   (stage3_supersedes)
  );

  // stage 4, check and update
  partition_check u_check (
    .clk                 (clk_core),
    .reset               (reset),
    .test_enable         (scan_en),
    .valid               (stage3_valid),
    .selection           (stage3),
    .cfg_alarm_threshold (cfg_alarm_threshold),
    .update              (stage4),
    .age_reset           (stage4_age_reset),
    .verdict             (verdict),
    .evict_push          (evict_push),
    .evict_release       (evict_release),
    .evict_record        (evict_record),
    .alarm_valid         (alarm_valid),
    .alarm_bucket        (alarm_bucket)
  );

  // stage 5, write-back, zero after reset so that the clear writes zeros
  clock_gate u_stage5_gate (
    .clk         (clk_core),
    .enable      (stage4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (reset) begin
      stage5 <= '0;
    end else begin
      stage5 <= stage4;
    end
  end

  // drop a write-back when the next segment writes the same entry, since it carries this content
  assign drop_write = stage3_valid & stage3_supersedes;

  // way macros
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic   enable;
    logic   write_enable;
    logic   [SET_BITS-1:0] address;
    entry_t write_data;
    entry_t sweep_data;
    entry_t read_data;
    entry_t read_register;
    logic   match;
    logic   match_register;
    logic   read_clk;

    assign segment_write[w] = stage5_valid & stage5.write & ~drop_write & (stage5.way == WAY_BITS'(w));
    assign enable = clearing | issue | segment_write[w] | sweep_read[w] | sweep_write[w];
    assign write_enable = clearing | segment_write[w] | sweep_write[w];
    assign address = head_cycle ? head.set : (segment_write[w] ? stage5.set : position_set);

    always_comb begin
      sweep_data = read_register;
      sweep_data.age = sweep_age;
      sweep_data.valid = sweep_valid;
    end

    assign write_data = sweep_write[w] ? sweep_data : stage5.entry;

    sram_way u_way (
      .clk   (clk_core),
      .ce    (enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data)
    );

    // read register and signature compare
    assign match = read_data.valid & (read_data.signature == stage1.signature);

    clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (stage1_valid | sweep_capture[w]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= read_data;
      match_register <= match;
    end

    assign read_entry[w] = read_register;
    assign read_match[w] = match_register;
    assign entry_valid[w] = read_register.valid;
    assign entry_age[w] = read_register.age;
  end

  // counter macro
  assign counter_write = stage5_valid & stage5.count_write;
  assign counter_enable = clearing | issue | counter_write;
  assign counter_write_enable = clearing | counter_write;
  assign counter_address = head_cycle ? head.bucket : (clearing ? position_set : stage5.bucket);

  sram_counter u_counter (
    .clk   (clk_core),
    .ce    (counter_enable),
    .we    (counter_write_enable),
    .addr  (counter_address),
    .wdata (stage5.count),
    .rdata (counter_read_data)
  );

  // clear and aging sweep
  assign flight_valid = {stage5_valid, stage3_valid, stage1_valid};
  assign flight_set[0] = stage1.set;
  assign flight_set[1] = stage3.request.set;
  assign flight_set[2] = stage5.set;

  partition_sweep #(
    .WAYS (WAYS)
  ) u_sweep (
    .clk                (clk_core),
    .reset              (reset),
    .write_cycle        (write_cycle),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_age_limit      (cfg_age_limit),
    .segment_write      (segment_write),
    .flight_valid       (flight_valid),
    .flight_set         (flight_set),
    .entry_valid        (entry_valid),
    .entry_age          (entry_age),
    .clearing           (clearing),
    .position_set       (position_set),
    .sweep_read         (sweep_read),
    .sweep_capture      (sweep_capture),
    .sweep_write        (sweep_write),
    .age_next           (sweep_age),
    .valid_next         (sweep_valid),
    .mark               (mark),
    .mark_bucket        (mark_bucket)
  );

  // verdict and eviction queues
  partition_output_queue #(
    .WIDTH   (PART_VERDICT_BITS),
    .DEPTH   (VERDICT_QUEUE_DEPTH),
    .CREDITS (VERDICT_RETURN_DEPTH),
    .GATED   (1'b0)
  ) u_verdict_queue (
    .clk            (clk_core),
    .reset          (reset),
    .test_enable    (scan_en),
    .reserve        (issue),
    .slot_available (verdict_slot),
    .push           (stage3_valid),
    .push_data      (verdict),
    .release_slot   (1'b0),
    .credit         (verdict_credit),
    .out_valid      (verdict_valid),
    .out_data       (verdict_data),
    .empty          (verdict_empty)
  );

  partition_output_queue #(
    .WIDTH   (PART_EVICT_BITS),
    .DEPTH   (EVICT_QUEUE_DEPTH),
    .CREDITS (EVICT_RETURN_DEPTH),
    .GATED   (1'b1)
  ) u_evict_queue (
    .clk            (clk_core),
    .reset          (reset),
    .test_enable    (scan_en),
    .reserve        (issue),
    .slot_available (evict_slot),
    .push           (evict_push),
    .push_data      (evict_record),
    .release_slot   (evict_release),
    .credit         (evict_credit),
    .out_valid      (evict_valid),
    .out_data       (evict_data),
    .empty          (evict_empty)
  );

  // drain status
  always_ff @(posedge clk_core) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~clearing & ~queue_not_empty & ~(stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid) & verdict_empty & evict_empty;
    end
  end

  // scan chains are inserted after synthesis
  assign scan_out = 1'b0;

endmodule

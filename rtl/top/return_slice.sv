module return_slice
  import conntrack_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         reset,
  input  logic                         clamp_open,
  input  logic                         test_mode,

  // south edge, before the clamps
  input  logic                         verdict_valid,
  input  logic [PART_VERDICT_BITS-1:0] verdict_data,
  output logic                         verdict_credit,
  input  logic                         evict_valid,
  input  logic [PART_EVICT_BITS-1:0]   evict_data,
  output logic                         evict_credit,
  input  logic                         alarm_valid,
  input  logic [BUCKET_BITS-1:0]       alarm_bucket,
  input  logic                         idle,
  input  logic                         scan_out,

  // credits from the top's queues
  input  logic                         verdict_credit_pulse,
  input  logic                         evict_credit_pulse,

  // return registers
  output logic                         return_verdict_valid,
  output logic [PART_VERDICT_BITS-1:0] return_verdict_data,
  output logic                         return_evict_valid,
  output logic [PART_EVICT_BITS-1:0]   return_evict_data,
  output logic                         alarm_valid_q,
  output logic [BUCKET_BITS-1:0]       alarm_bucket_q,
  output logic                         idle_q,
  output logic                         scan_out_clamped
);

  logic                         clamp_q;
  logic                         clamp_enable;
  logic                         verdict_valid_clamped;
  logic [PART_VERDICT_BITS-1:0] verdict_data_clamped;
  logic                         evict_valid_clamped;
  logic [PART_EVICT_BITS-1:0]   evict_data_clamped;
  logic                         alarm_valid_clamped;
  logic [BUCKET_BITS-1:0]       alarm_bucket_clamped;
  logic                         idle_clamped;
  logic [1:0]                   idle_delay;

  // equal in every slice, kept apart by synthesis for placement
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      clamp_q <= 1'b0;
    end else begin
      clamp_q <= clamp_open;
    end
  end

  // scan chain 0 holds clamp_q, so test mode keeps the clamps open in shift
  assign clamp_enable = clamp_q | test_mode;

  // isolation clamps
  iso_clamp #(
    .WIDTH (1 + PART_VERDICT_BITS)
  ) u_clamp_verdict (
    .data_in  ({verdict_valid, verdict_data}),
    .enable   (clamp_enable),
    .data_out ({verdict_valid_clamped, verdict_data_clamped})
  );

  iso_clamp #(
    .WIDTH (1 + PART_EVICT_BITS)
  ) u_clamp_evict (
    .data_in  ({evict_valid, evict_data}),
    .enable   (clamp_enable),
    .data_out ({evict_valid_clamped, evict_data_clamped})
  );

  iso_clamp #(
    .WIDTH (1 + BUCKET_BITS)
  ) u_clamp_alarm (
    .data_in  ({alarm_valid, alarm_bucket}),
    .enable   (clamp_enable),
    .data_out ({alarm_valid_clamped, alarm_bucket_clamped})
  );

  iso_clamp #(
    .WIDTH (2)
  ) u_clamp_status (
    .data_in  ({idle, scan_out}),
    .enable   (clamp_enable),
    .data_out ({idle_clamped, scan_out_clamped})
  );

  // return registers
  always_ff @(posedge clk_core) begin
    if (reset) begin
      return_verdict_valid <= 1'b0;
      return_evict_valid <= 1'b0;
      alarm_valid_q <= 1'b0;
    end else begin
      return_verdict_valid <= verdict_valid_clamped;
      return_evict_valid <= evict_valid_clamped;
      alarm_valid_q <= alarm_valid_clamped;
    end
  end

  always_ff @(posedge clk_core) begin
    if (verdict_valid_clamped) begin
      return_verdict_data <= verdict_data_clamped;
    end
  end

  always_ff @(posedge clk_core) begin
    if (evict_valid_clamped) begin
      return_evict_data <= evict_data_clamped;
    end
  end

  always_ff @(posedge clk_core) begin
    if (alarm_valid_clamped) begin
      alarm_bucket_q <= alarm_bucket_clamped;
    end
  end

  // the idle flag passes as many registers on its way to the sequencer as the
  // eviction path's status, and the partition's own idle register adds one, so
  // a record that leaves the partition as it turns idle is always seen by one
  // of the two.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      idle_delay <= '0;
      idle_q <= 1'b0;
    end else begin
      idle_delay <= {idle_delay[0], idle_clamped};
      idle_q <= idle_delay[1];
    end
  end

  // credits back to the partition
  always_ff @(posedge clk_core) begin
    if (reset) begin
      verdict_credit <= 1'b0;
      evict_credit <= 1'b0;
    end else begin
      verdict_credit <= verdict_credit_pulse;
      evict_credit <= evict_credit_pulse;
    end
  end

endmodule

module request_slice
  import conntrack_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           reset,
  input  logic                           clamp_open,
  input  logic                           trk_clock_enable,
  input  logic                           trk_reset_n,
  input  logic                           test_mode,
  input  logic                           test_enable,

  // broadcast lanes
  input  logic [1:0]                     lane_select,
  input  logic [1:0]                     lane_park,
  input  logic [1:0][REQ_BITS-1:0]       lane_request,
  input  logic                           release_parked,

  // configuration, passed to the next slice
  input  logic [SWEEP_INTERVAL_BITS-1:0] cfg_sweep_interval_in,
  input  logic [7:0]                     cfg_age_limit_in,
  input  logic [31:0]                    cfg_alarm_threshold_in,
  output logic [SWEEP_INTERVAL_BITS-1:0] cfg_sweep_interval,
  output logic [7:0]                     cfg_age_limit,
  output logic [31:0]                    cfg_alarm_threshold,

  // north edge of the partition
  output logic                           partition_clk,
  output logic                           rst_trk_n,
  output logic [1:0]                     req_valid,
  output logic [1:0][REQ_BITS-1:0]       req_data,
  input  logic                           req_credit,
  output logic                           credit_return
);

  logic                     clamp_q;
  logic                     clamp_enable;
  logic                     clock_enable_q;
  logic                     reset_n_q;
  logic                     credit_clamped;
  logic [1:0]               capture;
  logic [1:0]               waiting;
  logic [1:0][REQ_BITS-1:0] req_data_n;

  // control registers beside the partition; synthesis must keep the equal copies of every slice
  // apart, so that each stays beside its partition
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      clamp_q <= 1'b0;
      clock_enable_q <= 1'b0;
      reset_n_q <= 1'b0;
    end else begin
      clamp_q <= clamp_open;
      clock_enable_q <= trk_clock_enable;
      reset_n_q <= trk_reset_n;
    end
  end

  // these registers sit in scan chain 0, so test mode is applied again after
  // them to keep the partition chains open and out of reset during shift.
  assign clamp_enable = clamp_q | test_mode;
  assign rst_trk_n = reset_n_q | test_mode;

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable_q),
    .test_enable (test_enable),
    .gated_clk   (partition_clk)
  );

  // request credit
  iso_clamp #(
    .WIDTH (1)
  ) u_clamp_credit (
    .data_in  (req_credit),
    .enable   (clamp_enable),
    .data_out (credit_clamped)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= credit_clamped;
    end
  end

  // distribution register
  // a parked descriptor waits in its slot until the release, and dispatch sends nothing else to
  // this partition meanwhile. The request is stored inverted, since the kit's scan flops have only
  // an inverted output, which then drives the partition's pins directly.
  for (genvar lane = 0; lane < 2; lane++) begin : g_slot
    assign capture[lane] = lane_select[lane];

    always_ff @(posedge clk_core) begin
      if (reset) begin
        req_valid[lane] <= 1'b0;
        waiting[lane] <= 1'b0;
      end else if (capture[lane]) begin
        req_valid[lane] <= ~lane_park[lane];
        waiting[lane] <= lane_park[lane];
      end else begin
        req_valid[lane] <= waiting[lane] & release_parked & clamp_q;
        waiting[lane] <= waiting[lane] & ~release_parked & clamp_q;
      end
    end

    always_ff @(posedge clk_core) begin
      if (capture[lane]) begin
        req_data_n[lane] <= ~lane_request[lane];
      end
    end
  end

  assign req_data = ~req_data_n;

  // configuration copy
  always_ff @(posedge clk_core) begin
    cfg_sweep_interval <= cfg_sweep_interval_in;
    cfg_age_limit <= cfg_age_limit_in;
    cfg_alarm_threshold <= cfg_alarm_threshold_in;
  end

endmodule

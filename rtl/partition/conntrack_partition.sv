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
  input  logic                         scan_in,
  output logic                         scan_out
);

endmodule

module config_sender
  import conntrack_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // register values
  input  logic                           enable,
  input  logic                           enable_cleared,
  input  logic [63:0]                    hash_key,
  input  logic [SWEEP_INTERVAL_BITS-1:0] sweep_interval,
  input  logic [7:0]                     age_limit,
  input  logic [31:0]                    alarm_threshold,
  output logic                           snapshot,

  // handshake to the core
  output logic                           request,
  input  logic                           acknowledge,
  output logic                           hold_enable,
  output logic                           hold_enable_cleared,
  output logic [63:0]                    hold_hash_key,
  output logic [SWEEP_INTERVAL_BITS-1:0] hold_sweep_interval,
  output logic [7:0]                     hold_age_limit,
  output logic [31:0]                    hold_alarm_threshold
);

  logic acknowledge_sync;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // a new snapshot once the last one is acknowledged and released
  assign snapshot = ~reset & ~request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (snapshot) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // the hold has no reset and changes only with a snapshot, so that a
  // reset of this side never changes data that the core may be sampling.
  always_ff @(posedge clk) begin
    if (snapshot) begin
      hold_enable          <= enable;
      hold_enable_cleared  <= enable_cleared;
      hold_hash_key        <= hash_key;
      hold_sweep_interval  <= sweep_interval;
      hold_age_limit       <= age_limit;
      hold_alarm_threshold <= alarm_threshold;
    end
  end

endmodule

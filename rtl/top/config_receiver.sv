module config_receiver
  import conntrack_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           ignore,
  input  logic                           sequencer_off,

  // handshake from the hclk side
  input  logic                           request,
  output logic                           acknowledge,
  input  logic                           hold_enable,
  input  logic                           hold_enable_cleared,
  input  logic [63:0]                    hold_hash_key,
  input  logic [SWEEP_INTERVAL_BITS-1:0] hold_sweep_interval,
  input  logic [7:0]                     hold_age_limit,
  input  logic [31:0]                    hold_alarm_threshold,

  // core copies
  output logic                           enable,
  output logic                           enable_cleared,
  output logic [63:0]                    hash_key,
  output logic [SWEEP_INTERVAL_BITS-1:0] sweep_interval,
  output logic [7:0]                     age_limit,
  output logic [31:0]                    alarm_threshold,
  output logic                           refreshed,
  output logic                           key_current
);

  logic request_sync;
  logic capture;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync & ~acknowledge & ~ignore;

  // return-to-zero handshake, held low while either side is in reset
  always_ff @(posedge clk) begin
    if (ignore) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // copies
  always_ff @(posedge clk) begin
    if (reset) begin
      enable          <= 1'b0;
      sweep_interval  <= '0;
      age_limit       <= '0;
      alarm_threshold <= '0;
    end else if (capture) begin
      enable          <= hold_enable;
      sweep_interval  <= hold_sweep_interval;
      age_limit       <= hold_age_limit;
      alarm_threshold <= hold_alarm_threshold;
    end
  end

  always_ff @(posedge clk) begin
    enable_cleared <= capture & hold_enable_cleared;
  end

  // key only while the sequencer is off
  always_ff @(posedge clk) begin
    if (reset) begin
      hash_key <= '0;
    end else if (capture && sequencer_off) begin
      hash_key <= hold_hash_key;
    end
  end

  // refresh flags
  always_ff @(posedge clk) begin
    if (ignore) begin
      refreshed <= 1'b0;
    end else if (capture) begin
      refreshed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ignore || !sequencer_off) begin
      key_current <= 1'b0;
    end else if (capture) begin
      key_current <= 1'b1;
    end
  end

endmodule

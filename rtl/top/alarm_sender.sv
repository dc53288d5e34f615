module alarm_sender
  import conntrack_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  // alarm pulses from the partitions
  input  logic [PARTITIONS-1:0]                 alarm_valid,
  input  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] alarm_bucket,

  // handshake to the hclk side
  output logic                                  request,
  input  logic                                  acknowledge,
  output logic [PARTITIONS-1:0]                 hold_pending,
  output logic [PARTITIONS-1:0][BUCKET_BITS-1:0] hold_bucket
);

  logic [PARTITIONS-1:0]                  pending;
  logic [PARTITIONS-1:0][BUCKET_BITS-1:0] last_bucket;
  logic                                   acknowledge_sync;
  logic                                   launch;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign launch = ~request & ~acknowledge_sync & (|pending);

  // sticky flag and last bucket per partition, taken without an input register, one gate before
  // a flip-flop, so the pulses may arrive late
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (launch) begin
      pending <= alarm_valid;
    end else begin
      pending <= pending | alarm_valid;
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (alarm_valid[partition]) begin
        last_bucket[partition] <= alarm_bucket[partition];
      end
    end
  end

  // return-to-zero handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // held from launch until the next launch
  always_ff @(posedge clk) begin
    if (launch) begin
      hold_pending <= pending;
      hold_bucket  <= last_bucket;
    end
  end

endmodule

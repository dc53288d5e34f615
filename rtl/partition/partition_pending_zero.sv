module partition_pending_zero
  import conntrack_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // set by the sweep as it starts a set
  input  logic                   mark,
  input  logic [BUCKET_BITS-1:0] mark_bucket,

  // read and cleared by the next access of the bucket
  input  logic                   take,
  input  logic [BUCKET_BITS-1:0] take_bucket,
  output logic                   pending
);

  localparam int BUCKETS = 1 << BUCKET_BITS;

  logic [BUCKETS-1:0] flags;

  assign pending = flags[take_bucket];

  // a mark in the cycle of an access holds for the next access
  for (genvar b = 0; b < BUCKETS; b++) begin : g_flag
    always_ff @(posedge clk) begin
      if (reset) begin
        flags[b] <= 1'b0;
      end else if (mark & (mark_bucket == BUCKET_BITS'(b))) begin
        flags[b] <= 1'b1;
      end else if (take & (take_bucket == BUCKET_BITS'(b))) begin
        flags[b] <= 1'b0;
      end
    end
  end

endmodule

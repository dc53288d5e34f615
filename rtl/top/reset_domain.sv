module reset_domain #(
  parameter int WINDOW = 4
) (
  input  logic clk,
  input  logic own_reset_n,
  input  logic other_reset_n,
  input  logic test_mode,
  output logic reset,
  output logic ignore
);

  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  logic                  own_reset_n_sync;
  logic                  other_reset_n_sync;
  logic [COUNT_BITS-1:0] window_count;

  // both resets into this clock
  sync_cell u_own_reset_sync (
    .clk (clk),
    .d   (own_reset_n),
    .q   (own_reset_n_sync)
  );

  sync_cell u_other_reset_sync (
    .clk (clk),
    .d   (other_reset_n),
    .q   (other_reset_n_sync)
  );

  // test mode holds the reset inactive
  assign reset = ~own_reset_n_sync & ~test_mode;

  // window after the other side's reset
  always_ff @(posedge clk) begin
    if (!other_reset_n_sync) begin
      window_count <= COUNT_BITS'(WINDOW);
    end else if (window_count != '0) begin
      window_count <= window_count - 1'b1;
    end
  end

  assign ignore = reset | ~other_reset_n_sync | (window_count != '0);

endmodule

module alarm_receiver (
  input  logic clk,
  input  logic ignore,
  input  logic request,
  output logic acknowledge,
  output logic capture
);

  logic request_sync;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync & ~acknowledge & ~ignore;

  always_ff @(posedge clk) begin
    if (ignore) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule

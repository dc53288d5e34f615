module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // lowest request at or above the pointer, else the lowest of all
  assign masked = request & priority_mask;
  assign masked_first = masked & (~masked + WIDTH'(1));
  assign request_first = request & (~request + WIDTH'(1));
  assign grant = (|masked) ? masked_first : request_first;

endmodule

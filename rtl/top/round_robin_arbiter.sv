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
  logic             masked_below;
  logic             request_below;

  // lowest request at or above the pointer, else the lowest of all
  assign masked = request & priority_mask;

  always_comb begin
    masked_below = 1'b0;
    request_below = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i] = masked[i] & ~masked_below;
      request_first[i] = request[i] & ~request_below;
      masked_below = masked_below | masked[i];
      request_below = request_below | request[i];
    end
  end

  assign grant = masked_below ? masked_first : request_first;

endmodule

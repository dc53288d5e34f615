module round_robin_pair #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] unmasked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] masked_second;
  logic [WIDTH-1:0] unmasked_first;
  logic [WIDTH-1:0] unmasked_second;
  logic             masked_one;
  logic             masked_two;
  logic             unmasked_one;
  logic             unmasked_two;

  assign masked = request & priority_mask;
  assign unmasked = request & ~priority_mask;

  // requests below each bit, counted to two, give the lowest and the next
  // request of each part in parallel, so the second choice does not wait for
  // the first
  always_comb begin
    masked_one = 1'b0;
    masked_two = 1'b0;
    unmasked_one = 1'b0;
    unmasked_two = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i] = masked[i] & ~masked_one;
      masked_second[i] = masked[i] & masked_one & ~masked_two;
      unmasked_first[i] = unmasked[i] & ~unmasked_one;
      unmasked_second[i] = unmasked[i] & unmasked_one & ~unmasked_two;
      masked_two = masked_two | (masked_one & masked[i]);
      masked_one = masked_one | masked[i];
      unmasked_two = unmasked_two | (unmasked_one & unmasked[i]);
      unmasked_one = unmasked_one | unmasked[i];
    end
  end

  // requests at or above the pointer come first, then those below it
  assign first = masked_one ? masked_first : unmasked_first;
  assign second = masked_two ? masked_second : (masked_one ? unmasked_first : unmasked_second);

endmodule

module tag_fifo #(
  parameter int DEPTH = 16,
  parameter int POINTER_BITS = 4,
  parameter int WIDTH = 17
) (
  input  logic             clk_core,
  input  logic             reset,

  // up to two writes a cycle, write0 first
  input  logic             write0,
  input  logic [WIDTH-1:0] write0_data,
  input  logic             write1,
  input  logic [WIDTH-1:0] write1_data,

  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     second_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic                        write_any;
  logic                        write_both;
  logic [WIDTH-1:0]            first_data;
  logic [WIDTH-1:0]            even_data;
  logic [WIDTH-1:0]            odd_data;
  logic [POINTER_BITS-1:0]     step_pointer;
  logic [POINTER_BITS:0]       stay_count;
  logic [WIDTH-1:0]            stay_head;
  logic [WIDTH-1:0]            step_head;
  logic [WIDTH-1:0]            reset_head;

  // pointers wrap at the depth, which must be even
  function automatic logic [POINTER_BITS-1:0] wrap(logic [POINTER_BITS:0] value);
    return (value >= (POINTER_BITS + 1)'(DEPTH)) ? POINTER_BITS'(value - (POINTER_BITS + 1)'(DEPTH)) : POINTER_BITS'(value);
  endfunction

  assign write_any = write0 | write1;
  assign write_both = write0 & write1;
  assign second_pointer = wrap({1'b0, write_pointer} + 1'b1);

  // two writes land on neighbouring entries, so even entries take one word and odd entries the
  // other, which keeps the steering to two multiplexers per fifo
  assign first_data = write0 ? write0_data : write1_data;
  assign even_data = write_pointer[0] ? write1_data : first_data;
  assign odd_data = write_pointer[0] ? first_data : write1_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;

    assign load = (write_any & (write_pointer == POINTER_BITS'(i))) | (write_both & (second_pointer == POINTER_BITS'(i)));

    always_ff @(posedge clk_core) begin
      if (load) begin
        entries[i] <= (i % 2 == 0) ? even_data : odd_data;
      end
    end
  end

  // head and not_empty are registers, so no read multiplexer lies between
  // the pointers and the reader's logic. Both candidate heads come from
  // registers and this cycle's writes, and the late read only picks one of
  // them. The head register stands for the entry at read_pointer, so only
  // the entry after it is multiplexed.
  assign step_pointer = wrap({1'b0, read_pointer} + 1'b1);
  assign stay_count = count + (POINTER_BITS + 1)'(write0) + (POINTER_BITS + 1)'(write1);

  always_comb begin
    stay_head = head_data;
    step_head = entries[step_pointer];
    reset_head = entries[0];

    // an entry loaded at this edge is the head at once
    if (write_any && write_pointer == read_pointer) begin
      stay_head = first_data;
    end else if (write_both && second_pointer == read_pointer) begin
      stay_head = write1_data;
    end
    if (write_any && write_pointer == step_pointer) begin
      step_head = first_data;
    end else if (write_both && second_pointer == step_pointer) begin
      step_head = write1_data;
    end
    if (write_any && write_pointer == '0) begin
      reset_head = first_data;
    end else if (write_both && second_pointer == '0) begin
      reset_head = write1_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      head_data <= reset_head;
      not_empty <= 1'b0;
    end else if (read) begin
      head_data <= step_head;
      not_empty <= stay_count != (POINTER_BITS + 1)'(1);
    end else begin
      head_data <= stay_head;
      not_empty <= stay_count != '0;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= wrap({1'b0, write_pointer} + (POINTER_BITS + 1)'(write0) + (POINTER_BITS + 1)'(write1));
      read_pointer <= wrap({1'b0, read_pointer} + (POINTER_BITS + 1)'(read));
      count <= stay_count - (POINTER_BITS + 1)'(read);
    end
  end

endmodule

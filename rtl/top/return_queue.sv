module return_queue #(
  parameter int DEPTH = 6,
  parameter int POINTER_BITS = 3,
  parameter int WIDTH = 5
) (
  input  logic             clk_core,
  input  logic             reset,
  input  logic             flush,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entries_n;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;

  // entries are stored inverted because the kit's scan flops have only an
  // inverted output, so the register ahead of the queue drives them without
  // an inverter.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk_core) begin
      if (write && write_pointer == POINTER_BITS'(i)) begin
        entries_n[i] <= ~write_data;
      end
    end
  end

  assign head_data = ~entries_n[read_pointer];
  assign not_empty = count != '0;

  // pointers and fill level
  always_ff @(posedge clk_core) begin
    if (reset || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
    end
  end

endmodule

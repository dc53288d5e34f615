module return_queue #(
  parameter int DEPTH = 6,
  parameter int POINTER_BITS = 3,
  parameter int WIDTH = 5,
  parameter bit HEAD_REGISTER = 1'b1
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
  logic                        restart;

  // entries are stored inverted because the kit's scan flops have only an
  // inverted output, so the register ahead of the queue drives them without
  // an inverter. The head register is kept inverted with them.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk_core) begin
      if (write && write_pointer == POINTER_BITS'(i)) begin
        entries_n[i] <= ~write_data;
      end
    end
  end

  assign restart = reset | flush;

  // head and not_empty are registers, so no read multiplexer lies between
  // the pointers and the reader's logic. Both candidate heads come from
  // registers and this cycle's write, and the late read only picks one of
  // them. The head register stands for the entry at read_pointer, so only
  // the entry after it is multiplexed.
  if (HEAD_REGISTER) begin : g_head
    logic [POINTER_BITS-1:0] step_pointer;
    logic [POINTER_BITS:0]   stay_count;
    logic [WIDTH-1:0]        stay_head_n;
    logic [WIDTH-1:0]        step_head_n;
    logic [WIDTH-1:0]        restart_head_n;
    logic [WIDTH-1:0]        head_n;
    logic                    head_valid;

    assign step_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
    assign stay_count = count + (POINTER_BITS + 1)'(write);

    // an entry written at this edge is the head at once
    assign stay_head_n = (write && write_pointer == read_pointer) ? ~write_data : head_n;
    assign step_head_n = (write && write_pointer == step_pointer) ? ~write_data : entries_n[step_pointer];
    assign restart_head_n = (write && write_pointer == '0) ? ~write_data : entries_n[0];

    always_ff @(posedge clk_core) begin
      if (restart) begin
        head_n <= restart_head_n;
        head_valid <= 1'b0;
      end else if (read) begin
        head_n <= step_head_n;
        head_valid <= stay_count != (POINTER_BITS + 1)'(1);
      end else begin
        head_n <= stay_head_n;
        head_valid <= stay_count != '0;
      end
    end

    assign head_data = ~head_n;
    assign not_empty = head_valid;
  end else begin : g_head_select
    assign head_data = ~entries_n[read_pointer];
    assign not_empty = count != '0;
  end

  // pointers and fill level
  always_ff @(posedge clk_core) begin
    if (restart) begin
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

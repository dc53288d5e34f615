module output_buffer #(
  parameter int WIDTH = 24
) (
  input  logic                  clk_core,
  input  logic                  reset,

  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  space,

  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_ready,

  // entries held, for the writer
  output logic [1:0]            entry_valid,
  output logic [1:0][WIDTH-1:0] entry_data,

  // entry taken at the last edge
  output logic                  sent,
  output logic [WIDTH-1:0]      sent_data
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] read_pointer_q;
  logic       full;

  // the ready port loads the read pointer alone, so the writer sees space from registers only
  assign full = write_pointer == (read_pointer ^ 2'b10);
  assign space = ~full;
  assign out_valid = write_pointer != read_pointer;
  assign out_data = entry_data[read_pointer[0]];
  assign entry_valid[0] = full | (out_valid & ~read_pointer[0]);
  assign entry_valid[1] = full | (out_valid & read_pointer[0]);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pointer_q <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(write);
      read_pointer <= read_pointer + 2'(out_valid & out_ready);
      read_pointer_q <= read_pointer;
    end
  end

  // every free entry loads the write data, so that its clock gate is enabled from the pointers
  // alone; only the entry at the write pointer counts
  for (genvar index = 0; index < 2; index++) begin : g_entry
    always_ff @(posedge clk_core) begin
      if (!entry_valid[index]) begin
        entry_data[index] <= write_data;
      end
    end
  end

  // an entry taken at an edge is written again at the next edge at the earliest
  assign sent = read_pointer != read_pointer_q;
  assign sent_data = entry_data[read_pointer_q[0]];

endmodule

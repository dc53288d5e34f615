module output_buffer #(
  parameter int WIDTH = 24
) (
  input  logic             clk_core,
  input  logic             reset,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             space,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             spare_valid,
  output logic [WIDTH-1:0] spare_data
);

  logic take;
  logic head_load;

  // The writer sees space from registers only, so the spare entry takes a
  // write made while the head is not taken.
  assign take = out_valid & out_ready;
  assign head_load = ~out_valid | take;
  assign space = ~spare_valid;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid <= spare_valid | write;
      end
      if (take) begin
        spare_valid <= 1'b0;
      end else if (out_valid && write) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_load && (spare_valid || write)) begin
      out_data <= spare_valid ? spare_data : write_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_valid && !take && write) begin
      spare_data <= write_data;
    end
  end

endmodule

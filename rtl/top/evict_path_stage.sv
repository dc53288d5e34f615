module evict_path_stage
  import conntrack_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset,

  // records east
  input  logic                       in_valid,
  input  logic [PART_EVICT_BITS-1:0] in_data,
  output logic                       out_valid,
  output logic [PART_EVICT_BITS-1:0] out_data,
  output logic                       path_empty,

  // credits west
  input  logic                       credit_in,
  output logic                       credit_out
);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      out_valid <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      out_valid <= in_valid;
      credit_out <= credit_in;
    end
  end

  // status of this stage and the register ahead of it, kept beside the stage
  // so that the eviction merge combines a few registers and not every valid bit
  always_ff @(posedge clk_core) begin
    if (reset) begin
      path_empty <= 1'b0;
    end else begin
      path_empty <= ~in_valid & ~out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

endmodule

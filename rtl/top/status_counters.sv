module status_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  count_accepted,
  input  logic [1:0]  count_bypass,
  input  logic [1:0]  count_lost,
  input  logic        count_evicted,
  output logic [31:0] desc_count,
  output logic [31:0] bypass_count,
  output logic [31:0] lost_count,
  output logic [31:0] evict_count
);

  logic [1:0] accepted_q;
  logic [1:0] bypass_q;
  logic [1:0] lost_q;
  logic       evicted_q;

  // event register at the west end
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q <= '0;
      bypass_q   <= '0;
      lost_q     <= '0;
      evicted_q  <= 1'b0;
    end else begin
      accepted_q <= count_accepted;
      bypass_q   <= count_bypass;
      lost_q     <= count_lost;
      evicted_q  <= count_evicted;
    end
  end

  // counters wrap at 2^32
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_count   <= '0;
      bypass_count <= '0;
      lost_count   <= '0;
      evict_count  <= '0;
    end else begin
      desc_count   <= desc_count + 32'(accepted_q);
      bypass_count <= bypass_count + 32'(bypass_q);
      lost_count   <= lost_count + 32'(lost_q);
      evict_count  <= evict_count + 32'(evicted_q);
    end
  end

endmodule

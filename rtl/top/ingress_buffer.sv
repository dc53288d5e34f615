module ingress_buffer #(
  parameter int WIDTH = 222
) (
  input  logic                  clk_core,
  input  logic                  reset,
  input  logic                  accept_enable,

  // descriptor ports, accepted as a pair
  input  logic [1:0]            lane_valid,
  input  logic [1:0][WIDTH-1:0] lane_data,
  output logic                  ready,
  output logic [1:0]            count_accepted,

  // head of the buffer
  output logic [1:0]            head_valid,
  output logic [1:0][WIDTH-1:0] head_data,
  input  logic                  head_take
);

  logic [1:0]            spare_valid;
  logic [1:0][WIDTH-1:0] spare_data;
  logic                  accept;
  logic                  head_full;
  logic                  spare_full;
  logic                  head_load;
  logic                  spare_load;
  logic                  spare_full_next;

  assign accept = ready & (|lane_valid);
  assign head_full = |head_valid;
  assign spare_full = |spare_valid;
  assign head_load = ~head_full | head_take;
  assign spare_load = head_full & ~head_take & accept;

  // Ready comes from a register, so it is high only when the spare entry
  // will be free: a pair accepted while the head waits goes there.
  assign spare_full_next = spare_load | (spare_full & ~head_take);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      head_valid <= '0;
      spare_valid <= '0;
      ready <= 1'b0;
      count_accepted <= '0;
    end else begin
      if (head_load) begin
        head_valid <= spare_full ? spare_valid : (accept ? lane_valid : 2'b00);
      end
      if (spare_load) begin
        spare_valid <= lane_valid;
      end else if (head_take) begin
        spare_valid <= '0;
      end
      ready <= accept_enable & ~spare_full_next;
      count_accepted <= accept ? 2'(lane_valid[0]) + 2'(lane_valid[1]) : 2'd0;
    end
  end

  // pair data
  always_ff @(posedge clk_core) begin
    if (head_load && (spare_full || accept)) begin
      head_data <= spare_full ? spare_data : lane_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (spare_load) begin
      spare_data <= lane_data;
    end
  end

endmodule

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

  logic [1:0]            input_valid;
  logic [1:0][WIDTH-1:0] input_data;
  logic [1:0]            spare_valid;
  logic [1:0][WIDTH-1:0] spare_data;
  logic                  input_full;
  logic                  spare_full;
  logic                  input_full_next;
  logic                  spare_full_next;
  logic                  loaded;

  // the ports load the input register alone, whenever ready is high, and the spare holds the older
  // pair, so every data enable comes from registers
  assign input_full = |input_valid;
  assign spare_full = |spare_valid;
  assign head_valid = spare_full ? spare_valid : input_valid;
  assign head_data = spare_full ? spare_data : input_data;

  // ready is a register and cannot see the valid ports, so it counts on a pair in every cycle in
  // which it is high
  assign spare_full_next = ~head_take & (spare_full | input_full);
  assign input_full_next = ready | (input_full & spare_full);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      input_valid <= '0;
      spare_valid <= '0;
      ready <= 1'b0;
      loaded <= 1'b0;
      count_accepted <= '0;
    end else begin
      if (ready) begin
        input_valid <= lane_valid;
      end else if (!spare_full) begin
        input_valid <= '0;
      end
      spare_valid <= head_take ? 2'b00 : head_valid;
      ready <= accept_enable & ~(spare_full_next & input_full_next);
      loaded <= ready;
      count_accepted <= loaded ? 2'(input_valid[0]) + 2'(input_valid[1]) : 2'd0;
    end
  end

  // pair data
  always_ff @(posedge clk_core) begin
    if (ready) begin
      input_data <= lane_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!spare_full) begin
      spare_data <= input_data;
    end
  end

endmodule

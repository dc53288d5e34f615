module status_response (
  input  logic        clk,
  input  logic        ignore,

  // handshake from the hclk side
  input  logic        request,
  input  logic [2:0]  select,
  output logic        acknowledge,
  output logic [31:0] hold,

  // readable values
  input  logic [31:0] status_word,
  input  logic [31:0] desc_count,
  input  logic [31:0] bypass_count,
  input  logic [31:0] lost_count,
  input  logic [31:0] evict_count
);

  logic        request_sync;
  logic        capture;
  logic [31:0] selected;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync & ~acknowledge & ~ignore;

  always_ff @(posedge clk) begin
    if (ignore) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // select is the word index bit 3 and bits 1:0
  always_comb begin
    case (select)
      3'b001:  selected = status_word;
      3'b100:  selected = desc_count;
      3'b101:  selected = bypass_count;
      3'b110:  selected = lost_count;
      3'b111:  selected = evict_count;
      default: selected = '0;
    endcase
  end

  // held until the next request, so the hclk side samples stable data
  always_ff @(posedge clk) begin
    if (capture) begin
      hold <= selected;
    end
  end

endmodule

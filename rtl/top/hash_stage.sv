module hash_stage
  import conntrack_pkg::*;
#(
  parameter int WIDTH = 222
) (
  input  logic                           clk_core,
  input  logic                           reset,
  input  logic [63:0]                    key,
  input  logic                           drained,

  // head of the input buffer
  input  logic [1:0]                     head_valid,
  input  logic [1:0][WIDTH-1:0]          head_data,
  output logic                           head_take,

  // hashed pair to dispatch
  output logic [1:0]                     pair_valid,
  output logic [1:0][2:0]                pair_partition,
  output logic [1:0][REQ_BITS-1:0]       pair_request,
  output logic [1:0][TAG_BITS-1:0]       pair_tag,
  input  logic                           pair_take,

  // high while the key in use is not the core copy: the pair here was hashed with the key of the
  // last session, so dispatch must answer it in bypass mode
  output logic                           key_pending
);

  logic [63:0]                key_used;
  logic                       hash_ready;
  logic [1:0][2:0]            partition;
  logic [1:0][TAG_BITS-1:0]   tag;
  request_t [1:0]             request;

  logic [1:0]                 input_valid;
  logic [1:0][2:0]            input_partition;
  logic [1:0][REQ_BITS-1:0]   input_request_n;
  logic [1:0][TAG_BITS-1:0]   input_tag;
  logic [1:0]                 spare_valid;
  logic [1:0][2:0]            spare_partition;
  logic [1:0][REQ_BITS-1:0]   spare_request_n;
  logic [1:0][TAG_BITS-1:0]   spare_tag;
  logic                       input_full;
  logic                       spare_full;
  logic                       input_full_next;
  logic                       spare_full_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [WIDTH-1:0] descriptor;

    assign descriptor = head_data[lane];

    tuple_hash u_tuple_hash (
      .src_addr  (descriptor[31:0]),
      .dst_addr  (descriptor[63:32]),
      .src_port  (descriptor[79:64]),
      .dst_port  (descriptor[95:80]),
      .key       (key_used),
      .partition (partition[lane]),
      .set       (request[lane].set),
      .signature (request[lane].signature),
      .side      (request[lane].side),
      .bucket    (request[lane].bucket)
    );

    // segment fields at their descriptor positions
    assign request[lane].seq = descriptor[127:96];
    assign request[lane].ack = descriptor[159:128];
    assign request[lane].payload_len = descriptor[175:160];
    assign request[lane].flag_fin = descriptor[192 + FLAG_FIN];
    assign request[lane].flag_syn = descriptor[192 + FLAG_SYN];
    assign request[lane].flag_rst = descriptor[192 + FLAG_RST];
    assign request[lane].flag_ack = descriptor[192 + FLAG_ACK];
    assign request[lane].direction = descriptor[200];
    assign tag[lane] = descriptor[216:201];
    assign request[lane].wscale = descriptor[220:217];
    assign request[lane].wscale_valid = descriptor[221];
  end

  // a new key is taken only when no descriptor hashed with the old one
  // waits for its verdict or in an output buffer, because both keys can put
  // one connection in different streams of the merge.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      key_pending <= 1'b1;
    end else begin
      key_pending <= key != key_used;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset || (key_pending && !input_full && !spare_full && drained)) begin
      key_used <= key;
    end
  end

  // the pair is held in two registers as the input buffer holds its pair: the input register loads
  // whenever ready is high and the older pair waits in the spare, so dispatch's decision reaches
  // data inputs and valid bits but no clock gate
  assign head_take = hash_ready & ~key_pending;

  assign input_full = |input_valid;
  assign spare_full = |spare_valid;
  assign pair_valid = spare_full ? spare_valid : input_valid;
  assign pair_partition = spare_full ? spare_partition : input_partition;
  assign pair_request = ~(spare_full ? spare_request_n : input_request_n);
  assign pair_tag = spare_full ? spare_tag : input_tag;

  assign spare_full_next = ~pair_take & (spare_full | input_full);
  assign input_full_next = hash_ready ? (head_take & (|head_valid)) : (input_full & spare_full);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      input_valid <= '0;
      spare_valid <= '0;
      hash_ready <= 1'b0;
    end else begin
      if (hash_ready) begin
        input_valid <= key_pending ? 2'b00 : head_valid;
      end else if (!spare_full) begin
        input_valid <= '0;
      end
      spare_valid <= pair_take ? 2'b00 : pair_valid;
      hash_ready <= ~(spare_full_next & input_full_next);
    end
  end

  // the request is stored inverted because the kit's scan flops have only an
  // inverted output, so the lane register after it needs no inverter.
  always_ff @(posedge clk_core) begin
    if (hash_ready) begin
      input_partition <= partition;
      input_request_n <= ~request;
      input_tag <= tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!spare_full) begin
      spare_partition <= input_partition;
      spare_request_n <= input_request_n;
      spare_tag <= input_tag;
    end
  end

endmodule

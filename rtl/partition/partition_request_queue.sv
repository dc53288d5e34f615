module partition_request_queue
  import conntrack_pkg::*;
  import partition_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  input  logic            req0_valid,
  input  request_t        req0_data,
  input  logic            req1_valid,
  input  request_t        req1_data,

  input  logic            pop,
  output queued_request_t head,
  output logic            not_empty,
  output logic            credit
);

  localparam int COUNT_BITS = $clog2(REQ_DEPTH + 1);

  queued_request_t                 incoming [2];
  queued_request_t                 stored [REQ_DEPTH];
  logic [REQ_DEPTH-1:0]            write_pointer;
  logic [REQ_DEPTH-1:0]            second_pointer;
  logic [REQ_DEPTH-1:0]            read_pointer;
  logic [REQ_DEPTH-1:0]            load_first;
  logic [REQ_DEPTH-1:0]            load_second;
  logic [COUNT_BITS-1:0]           count;

  function automatic queued_request_t compact(request_t request);
    queued_request_t result;
    result.wscale = request.wscale_valid ? ((request.wscale > 4'd14) ? 4'd14 : request.wscale) : 4'd0;
    result.direction = request.direction;
    result.flag_ack = request.flag_ack;
    result.flag_rst = request.flag_rst;
    result.flag_syn = request.flag_syn;
    result.flag_fin = request.flag_fin;
    result.payload_len = request.payload_len;
    result.ack = request.ack;
    result.seq = request.seq;
    result.bucket = request.bucket;
    result.side = request.side;
    result.signature = request.signature;
    result.set = request.set;
    return result;
  endfunction

  assign incoming[0] = compact(req0_data);
  assign incoming[1] = compact(req1_data);

  // the second write of a cycle goes one entry past the first
  assign second_pointer = req0_valid ? {write_pointer[REQ_DEPTH-2:0], write_pointer[REQ_DEPTH-1]} : write_pointer;
  assign load_first = req0_valid ? write_pointer : '0;
  assign load_second = req1_valid ? second_pointer : '0;

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_entry
    logic            entry_clk;
    queued_request_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first[i] | load_second[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= load_first[i] ? incoming[0] : incoming[1];
    end

    assign stored[i] = entry;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (read_pointer[i]) begin
        head = head | stored[i];
      end
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= REQ_DEPTH'(1);
      read_pointer <= REQ_DEPTH'(1);
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (req0_valid & req1_valid) begin
        write_pointer <= {write_pointer[REQ_DEPTH-3:0], write_pointer[REQ_DEPTH-1:REQ_DEPTH-2]};
      end else if (req0_valid | req1_valid) begin
        write_pointer <= {write_pointer[REQ_DEPTH-2:0], write_pointer[REQ_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[REQ_DEPTH-2:0], read_pointer[REQ_DEPTH-1]};
      end
      count <= count + COUNT_BITS'(req0_valid) + COUNT_BITS'(req1_valid) - COUNT_BITS'(pop);
      credit <= pop;
    end
  end

  assign not_empty = count != '0;

endmodule

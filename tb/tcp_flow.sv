`timescale 1ns/1ps

package tcp_flow_pkg;

  import conntrack_tb_pkg::*;

  // generator stages
  localparam int STAGE_NEW = 0;
  localparam int STAGE_SYN = 1;
  localparam int STAGE_SYN_ACK = 2;
  localparam int STAGE_OPEN = 3;
  localparam int STAGE_FIN_ONE = 4;
  localparam int STAGE_FIN_TWO = 5;
  localparam int STAGE_CLOSED = 6;

  class tcp_flow;

    // client outside, server inside
    bit [31:0] address [2];
    bit [15:0] port [2];
    bit [31:0] next_seq [2];
    bit [3:0]  wscale [2];
    bit        wscale_valid [2];
    int        stage;
    int        first_closer;
    int        data_left;
    int        closing_acks;
    bit [31:0] initial_seq [2];

    function new(bit [31:0] client_address, bit [15:0] client_port, bit [31:0] server_address, bit [15:0] server_port);
      address[0] = client_address;
      port[0] = client_port;
      address[1] = server_address;
      port[1] = server_port;
      for (int side = 0; side < 2; side++) begin
        next_seq[side] = initial_sequence();
        wscale[side] = 4'($urandom_range(0, 15));
        wscale_valid[side] = $urandom_range(0, 3) != 0;
      end
      stage = STAGE_NEW;
      first_closer = 0;
      closing_acks = 0;
      data_left = $urandom_range(1, 6);
    endfunction

    // wrap at 2^32 for a quarter
    function bit [31:0] initial_sequence();
      if ($urandom_range(0, 3) == 0)
        return 32'hFFFF_FFFF - 32'($urandom_range(0, 3000));
      return $urandom();
    endfunction

    // same 4-tuple, new sequence numbers
    function void restart();
      for (int side = 0; side < 2; side++)
        next_seq[side] = initial_sequence();
      stage = STAGE_NEW;
      closing_acks = 0;
      data_left = $urandom_range(1, 6);
    endfunction

    function bit [31:0] window_towards(int receiver);
      return window_of(scale_option(wscale_valid[receiver], wscale[receiver]));
    endfunction

    function segment_t make(int from, bit [7:0] flags, bit [31:0] seq, bit [31:0] ack, bit [15:0] length);
      segment_t segment;
      segment = '0;
      segment.src_addr = address[from];
      segment.src_port = port[from];
      segment.dst_addr = address[1 - from];
      segment.dst_port = port[1 - from];
      segment.seq = seq;
      segment.ack = ack;
      segment.payload_len = length;
      segment.window = 16'($urandom());
      segment.flags = flags;
      segment.direction = from == 1;
      segment.wscale = wscale[from];
      segment.wscale_valid = wscale_valid[from] && (flags & SYN) != 0;
      return segment;
    endfunction

    // opening segments
    function segment_t syn();
      segment_t segment;
      segment = make(0, SYN, next_seq[0], 32'($urandom()), 0);
      initial_seq[0] = next_seq[0];
      next_seq[0] = next_seq[0] + 1;
      stage = STAGE_SYN;
      return segment;
    endfunction

    function segment_t syn_ack();
      segment_t segment;
      segment = make(1, SYN | ACK, next_seq[1], initial_seq[0] + 1, 0);
      initial_seq[1] = next_seq[1];
      next_seq[1] = next_seq[1] + 1;
      stage = STAGE_SYN_ACK;
      return segment;
    endfunction

    function segment_t data(int from, bit [15:0] length);
      segment_t segment;
      segment = make(from, ACK | (length != 0 ? PSH : 8'h00), next_seq[from], next_seq[1 - from], length);
      next_seq[from] = next_seq[from] + 32'(length);
      return segment;
    endfunction

    function segment_t fin(int from);
      segment_t segment;
      segment = make(from, FIN | ACK, next_seq[from], next_seq[1 - from], 0);
      next_seq[from] = next_seq[from] + 1;
      return segment;
    endfunction

    function segment_t rst(int from);
      return make(from, RST | ACK, next_seq[from], next_seq[1 - from], 0);
    endfunction

    // retransmission
    function segment_t retransmission(int from);
      bit [15:0] back;
      back = 16'($urandom_range(1, 1000));
      return make(from, ACK, next_seq[from] - 32'(back), next_seq[1 - from] - 32'($urandom_range(0, 500)), back);
    endfunction

    // outside the window
    function segment_t out_of_window(int from);
      bit [31:0] offset;
      offset = window_towards(1 - from) + 32'd1 + 32'($urandom_range(0, 4000));
      return make(from, ACK, next_seq[from] + offset, next_seq[1 - from], 0);
    endfunction

    // acknowledgment ahead
    function segment_t bad_ack(int from);
      return make(from, ACK, next_seq[from], next_seq[1 - from] + 32'($urandom_range(1, 100000)), 0);
    endfunction

    // window edges
    function segment_t window_edge(int from, int which);
      bit [31:0] window;
      bit [31:0] next_own;
      bit [31:0] next_other;
      window = window_towards(1 - from);
      next_own = next_seq[from];
      next_other = next_seq[1 - from];
      case (which)
        0: begin
          next_seq[from] = next_own + window;
          return make(from, ACK, next_own + window, next_other, 0);
        end
        1: return make(from, ACK, next_own + window + 1, next_other, 0);
        2: return make(from, ACK, next_own - window, next_other, 0);
        3: return make(from, ACK, next_own - window - 1, next_other, 0);
        4: return make(from, ACK, next_own, next_other - window, 0);
        5: return make(from, ACK, next_own, next_other - window - 1, 0);
        6: return make(from, ACK, next_own, next_other + 1, 0);
        7: return make(from, RST | ACK, next_own - window, next_other, 0);
        11: return make(0, SYN, initial_seq[0], 0, 0);
        12: return make(1, SYN | ACK, initial_seq[1], initial_seq[0] + 1, 0);
        8: return make(from, RST, next_own + window, 0, 0);
        9: return make(from, RST, next_own - window - 1, 0, 0);
        default: begin
          next_seq[from] = next_own + 1;
          return make(from, FIN, next_own, next_other + 999, 0);
        end
      endcase
    endfunction

    // next step of the connection
    function segment_t step(int payload_max);
      int from;
      case (stage)
        STAGE_NEW: return syn();
        STAGE_SYN: return syn_ack();
        STAGE_SYN_ACK: begin
          stage = STAGE_OPEN;
          return data(0, 0);
        end
        STAGE_OPEN: begin
          from = $urandom_range(0, 1);
          if (data_left > 0) begin
            data_left--;
            return data(from, 16'($urandom_range(0, payload_max)));
          end
          first_closer = from;
          stage = STAGE_FIN_ONE;
          return fin(from);
        end
        STAGE_FIN_ONE: begin
          int second;
          segment_t segment;
          stage = STAGE_FIN_TWO;
          second = 1 - first_closer;
          if ($urandom_range(0, 3) != 0)
            return fin(second);

          // simultaneous close
          closing_acks = 2;
          segment = make(second, FIN | ACK, next_seq[second], next_seq[first_closer] - 1, 0);
          next_seq[second] = next_seq[second] + 1;
          return segment;
        end
        default: begin
          if (closing_acks == 2) begin
            closing_acks = 1;
            return data(first_closer, 0);
          end
          stage = STAGE_CLOSED;
          return data(closing_acks == 1 ? 1 - first_closer : first_closer, 0);
        end
      endcase
    endfunction

  endclass

endpackage

`timescale 1ns/1ps

package conntrack_tb_pkg;

  // descriptor
  typedef struct packed {
    bit [1:0]  reserved;
    bit        wscale_valid;
    bit [3:0]  wscale;
    bit [15:0] tag;
    bit        direction;
    bit [7:0]  flags;
    bit [15:0] window;
    bit [15:0] payload_len;
    bit [31:0] ack;
    bit [31:0] seq;
    bit [15:0] dst_port;
    bit [15:0] src_port;
    bit [31:0] dst_addr;
    bit [31:0] src_addr;
  } segment_t;

  // tcp flags
  localparam bit [7:0] FIN = 8'h01;
  localparam bit [7:0] SYN = 8'h02;
  localparam bit [7:0] RST = 8'h04;
  localparam bit [7:0] PSH = 8'h08;
  localparam bit [7:0] ACK = 8'h10;
  localparam bit [7:0] URG = 8'h20;

  // segment classes
  localparam int CLASS_BAD = 0;
  localparam int CLASS_RST = 1;
  localparam int CLASS_SYN = 2;
  localparam int CLASS_SYN_ACK = 3;
  localparam int CLASS_FIN = 4;
  localparam int CLASS_ACK = 5;

  // connection states
  localparam bit [3:0] SYN_SENT = 4'd1;
  localparam bit [3:0] SYN_RECEIVED = 4'd2;
  localparam bit [3:0] ESTABLISHED = 4'd3;
  localparam bit [3:0] FIN_LOWER = 4'd4;
  localparam bit [3:0] FIN_HIGHER = 4'd5;
  localparam bit [3:0] CLOSING_LOWER = 4'd6;
  localparam bit [3:0] CLOSING_HIGHER = 4'd7;
  localparam bit [3:0] CLOSING_BOTH = 4'd8;

  // verdict codes
  localparam bit [3:0] V_ACCEPT = 4'd0;
  localparam bit [3:0] V_INSERT = 4'd1;
  localparam bit [3:0] V_DELETE = 4'd2;
  localparam bit [3:0] V_MISS = 4'd3;
  localparam bit [3:0] V_BAD_SEQ = 4'd4;
  localparam bit [3:0] V_BAD_ACK = 4'd5;
  localparam bit [3:0] V_BAD_STATE = 4'd6;
  localparam bit [3:0] V_BAD_FLAGS = 4'd7;
  localparam bit [3:0] V_BYPASS = 4'd8;
  localparam bit [3:0] V_MISS_INSIDE = 4'd9;

  // register map
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_HASH_KEY_LO = 12'h008;
  localparam bit [11:0] REG_HASH_KEY_HI = 12'h00C;
  localparam bit [11:0] REG_SWEEP_INTERVAL = 12'h010;
  localparam bit [11:0] REG_AGE_LIMIT = 12'h014;
  localparam bit [11:0] REG_ALARM_THRESHOLD = 12'h018;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam bit [11:0] REG_ALARM_PENDING = 12'h020;
  localparam bit [11:0] REG_ALARM_BUCKET_LO = 12'h024;
  localparam bit [11:0] REG_ALARM_BUCKET_HI = 12'h028;
  localparam bit [11:0] REG_DESC_COUNT = 12'h030;
  localparam bit [11:0] REG_BYPASS_COUNT = 12'h034;
  localparam bit [11:0] REG_LOST_COUNT = 12'h038;
  localparam bit [11:0] REG_EVICT_COUNT = 12'h03C;

  // second slave of the bench's fabric
  localparam bit [15:0] AHB_OTHER_BASE = 16'h1000;

  // one transfer of a pipelined AHB queue, and its result
  typedef struct {
    bit        idle;
    bit        write;
    bit [15:0] address;
    bit [2:0]  size;
    bit [31:0] write_data;
    bit [31:0] read_data;
    int        status;
    int        waits;
  } ahb_transfer_t;

  // sequencer states in STATUS[2:0]
  localparam bit [2:0] SEQ_OFF = 3'd0;
  localparam bit [2:0] SEQ_POWER_UP = 3'd1;
  localparam bit [2:0] SEQ_RESET = 3'd2;
  localparam bit [2:0] SEQ_CLEAR = 3'd3;
  localparam bit [2:0] SEQ_ON = 3'd4;
  localparam bit [2:0] SEQ_DRAIN = 3'd5;

  // hash result
  typedef struct packed {
    bit [95:0] canonical;
    bit        side;
    bit [2:0]  partition;
    bit [7:0]  set;
    bit [39:0] signature;
    bit [7:0]  bucket;
  } hash_t;

  // nibble substitution table
  function automatic bit [3:0] substitute_nibble(bit [3:0] value);
    case (value)
      4'h0: return 4'hC;
      4'h1: return 4'h5;
      4'h2: return 4'h6;
      4'h3: return 4'hB;
      4'h4: return 4'h9;
      4'h5: return 4'h0;
      4'h6: return 4'hA;
      4'h7: return 4'hD;
      4'h8: return 4'h3;
      4'h9: return 4'hE;
      4'hA: return 4'hF;
      4'hB: return 4'h8;
      4'hC: return 4'h4;
      4'hD: return 4'h7;
      4'hE: return 4'h1;
      default: return 4'h2;
    endcase
  endfunction

  function automatic bit [95:0] rotate_left(bit [95:0] value, int amount);
    return (value << amount) | (value >> (96 - amount));
  endfunction

  function automatic bit [95:0] substitute(bit [95:0] value);
    bit [95:0] result;
    for (int nibble = 0; nibble < 24; nibble++)
      result[4*nibble +: 4] = substitute_nibble(value[4*nibble +: 4]);
    return result;
  endfunction

  function automatic bit [95:0] diffuse(bit [95:0] value);
    return value ^ rotate_left(value, 17) ^ rotate_left(value, 43);
  endfunction

  function automatic bit [7:0] bucket_of(bit [31:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24];
  endfunction

  function automatic hash_t hash_tuple(bit [63:0] key, bit [31:0] src_addr, bit [15:0] src_port,
                                       bit [31:0] dst_addr, bit [15:0] dst_port);
    hash_t result;
    bit [47:0] endpoint_a;
    bit [47:0] endpoint_b;
    bit [95:0] key_1;
    bit [95:0] key_2;
    bit [95:0] round_1;
    bit [95:0] round_2;
    endpoint_a = {src_addr, src_port};
    endpoint_b = {dst_addr, dst_port};
    result.side = endpoint_a > endpoint_b;
    result.canonical = result.side ? {endpoint_a, endpoint_b} : {endpoint_b, endpoint_a};
    key_1 = {key[31:0], key[63:0]};
    key_2 = rotate_left(key_1, 32);
    round_1 = diffuse(substitute(result.canonical ^ key_1));
    round_2 = diffuse(substitute(round_1 ^ key_2));
    result.partition = round_2[2:0];
    result.set = round_2[10:3];
    result.signature = round_2[50:11];
    result.bucket = bucket_of(dst_addr);
    return result;
  endfunction

  function automatic hash_t hash_segment(bit [63:0] key, segment_t segment);
    return hash_tuple(key, segment.src_addr, segment.src_port, segment.dst_addr, segment.dst_port);
  endfunction

  function automatic int segment_class(bit [7:0] flags);
    bit syn_flag;
    bit ack_flag;
    bit rst_flag;
    bit fin_flag;
    syn_flag = flags[1];
    ack_flag = flags[4];
    rst_flag = flags[2];
    fin_flag = flags[0];
    if ((syn_flag && rst_flag) || (syn_flag && fin_flag) || !(syn_flag || ack_flag || rst_flag || fin_flag))
      return CLASS_BAD;
    if (rst_flag)
      return CLASS_RST;
    if (syn_flag && !ack_flag)
      return CLASS_SYN;
    if (syn_flag)
      return CLASS_SYN_ACK;
    if (fin_flag)
      return CLASS_FIN;
    return CLASS_ACK;
  endfunction

  function automatic bit code_counted(bit [3:0] code);
    return code == V_MISS || code == V_BAD_SEQ || code == V_BAD_ACK || code == V_BAD_STATE || code == V_BAD_FLAGS;
  endfunction

  function automatic string code_name(bit [3:0] code);
    case (code)
      V_ACCEPT: return "ACCEPT";
      V_INSERT: return "INSERT";
      V_DELETE: return "DELETE";
      V_MISS: return "MISS";
      V_BAD_SEQ: return "BAD_SEQ";
      V_BAD_ACK: return "BAD_ACK";
      V_BAD_STATE: return "BAD_STATE";
      V_BAD_FLAGS: return "BAD_FLAGS";
      V_BYPASS: return "BYPASS";
      V_MISS_INSIDE: return "MISS_INSIDE";
      default: return $sformatf("CODE%0d", code);
    endcase
  endfunction

  // eviction record fields
  function automatic bit [127:0] eviction_record(bit [39:0] signature, bit [2:0] partition, bit [7:0] set,
                                                 bit [3:0] state, bit [31:0] next_lower, bit [31:0] next_higher,
                                                 bit [3:0] wscale_lower, bit [3:0] wscale_higher, bit initiator);
    bit [127:0] record;
    record[39:0] = signature;
    record[42:40] = partition;
    record[50:43] = set;
    record[54:51] = state;
    record[86:55] = next_lower;
    record[118:87] = next_higher;
    record[122:119] = wscale_lower;
    record[126:123] = wscale_higher;
    record[127] = initiator;
    return record;
  endfunction

  // receiver window
  function automatic bit [31:0] window_of(bit [3:0] wscale);
    int shift;
    shift = (wscale > 14) ? 14 : int'(wscale);
    return 32'hFFFF << shift;
  endfunction

  function automatic bit [3:0] scale_option(bit valid, bit [3:0] wscale);
    if (!valid)
      return 4'd0;
    return (wscale > 14) ? 4'd14 : wscale;
  endfunction

endpackage

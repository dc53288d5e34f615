package conntrack_pkg;

  // sizes
  localparam int PARTITIONS = 8;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int SIG_BITS = 40;
  localparam int BUCKET_BITS = 8;
  localparam int TAG_BITS = 16;
  localparam int SCAN_CHAINS = 10;

  // shared queue depths
  localparam int REQ_DEPTH = 12;
  localparam int VERDICT_RETURN_DEPTH = 6;
  localparam int EVICT_RETURN_DEPTH = 2;
  localparam int TAG_DEPTH = 20;

  // descriptor from the parser
  localparam int DESC_BITS = 224;

  typedef struct packed {
    logic [1:0]  reserved;
    logic        wscale_valid;
    logic [3:0]  wscale;
    logic [15:0] tag;
    logic        direction;
    logic [7:0]  flags;
    logic [15:0] window;
    logic [15:0] payload_len;
    logic [31:0] ack;
    logic [31:0] seq;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    logic [31:0] dst_addr;
    logic [31:0] src_addr;
  } desc_t;

  // tcp flag bits
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_ACK = 4;

  // request to a partition, without the fields that no check uses
  typedef struct packed {
    logic        wscale_valid;
    logic [3:0]  wscale;
    logic        direction;
    logic        flag_ack;
    logic        flag_rst;
    logic        flag_syn;
    logic        flag_fin;
    logic [15:0] payload_len;
    logic [31:0] ack;
    logic [31:0] seq;
    logic [7:0]  bucket;
    logic        side;
    logic [39:0] signature;
    logic [7:0]  set;
  } request_t;

  localparam int REQ_BITS = $bits(request_t);

  // way entry in a macro
  typedef struct packed {
    logic [1:0]  spare;
    logic        initiator;
    logic [3:0]  wscale_higher;
    logic [3:0]  wscale_lower;
    logic [31:0] next_seq_higher;
    logic [31:0] next_seq_lower;
    logic [39:0] signature;
    logic [7:0]  age;
    logic [3:0]  state;
    logic        valid;
  } entry_t;

  // connection states
  localparam logic [3:0] STATE_SYN_SENT       = 4'd1;
  localparam logic [3:0] STATE_SYN_RECEIVED   = 4'd2;
  localparam logic [3:0] STATE_ESTABLISHED    = 4'd3;
  localparam logic [3:0] STATE_FIN_LOWER      = 4'd4;
  localparam logic [3:0] STATE_FIN_HIGHER     = 4'd5;
  localparam logic [3:0] STATE_CLOSING_LOWER  = 4'd6;
  localparam logic [3:0] STATE_CLOSING_HIGHER = 4'd7;
  localparam logic [3:0] STATE_CLOSING_BOTH   = 4'd8;

  // verdict codes
  localparam logic [3:0] VERDICT_ACCEPT      = 4'd0;
  localparam logic [3:0] VERDICT_INSERT      = 4'd1;
  localparam logic [3:0] VERDICT_DELETE      = 4'd2;
  localparam logic [3:0] VERDICT_MISS        = 4'd3;
  localparam logic [3:0] VERDICT_BAD_SEQ     = 4'd4;
  localparam logic [3:0] VERDICT_BAD_ACK     = 4'd5;
  localparam logic [3:0] VERDICT_BAD_STATE   = 4'd6;
  localparam logic [3:0] VERDICT_BAD_FLAGS   = 4'd7;
  localparam logic [3:0] VERDICT_BYPASS      = 4'd8;
  localparam logic [3:0] VERDICT_MISS_INSIDE = 4'd9;

  // verdict before the tag
  typedef struct packed {
    logic       alarm;
    logic [3:0] code;
  } partition_verdict_t;

  localparam int PART_VERDICT_BITS = $bits(partition_verdict_t);

  // verdict at the top outputs
  typedef struct packed {
    logic [1:0]  reserved;
    logic        lost;
    logic        alarm;
    logic [3:0]  code;
    logic [15:0] tag;
  } verdict_t;

  // eviction record from a partition
  typedef struct packed {
    logic        initiator;
    logic [3:0]  wscale_higher;
    logic [3:0]  wscale_lower;
    logic [31:0] next_seq_higher;
    logic [31:0] next_seq_lower;
    logic [3:0]  state;
    logic [7:0]  set;
    logic [39:0] signature;
  } partition_evict_t;

  localparam int PART_EVICT_BITS = $bits(partition_evict_t);

  // eviction record at the top output
  typedef struct packed {
    logic        initiator;
    logic [3:0]  wscale_higher;
    logic [3:0]  wscale_lower;
    logic [31:0] next_seq_higher;
    logic [31:0] next_seq_lower;
    logic [3:0]  state;
    logic [7:0]  set;
    logic [2:0]  partition;
    logic [39:0] signature;
  } evict_t;

  // configuration held in the core domain
  localparam int SWEEP_INTERVAL_BITS = 24;

endpackage

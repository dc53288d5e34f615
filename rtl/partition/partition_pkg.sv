package partition_pkg;

  import conntrack_pkg::*;

  localparam int WAY_BITS = 3;

  // window and the flags that no check uses are not queued
  typedef struct packed {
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
  } queued_request_t;

  // exactly one class is set
  typedef struct packed {
    logic bad;
    logic rst;
    logic syn;
    logic syn_ack;
    logic fin;
    logic ack;
  } segment_class_t;

  typedef struct packed {
    logic [3:0]     wscale;
    logic           direction;
    logic           flag_ack;
    segment_class_t segment_class;
    logic [31:0]    seq_end;
    logic [31:0]    ack;
    logic [31:0]    seq;
    logic [7:0]     bucket;
    logic           side;
    logic [39:0]    signature;
    logic [7:0]     set;
  } decoded_request_t;

  // selected entry, sender's view
  typedef struct packed {
    logic        valid;
    logic [3:0]  state;
    logic [7:0]  age;
    logic [39:0] signature;
    logic [31:0] next_sender;
    logic [31:0] next_receiver;
    logic [3:0]  wscale_sender;
    logic [3:0]  wscale_receiver;
    logic        sender_is_initiator;
  } sender_entry_t;

  // selection stage register
  typedef struct packed {
    decoded_request_t      request;
    sender_entry_t         entry;
    logic [31:0]           window;
    logic                  hit;
    logic                  write;
    logic [WAY_BITS-1:0]   way;
    logic                  count_zero;
    logic [31:0]           count;
  } selection_t;

  // check result for forwarding, write-back
  typedef struct packed {
    entry_t              entry;
    logic [7:0]          set;
    logic [WAY_BITS-1:0] way;
    logic                write;
    logic [31:0]         count;
    logic [7:0]          bucket;
    logic                count_write;
  } update_t;

endpackage

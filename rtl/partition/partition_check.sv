module partition_check
  import conntrack_pkg::*;
  import partition_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   valid,
  input  selection_t             selection,
  input  logic [31:0]            cfg_alarm_threshold,

  output update_t                update,
  output logic                   age_reset,

  output partition_verdict_t     verdict,
  output logic                   evict_push,
  output logic                   evict_release,
  output partition_evict_t       evict_record,

  output logic                   alarm_valid,
  output logic [BUCKET_BITS-1:0] alarm_bucket
);

  decoded_request_t request;
  sender_entry_t    entry;
  segment_class_t   segment_class;
  logic [31:0]      window;
  logic [31:0]      seq_offset;
  logic [31:0]      ack_offset;
  logic [31:0]      advance_offset;
  logic             seq_ok;
  logic             ack_ok;
  logic             checks_ok;
  logic [3:0]       check_code;
  logic             advance;
  logic [31:0]      next_sender_accepted;
  logic             closing_side;
  logic             fin_side;
  logic             acknowledges_receiver;
  logic             final_ack;
  logic             retransmitted_syn_ack;
  logic [3:0]       code;
  logic [3:0]       state_next;
  logic             accept;
  logic             remove;
  logic             responder_syn_ack;
  logic             insert;
  logic             half_open;
  logic             live_victim;
  logic             counted;
  logic             increment;
  logic [31:0]      count_saturated;
  logic [31:0]      count_next;
  logic [31:0]      threshold;
  logic [31:0]      threshold_less_one;
  logic             threshold_set;
  logic             reach_or_above;
  logic             reach;
  logic             alarm;
  logic [31:0]      next_sender_new;
  logic [3:0]       wscale_sender_new;
  logic [31:0]      next_receiver_new;
  logic [3:0]       wscale_receiver_new;
  logic             sender_is_initiator_new;
  update_t          next;
  logic             stage_clk;

  assign request = selection.request;
  assign entry = selection.entry;
  assign segment_class = request.segment_class;
  assign window = selection.window;

  // windows, modulo 2^32
  assign seq_offset = request.seq - entry.next_sender + window;
  assign seq_ok = seq_offset <= {window[30:0], 1'b0};
  assign ack_offset = entry.next_receiver - request.ack;
  assign ack_ok = ~request.flag_ack | (ack_offset <= window);
  assign checks_ok = seq_ok & ack_ok;
  assign check_code = seq_ok ? VERDICT_BAD_ACK : VERDICT_BAD_SEQ;

  // next expected sequence moves only forward, by less than 2^31
  assign advance_offset = request.seq_end - entry.next_sender;
  assign advance = (advance_offset != 32'd0) & ~advance_offset[31];
  assign next_sender_accepted = advance ? request.seq_end : entry.next_sender;

  // sides of the two fins
  assign fin_side = entry.state == STATE_FIN_HIGHER;
  assign closing_side = entry.state == STATE_CLOSING_HIGHER;
  assign acknowledges_receiver = request.flag_ack & (request.ack == entry.next_receiver);
  assign final_ack = (request.side != closing_side) & acknowledges_receiver;

  // a responder repeats its syn-ack until the initiator's ack arrives
  assign retransmitted_syn_ack = segment_class.syn_ack & ~entry.sender_is_initiator;

  // state table
  always_comb begin
    code = VERDICT_BAD_STATE;
    state_next = entry.state;
    accept = 1'b0;
    remove = 1'b0;
    responder_syn_ack = 1'b0;
    if (!selection.hit) begin
      if (segment_class.bad) begin
        code = VERDICT_BAD_FLAGS;
      end else if (segment_class.syn) begin
        code = VERDICT_INSERT;
      end else if (request.direction) begin
        code = VERDICT_MISS_INSIDE;
      end else begin
        code = VERDICT_MISS;
      end
    end else if (segment_class.bad) begin
      code = VERDICT_BAD_FLAGS;
    end else if (segment_class.rst) begin
      if (seq_ok) begin
        code = VERDICT_DELETE;
        remove = 1'b1;
      end else begin
        code = VERDICT_BAD_SEQ;
      end
    end else begin
      case (entry.state)
        STATE_SYN_SENT: begin
          if (segment_class.syn & entry.sender_is_initiator) begin
            code = checks_ok ? VERDICT_ACCEPT : check_code;
            accept = checks_ok;
          end else if (segment_class.syn_ack & ~entry.sender_is_initiator) begin
            code = ack_ok ? VERDICT_ACCEPT : VERDICT_BAD_ACK;
            accept = ack_ok;
            responder_syn_ack = ack_ok;
            state_next = ack_ok ? STATE_SYN_RECEIVED : entry.state;
          end
        end
        STATE_SYN_RECEIVED: begin
          if ((segment_class.syn & entry.sender_is_initiator) | retransmitted_syn_ack | segment_class.ack | (segment_class.fin & entry.sender_is_initiator)) begin
            code = checks_ok ? VERDICT_ACCEPT : check_code;
            accept = checks_ok;
            if (checks_ok & segment_class.ack & entry.sender_is_initiator) begin
              state_next = STATE_ESTABLISHED;
            end
            if (checks_ok & segment_class.fin) begin
              state_next = request.side ? STATE_FIN_HIGHER : STATE_FIN_LOWER;
            end
          end
        end
        STATE_ESTABLISHED: begin
          if (retransmitted_syn_ack | segment_class.ack | segment_class.fin) begin
            code = checks_ok ? VERDICT_ACCEPT : check_code;
            accept = checks_ok;
            if (checks_ok & segment_class.fin) begin
              state_next = request.side ? STATE_FIN_HIGHER : STATE_FIN_LOWER;
            end
          end
        end
        STATE_FIN_LOWER, STATE_FIN_HIGHER: begin
          if (retransmitted_syn_ack | segment_class.ack | segment_class.fin) begin
            code = checks_ok ? VERDICT_ACCEPT : check_code;
            accept = checks_ok;
            if (checks_ok & segment_class.fin & (request.side != fin_side)) begin
              state_next = ~acknowledges_receiver ? STATE_CLOSING_BOTH : (request.side ? STATE_CLOSING_HIGHER : STATE_CLOSING_LOWER);
            end
          end
        end
        STATE_CLOSING_BOTH: begin
          if (segment_class.ack | segment_class.fin) begin
            code = checks_ok ? VERDICT_ACCEPT : check_code;
            accept = checks_ok;
            if (checks_ok & acknowledges_receiver) begin
              state_next = request.side ? STATE_CLOSING_HIGHER : STATE_CLOSING_LOWER;
            end
          end
        end
        STATE_CLOSING_LOWER, STATE_CLOSING_HIGHER: begin
          if (segment_class.ack | segment_class.fin) begin
            if (!checks_ok) begin
              code = check_code;
            end else if (final_ack) begin
              code = VERDICT_DELETE;
              remove = 1'b1;
            end else begin
              code = VERDICT_ACCEPT;
              accept = 1'b1;
            end
          end
        end
        default: begin
          code = VERDICT_BAD_STATE;
        end
      endcase
    end
  end

  // insertion and eviction
  assign insert = ~selection.hit & segment_class.syn;
  assign half_open = insert & entry.valid & ((entry.state == STATE_SYN_SENT) | (entry.state == STATE_SYN_RECEIVED));
  assign live_victim = insert & entry.valid & ~half_open;

  // new entry, seen from the sender
  assign next_sender_new = (insert | responder_syn_ack) ? request.seq_end : (accept ? next_sender_accepted : entry.next_sender);
  assign wscale_sender_new = (insert | responder_syn_ack) ? request.wscale : entry.wscale_sender;
  assign next_receiver_new = insert ? 32'd0 : entry.next_receiver;
  assign wscale_receiver_new = insert ? 4'd0 : entry.wscale_receiver;
  assign sender_is_initiator_new = insert | entry.sender_is_initiator;

  always_comb begin
    next.entry.spare = 2'b00;
    next.entry.initiator = sender_is_initiator_new ? request.side : ~request.side;
    next.entry.wscale_higher = request.side ? wscale_sender_new : wscale_receiver_new;
    next.entry.wscale_lower = request.side ? wscale_receiver_new : wscale_sender_new;
    next.entry.next_seq_higher = request.side ? next_sender_new : next_receiver_new;
    next.entry.next_seq_lower = request.side ? next_receiver_new : next_sender_new;
    next.entry.signature = insert ? request.signature : entry.signature;
    next.entry.age = (insert | accept) ? 8'd0 : entry.age;
    next.entry.state = insert ? STATE_SYN_SENT : state_next;
    next.entry.valid = insert | (entry.valid & ~remove);
    next.set = request.set;
    next.way = selection.way;
    next.write = selection.write;
    next.count = count_next;
    next.bucket = request.bucket;
    next.count_write = increment | selection.count_zero;
  end

  // invalid-segment counter
  assign counted = (code == VERDICT_MISS) | (code == VERDICT_BAD_SEQ) | (code == VERDICT_BAD_ACK) | (code == VERDICT_BAD_STATE) | (code == VERDICT_BAD_FLAGS);
  assign increment = counted | half_open;
  assign count_saturated = (selection.count == 32'hFFFF_FFFF) ? selection.count : selection.count + 1'b1;
  assign count_next = increment ? count_saturated : selection.count;

  // count against the threshold
  always_ff @(posedge clk) begin
    threshold <= cfg_alarm_threshold;
    threshold_less_one <= threshold - 1'b1;
    threshold_set <= threshold != 32'd0;
  end

  assign reach_or_above = selection.count >= threshold_less_one;
  assign reach = selection.count == threshold_less_one;
  assign alarm = threshold_set & reach_or_above & (increment | ~reach);

  assign verdict.alarm = alarm;
  assign verdict.code = code;

  // eviction record of a live victim
  assign evict_push = valid & live_victim;
  assign evict_release = valid & ~live_victim;
  assign evict_record.initiator = entry.sender_is_initiator ? request.side : ~request.side;
  assign evict_record.wscale_higher = request.side ? entry.wscale_sender : entry.wscale_receiver;
  assign evict_record.wscale_lower = request.side ? entry.wscale_receiver : entry.wscale_sender;
  assign evict_record.next_seq_higher = request.side ? entry.next_sender : entry.next_receiver;
  assign evict_record.next_seq_lower = request.side ? entry.next_receiver : entry.next_sender;
  assign evict_record.state = entry.state;
  assign evict_record.set = request.set;
  assign evict_record.signature = entry.signature;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    update <= next;
    age_reset <= insert | accept;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_valid <= 1'b0;
    end else begin
      alarm_valid <= valid & threshold_set & increment & reach;
    end
  end

  always_ff @(posedge clk) begin
    if (valid & threshold_set & increment & reach) begin
      alarm_bucket <= request.bucket;
    end
  end

endmodule

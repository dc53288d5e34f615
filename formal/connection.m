const
  MODULUS: 8;
  HALF: 4;
  WINDOW: 2;
  FLIGHT: 2;
  CHANNEL: 2;
  DATA: 1;

  -- true: the attacker alone drives the tracker through every entry it can reach
  ATTACKER: false;
  ATTACK_LAST: (ATTACKER ? MODULUS - 1 : 0);

  -- initial sequences, away from the 0 that an insert stores for the responder
  ISS_LOWER: 2;
  ISS_HIGHER: 5;

  -- state table fixes, false gives the table as first written
  SYN_RETRANSMIT_FIX: true;
  SYNACK_RETRANSMIT_FIX: true;
  EARLY_FIN_FIX: true;
  BOTH_FINS_ACKED_FIX: true;

  -- real behaviour that the tracker rejects on purpose
  SIMULTANEOUS_OPEN: false;

type
  seq_t: 0..MODULUS-1;
  side_t: 0..1;
  len_t: 0..1;

  class_t: enum {C_BAD, C_RST, C_SYN, C_SYNACK, C_FIN, C_ACK};

  verdict_t: enum {V_ACCEPT, V_INSERT, V_DELETE, V_MISS, V_BAD_SEQ, V_BAD_ACK,
                   V_BAD_STATE, V_BAD_FLAGS};

  tstate_t: enum {T_SYN_SENT, T_SYN_RECEIVED, T_ESTABLISHED, T_FIN,
                  T_CLOSING, T_CLOSING_BOTH};

  entry_t: record
    valid: boolean;
    state: tstate_t;
    side: side_t;
    initiator: side_t;
    next: array [side_t] of seq_t;
  end;

  segment_t: record
    class: class_t;
    ackflag: boolean;
    seq: seq_t;
    ack: seq_t;
    len: len_t;
  end;

  pstate_t: enum {P_LISTEN, P_SYN_SENT, P_SYN_RCVD, P_ESTABLISHED, P_FIN_WAIT_1,
                  P_FIN_WAIT_2, P_CLOSING, P_TIME_WAIT, P_CLOSE_WAIT,
                  P_LAST_ACK, P_CLOSED};

  peer_t: record
    state: pstate_t;
    una: seq_t;
    nxt: seq_t;
    rcv: seq_t;
    sent: 0..DATA;
    fin_sent: boolean;
    fin_acked: boolean;
  end;

  slot_t: 0..CHANNEL-1;
  count_t: 0..CHANNEL;

  channel_t: record
    count: count_t;
    slot: array [slot_t] of segment_t;
  end;

  fate_t: enum {F_LOST_BEFORE, F_DELIVERED, F_LOST_AFTER};

var
  entry: entry_t;
  peer: array [side_t] of peer_t;
  channel: array [side_t] of channel_t;

  -- ground truth from the wire
  fin_seq: array [side_t] of seq_t;
  fin_covered: array [side_t] of boolean;
  closed_by_peer: boolean;

-- sequence arithmetic

function sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function add(a: seq_t; b: 0..MODULUS): seq_t;
begin
  return (a + b) % MODULUS;
end;

function ahead(a: seq_t; b: seq_t): boolean;
begin
  return sub(a, b) >= 1 & sub(a, b) <= HALF - 1;
end;

-- windows over the abstract window

function seq_ok(s: side_t; sg: segment_t): boolean;
begin
  return sub(sg.seq, entry.next[s]) <= WINDOW
       | sub(entry.next[s], sg.seq) <= WINDOW;
end;

function ack_ok(s: side_t; sg: segment_t): boolean;
begin
  return !sg.ackflag | sub(entry.next[1 - s], sg.ack) <= WINDOW;
end;

function seg_length(sg: segment_t): 0..3;
var n: 0..3;
begin
  n := sg.len;
  if sg.class = C_SYN | sg.class = C_SYNACK | sg.class = C_FIN then
    n := n + 1;
  endif;
  return n;
end;

procedure advance_next(s: side_t; sg: segment_t);
var last: seq_t;
begin
  last := add(sg.seq, seg_length(sg));
  if ahead(last, entry.next[s]) then
    entry.next[s] := last;
  endif;
end;

procedure clear_entry();
begin
  entry.valid := false;
  undefine entry.state;
  undefine entry.side;
  undefine entry.initiator;
  undefine entry.next;
end;

procedure set_state(st: tstate_t; x: side_t);
begin
  entry.state := st;
  if st = T_FIN | st = T_CLOSING then
    entry.side := x;
  else
    undefine entry.side;
  endif;
end;

-- sequence and acknowledgment checks, then the update on success

function checks(s: side_t; sg: segment_t; var v: verdict_t): boolean;
begin
  if !seq_ok(s, sg) then
    v := V_BAD_SEQ;
    return false;
  endif;
  if !ack_ok(s, sg) then
    v := V_BAD_ACK;
    return false;
  endif;
  v := V_ACCEPT;
  advance_next(s, sg);
  return true;
end;

-- the tracker

procedure track(s: side_t; sg: segment_t; var v: verdict_t);
var responder: boolean;
var other: side_t;
var ok: boolean;
begin
  other := 1 - s;

  -- miss
  if !entry.valid then
    if sg.class = C_BAD then
      v := V_BAD_FLAGS;
    elsif sg.class = C_SYN then
      entry.valid := true;
      set_state(T_SYN_SENT, 0);
      entry.initiator := s;
      entry.next[s] := add(sg.seq, 1 + sg.len);
      entry.next[other] := 0;
      v := V_INSERT;
    else
      v := V_MISS;
    endif;
    return;
  endif;

  responder := (s != entry.initiator);

  if sg.class = C_BAD then
    v := V_BAD_FLAGS;
    return;
  endif;

  if sg.class = C_RST then
    if seq_ok(s, sg) then
      clear_entry();
      v := V_DELETE;
    else
      v := V_BAD_SEQ;
    endif;
    return;
  endif;

  switch entry.state

  case T_SYN_SENT:
    if sg.class = C_SYN & !responder then
      ok := checks(s, sg, v);
    elsif sg.class = C_SYNACK & responder then
      if ack_ok(s, sg) then
        set_state(T_SYN_RECEIVED, 0);
        entry.next[s] := add(sg.seq, 1 + sg.len);
        v := V_ACCEPT;
      else
        v := V_BAD_ACK;
      endif;
    elsif sg.class = C_SYN | sg.class = C_SYNACK | sg.class = C_FIN | sg.class = C_ACK then
      v := V_BAD_STATE;
    else
      error "syn_sent without a rule";
    endif;

  case T_SYN_RECEIVED:
    if sg.class = C_SYNACK & responder then
      ok := checks(s, sg, v);
    elsif sg.class = C_ACK then
      if checks(s, sg, v) & !responder then
        set_state(T_ESTABLISHED, 0);
      endif;
    elsif sg.class = C_SYN & !responder & SYN_RETRANSMIT_FIX then
      ok := checks(s, sg, v);
    elsif sg.class = C_FIN & !responder & EARLY_FIN_FIX then
      if checks(s, sg, v) then
        set_state(T_FIN, s);
      endif;
    elsif sg.class = C_SYN | sg.class = C_SYNACK | sg.class = C_FIN then
      v := V_BAD_STATE;
    else
      error "syn_received without a rule";
    endif;

  case T_ESTABLISHED:
    if sg.class = C_ACK then
      ok := checks(s, sg, v);
    elsif sg.class = C_FIN then
      if checks(s, sg, v) then
        set_state(T_FIN, s);
      endif;
    elsif sg.class = C_SYNACK & responder & SYNACK_RETRANSMIT_FIX then
      ok := checks(s, sg, v);
    elsif sg.class = C_SYN | sg.class = C_SYNACK then
      v := V_BAD_STATE;
    else
      error "established without a rule";
    endif;

  case T_FIN:
    if sg.class = C_ACK then
      ok := checks(s, sg, v);
    elsif sg.class = C_FIN then
      if checks(s, sg, v) & s != entry.side then
        if !BOTH_FINS_ACKED_FIX then
          set_state(T_CLOSING, s);
        elsif sg.ackflag & sg.ack = entry.next[other] then
          set_state(T_CLOSING, s);
        else
          set_state(T_CLOSING_BOTH, 0);
        endif;
      endif;
    elsif sg.class = C_SYNACK & responder & SYNACK_RETRANSMIT_FIX then
      ok := checks(s, sg, v);
    elsif sg.class = C_SYN | sg.class = C_SYNACK then
      v := V_BAD_STATE;
    else
      error "fin without a rule";
    endif;

  case T_CLOSING:
    if sg.class = C_ACK | sg.class = C_FIN then
      if checks(s, sg, v) & s != entry.side & sg.ackflag
         & sg.ack = entry.next[entry.side] then
        clear_entry();
        v := V_DELETE;
      endif;
    elsif sg.class = C_SYN | sg.class = C_SYNACK then
      v := V_BAD_STATE;
    else
      error "closing without a rule";
    endif;

  case T_CLOSING_BOTH:
    if sg.class = C_ACK | sg.class = C_FIN then
      if checks(s, sg, v) & sg.ackflag & sg.ack = entry.next[other] then
        set_state(T_CLOSING, s);
      endif;
    elsif sg.class = C_SYN | sg.class = C_SYNACK then
      v := V_BAD_STATE;
    else
      error "closing_both without a rule";
    endif;

  else
    error "state without a rule";
  endswitch;
end;

function rejected(v: verdict_t): boolean;
begin
  return v != V_ACCEPT & v != V_INSERT & v != V_DELETE;
end;

-- the tracker sees one segment; a rejected one must leave the entry as it was

procedure observe(s: side_t; sg: segment_t; from_peer: boolean);
var v: verdict_t;
var before: entry_t;
var deleted_close: boolean;
begin
  before := entry;
  deleted_close := before.valid & sg.class != C_RST;
  track(s, sg, v);

  if rejected(v) then
    assert entry = before "a rejected segment changed the entry";
  endif;

  if !from_peer then
    return;
  endif;

  -- ground truth of the close
  if sg.ackflag & peer[1 - s].fin_sent & sg.ack = add(fin_seq[1 - s], 1) then
    fin_covered[1 - s] := true;
  endif;

  if v = V_DELETE then
    if deleted_close then
      assert fin_covered[0] & fin_covered[1] "deleted before both FINs were acknowledged";
    endif;
    closed_by_peer := true;
  endif;

  if rejected(v) then
    assert closed_by_peer & v = V_MISS "a real peer's segment was rejected";
  endif;

  if sg.class = C_RST & v != V_MISS then
    assert v = V_DELETE "a real peer's reset did not delete";
  endif;
end;

-- peers

procedure emit(s: side_t; sg: segment_t; fate: fate_t);
begin
  if fate != F_LOST_BEFORE then
    observe(s, sg, true);
  endif;
  if fate = F_DELIVERED then
    channel[s].slot[channel[s].count] := sg;
    channel[s].count := channel[s].count + 1;
  endif;
end;

procedure pop(s: side_t; var sg: segment_t);
begin
  sg := channel[s].slot[0];
  for i: 1..CHANNEL-1 do
    channel[s].slot[i - 1] := channel[s].slot[i];
  endfor;
  channel[s].count := channel[s].count - 1;
  undefine channel[s].slot[channel[s].count];
end;

function can_send(s: side_t; fate: fate_t): boolean;
begin
  return fate != F_DELIVERED | channel[s].count < CHANNEL;
end;

function synchronized(p: peer_t): boolean;
begin
  return p.state = P_ESTABLISHED | p.state = P_FIN_WAIT_1 | p.state = P_FIN_WAIT_2
       | p.state = P_CLOSING | p.state = P_TIME_WAIT | p.state = P_CLOSE_WAIT
       | p.state = P_LAST_ACK;
end;

procedure make(var sg: segment_t; class: class_t; seq: seq_t; ack: seq_t;
               ackflag: boolean; len: len_t);
begin
  sg.class := class;
  sg.seq := seq;
  sg.len := len;
  sg.ackflag := ackflag;
  if ackflag then
    sg.ack := ack;
  else
    undefine sg.ack;
  endif;
end;

procedure close_peer(s: side_t);
begin
  peer[s].state := P_CLOSED;
  undefine peer[s].una;
  undefine peer[s].nxt;
  undefine peer[s].rcv;
end;

-- receive one segment; the reply, if any, goes out through its own rule
procedure receive(s: side_t; sg: segment_t);
var p: peer_t;
begin
  p := peer[s];

  if p.state = P_CLOSED | p.state = P_LISTEN then
    return;
  endif;

  if sg.class = C_RST then
    if p.state = P_SYN_SENT then
      if sg.ackflag & sg.ack = p.nxt then
        close_peer(s);
      endif;
    elsif sg.seq = p.rcv then
      close_peer(s);
    endif;
    return;
  endif;

  if p.state = P_SYN_SENT then
    if sg.class = C_SYNACK & sg.ackflag & sg.ack = p.nxt then
      p.rcv := add(sg.seq, 1);
      p.una := sg.ack;
      p.state := P_ESTABLISHED;
    endif;
    peer[s] := p;
    return;
  endif;

  if sg.class = C_SYN | sg.class = C_SYNACK then
    return;
  endif;

  -- acknowledgment
  if sg.ackflag & sub(sg.ack, p.una) >= 1 & sub(sg.ack, p.una) <= sub(p.nxt, p.una) then
    p.una := sg.ack;
    if p.state = P_SYN_RCVD then
      p.state := P_ESTABLISHED;
    endif;
  endif;
  if p.state = P_SYN_RCVD then
    return;
  endif;
  if p.fin_sent & p.una = p.nxt & !p.fin_acked then
    p.fin_acked := true;
    switch p.state
    case P_FIN_WAIT_1: p.state := P_FIN_WAIT_2;
    case P_CLOSING: p.state := P_TIME_WAIT;
    case P_LAST_ACK: p.state := P_CLOSED;
    else
    endswitch;
  endif;

  -- data and FIN, in order only
  if p.state != P_CLOSED then
    if sg.len = 1 & sg.seq = p.rcv then
      p.rcv := add(p.rcv, 1);
    endif;
    if sg.class = C_FIN & add(sg.seq, sg.len) = p.rcv then
      p.rcv := add(p.rcv, 1);
      switch p.state
      case P_ESTABLISHED: p.state := P_CLOSE_WAIT;
      case P_FIN_WAIT_1: p.state := P_CLOSING;
      case P_FIN_WAIT_2: p.state := P_TIME_WAIT;
      else
      endswitch;
    endif;
  endif;

  peer[s] := p;
  if p.state = P_CLOSED then
    close_peer(s);
  endif;
end;

ruleset s: side_t; fate: fate_t do

  rule "open"
    peer[s].state = P_LISTEN
    & (peer[1 - s].state = P_LISTEN | (SIMULTANEOUS_OPEN & peer[1 - s].state = P_SYN_SENT))
    & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  var iss: seq_t;
  begin
    iss := (s = 0 ? ISS_LOWER : ISS_HIGHER);
    make(sg, C_SYN, iss, 0, false, 0);
    peer[s].state := P_SYN_SENT;
    peer[s].una := iss;
    peer[s].nxt := add(iss, 1);
    undefine peer[s].rcv;
    emit(s, sg, fate);
  end;

  -- a listener answers the head SYN: accept or refuse
  ruleset refuse: boolean do
  rule "answer syn"
    peer[s].state = P_LISTEN & channel[1 - s].count > 0
    & channel[1 - s].slot[0].class = C_SYN
    & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  var syn: segment_t;
  var iss: seq_t;
  begin
    pop(1 - s, syn);
    iss := (s = 0 ? ISS_LOWER : ISS_HIGHER);
    if refuse then
      make(sg, C_RST, 0, add(syn.seq, 1), true, 0);
      close_peer(s);
    else
      make(sg, C_SYNACK, iss, add(syn.seq, 1), true, 0);
      peer[s].state := P_SYN_RCVD;
      peer[s].una := iss;
      peer[s].nxt := add(iss, 1);
      peer[s].rcv := add(syn.seq, 1);
    endif;
    emit(s, sg, fate);
  end;
  end;

  rule "retransmit"
    (peer[s].state = P_SYN_SENT | peer[s].state = P_SYN_RCVD | synchronized(peer[s]))
    & peer[s].una != peer[s].nxt
    & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  var p: peer_t;
  begin
    p := peer[s];
    if p.state = P_SYN_SENT then
      make(sg, C_SYN, p.una, 0, false, 0);
    elsif p.state = P_SYN_RCVD then
      make(sg, C_SYNACK, p.una, p.rcv, true, 0);
    elsif p.fin_sent & add(p.una, 1) = p.nxt then
      make(sg, C_FIN, p.una, p.rcv, true, 0);
    else
      make(sg, C_ACK, p.una, p.rcv, true, 1);
    endif;
    emit(s, sg, fate);
  end;

  rule "send data"
    (peer[s].state = P_ESTABLISHED | peer[s].state = P_CLOSE_WAIT)
    & sub(peer[s].nxt, peer[s].una) < FLIGHT & peer[s].sent < DATA
    & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  begin
    make(sg, C_ACK, peer[s].nxt, peer[s].rcv, true, 1);
    peer[s].sent := peer[s].sent + 1;
    peer[s].nxt := add(peer[s].nxt, 1);
    emit(s, sg, fate);
  end;

  -- pure or delayed acknowledgment, also a window update or a challenge ACK
  rule "send ack"
    synchronized(peer[s]) & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  begin
    make(sg, C_ACK, peer[s].nxt, peer[s].rcv, true, 0);
    emit(s, sg, fate);
  end;

  -- the FIN takes a place in the window, as its length counts in the segment
  rule "close"
    (peer[s].state = P_ESTABLISHED | peer[s].state = P_CLOSE_WAIT)
    & sub(peer[s].nxt, peer[s].una) < FLIGHT
    & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  begin
    make(sg, C_FIN, peer[s].nxt, peer[s].rcv, true, 0);
    fin_seq[s] := peer[s].nxt;
    peer[s].fin_sent := true;
    peer[s].nxt := add(peer[s].nxt, 1);
    if peer[s].state = P_ESTABLISHED then
      peer[s].state := P_FIN_WAIT_1;
    else
      peer[s].state := P_LAST_ACK;
    endif;
    emit(s, sg, fate);
  end;

  rule "abort"
    synchronized(peer[s]) & peer[s].state != P_TIME_WAIT
    & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  begin
    make(sg, C_RST, peer[s].nxt, peer[s].rcv, true, 0);
    close_peer(s);
    emit(s, sg, fate);
  end;

  -- a closed peer resets a stray segment that carries an ACK
  rule "reset stray"
    peer[s].state = P_CLOSED & channel[1 - s].count > 0
    & channel[1 - s].slot[0].class != C_RST & channel[1 - s].slot[0].ackflag
    & can_send(s, fate) & !ATTACKER
  ==>
  var sg: segment_t;
  begin
    make(sg, C_RST, channel[1 - s].slot[0].ack, 0, false, 0);
    emit(s, sg, fate);
  end;

end;

ruleset s: side_t do

  rule "deliver"
    channel[1 - s].count > 0 & !ATTACKER
  ==>
  var sg: segment_t;
  begin
    pop(1 - s, sg);
    receive(s, sg);
  end;

  rule "time_wait ends"
    peer[s].state = P_TIME_WAIT & !ATTACKER
  ==>
  begin
    close_peer(s);
  end;

end;

-- any segment from either side
ruleset s: side_t; class: class_t; ackflag: boolean; seq: 0..ATTACK_LAST; ack: 0..ATTACK_LAST; len: len_t do
  rule "attack"
    ATTACKER & (ackflag | ack = 0)
  ==>
  var sg: segment_t;
  begin
    make(sg, class, seq, ack, ackflag, len);
    observe(s, sg, false);
  end;
end;

startstate "idle"
begin
  clear_entry();
  for s: side_t do
    peer[s].state := P_LISTEN;
    undefine peer[s].una;
    undefine peer[s].nxt;
    undefine peer[s].rcv;
    peer[s].sent := 0;
    peer[s].fin_sent := false;
    peer[s].fin_acked := false;
    channel[s].count := 0;
    undefine channel[s].slot;
    undefine fin_seq[s];
    fin_covered[s] := false;
  endfor;
  closed_by_peer := false;
end;

invariant "deleted once both FINs are acknowledged"
  !(peer[0].fin_acked & peer[1].fin_acked) | !entry.valid;

invariant "entry well formed"
  !entry.valid
  | ((entry.state = T_FIN | entry.state = T_CLOSING) -> !isundefined(entry.side));

const
  WAYS: 2;
  CONNS: 2;
  BUCKETS: 1;
  QUEUE: 1;
  VALUES: 2;
  AGE_LIMIT: 2;
  COUNT_MAX: 2;

  -- write cycles one sweep visit may take
  WAIT_LIMIT: 6;

  -- bucket that the sweep marks as it starts the set
  SET_BUCKET: 0;

  -- pipeline fixes, all false gives the first design
  COMBINE_FIX: true;
  SWEEP_GUARD_FIX: true;
  SKIP_AFTER: 0;

  -- with combining, a rejected hit writes its entry back unchanged
  REWRITE_REJECTED: true;

type
  way_t: 0..WAYS-1;
  conn_t: 0..CONNS-1;
  bucket_t: 0..BUCKETS-1;
  value_t: 0..VALUES-1;
  age_t: 0..AGE_LIMIT-1;
  count_t: 0..COUNT_MAX;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;

  kind_t: enum {K_SYN, K_DATA, K_RST, K_BAD};
  verdict_t: enum {V_ACCEPT, V_INSERT, V_DELETE, V_MISS, V_BAD};

  request_t: record
    conn: conn_t;
    kind: kind_t;
    bucket: bucket_t;
    tag: boolean;
  end;

  entry_t: record
    valid: boolean;
    owner: conn_t;
    value: value_t;
    age: age_t;
  end;

  table_t: array [way_t] of entry_t;

  -- read register: the set as the macros returned it
  read_t: record
    valid: boolean;
    request: request_t;
    ways: table_t;
    count: count_t;
  end;

  -- selection register
  select_t: record
    valid: boolean;
    request: request_t;
    hit: boolean;
    selected: boolean;
    way: way_t;
    entry: entry_t;
    count: count_t;
  end;

  -- check register, written back in the next write cycle
  check_t: record
    valid: boolean;
    bucket: bucket_t;
    write: boolean;
    way: way_t;
    entry: entry_t;
    count_write: boolean;
    count: count_t;
  end;

  -- what the last write cycle wrote, for the selection in the read cycle after it
  written_t: record
    valid: boolean;
    way: way_t;
    entry: entry_t;
    count_valid: boolean;
    bucket: bucket_t;
    count: count_t;
  end;

  sweep_phase_t: enum {S_READ, S_WRITE};

  sweep_t: record
    phase: sweep_phase_t;
    way: way_t;
    entry: entry_t;
    cancel: boolean;
    wait: 0..WAIT_LIMIT;
  end;

var
  write_cycle: boolean;

  queue: array [slot_t] of request_t;
  fill: fill_t;

  rd: read_t;
  sel: select_t;
  chk: check_t;
  last: written_t;
  last_sweep: written_t;

  table: table_t;
  counter: array [bucket_t] of count_t;
  pending: array [bucket_t] of boolean;

  sweep: sweep_t;

  -- sequential reference
  reference: table_t;
  reference_counter: array [bucket_t] of count_t;

  -- arrival order per connection
  arrival_tag: array [conn_t] of boolean;
  check_tag: array [conn_t] of boolean;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.owner;
  undefine e.value;
  undefine e.age;
end;

function aged(e: entry_t): entry_t;
var n: entry_t;
begin
  n := e;
  if e.valid then
    if e.age + 1 >= AGE_LIMIT then
      clear_entry(n);
    else
      n.age := e.age + 1;
    endif;
  endif;
  return n;
end;

function saturate(n: 0..COUNT_MAX+1): count_t;
begin
  if n > COUNT_MAX then
    return COUNT_MAX;
  endif;
  return n;
end;

-- hit way, else the way an insert takes: first invalid, then highest age
procedure choose(t: table_t; c: conn_t; var hit: boolean; var way: way_t);
var found: boolean;
begin
  hit := false;
  for w: way_t do
    if t[w].valid & t[w].owner = c then
      assert !hit "two ways own one connection";
      hit := true;
      way := w;
    endif;
  endfor;
  if hit then
    return;
  endif;
  found := false;
  for w: way_t do
    if !found & !t[w].valid then
      found := true;
      way := w;
    endif;
  endfor;
  if found then
    return;
  endif;
  way := 0;
  for w: way_t do
    if t[w].age > t[way].age then
      way := w;
    endif;
  endfor;
end;

-- one segment's outcome on the entry it selected
procedure outcome(r: request_t; hit: boolean; old: entry_t;
                  var v: verdict_t; var e: entry_t; var write: boolean);
begin
  e := old;
  write := true;
  if hit then
    switch r.kind
    case K_SYN:
      v := V_ACCEPT;
      e.age := 0;
    case K_DATA:
      v := V_ACCEPT;
      e.value := (e.value + 1) % VALUES;
      e.age := 0;
    case K_RST:
      v := V_DELETE;
      clear_entry(e);
    case K_BAD:
      v := V_BAD;
      write := COMBINE_FIX & REWRITE_REJECTED;
    endswitch;
  elsif r.kind = K_SYN then
    v := V_INSERT;
    e.valid := true;
    e.owner := r.conn;
    e.value := 0;
    e.age := 0;
  else
    v := V_MISS;
    write := false;
    undefine e;
  endif;
end;

function counted(v: verdict_t): boolean;
begin
  return v = V_MISS | v = V_BAD;
end;

function writes(s: select_t): boolean;
begin
  return s.valid & s.selected;
end;

-- selection with forwarding from every write in flight
procedure select_stage();
var view: table_t;
var count: count_t;
var r: request_t;
begin
  if !rd.valid then
    sel.valid := false;
    undefine sel.request;
    undefine sel.hit;
    undefine sel.selected;
    undefine sel.way;
    undefine sel.entry;
    undefine sel.count;
    return;
  endif;

  r := rd.request;
  view := rd.ways;
  count := rd.count;

  if last.valid then
    view[last.way] := last.entry;
  endif;
  if last.count_valid & last.bucket = r.bucket then
    count := last.count;
  endif;
  if SWEEP_GUARD_FIX & last_sweep.valid then
    view[last_sweep.way] := last_sweep.entry;
  endif;
  if chk.valid & chk.write then
    view[chk.way] := chk.entry;
  endif;
  if chk.valid & chk.count_write & chk.bucket = r.bucket then
    count := chk.count;
  endif;

  sel.valid := true;
  sel.request := r;
  choose(view, r.conn, sel.hit, sel.way);
  sel.selected := sel.hit | r.kind = K_SYN;
  if sel.selected then
    sel.entry := view[sel.way];
  else
    undefine sel.way;
    undefine sel.entry;
  endif;
  sel.count := count;
end;

-- check and update, and the same segment on the sequential reference
procedure check_stage();
var r: request_t;
var v: verdict_t;
var e: entry_t;
var write: boolean;
var base: count_t;
var ref_base: count_t;
var count: count_t;
var cleared: boolean;
var ref_hit: boolean;
var ref_way: way_t;
var ref_v: verdict_t;
var ref_e: entry_t;
var ref_write: boolean;
var ref_selected: boolean;
begin
  if !sel.valid then
    undefine chk;
    chk.valid := false;
    return;
  endif;

  r := sel.request;

  assert r.tag = check_tag[r.conn] "segments of one connection out of order";
  check_tag[r.conn] := !check_tag[r.conn];

  outcome(r, sel.hit, sel.entry, v, e, write);

  -- reference
  choose(reference, r.conn, ref_hit, ref_way);
  ref_selected := ref_hit | r.kind = K_SYN;
  outcome(r, ref_hit, reference[ref_way], ref_v, ref_e, ref_write);
  assert v = ref_v "verdict differs from the sequential machine";
  assert ref_selected = sel.selected "selection differs from the sequential machine";
  if ref_selected then
    assert ref_way = sel.way "way differs from the sequential machine";
    assert reference[ref_way] = sel.entry "entry seen differs from the sequential machine";
  endif;
  if ref_write & ref_selected then
    reference[ref_way] := ref_e;
  endif;

  -- counter, zeroed by the sweep's mark
  cleared := pending[r.bucket];
  pending[r.bucket] := false;
  if cleared then
    base := 0;
    ref_base := 0;
  else
    base := sel.count;
    ref_base := reference_counter[r.bucket];
  endif;
  count := base;
  if counted(v) then
    count := saturate(base + 1);
  endif;
  if counted(ref_v) then
    reference_counter[r.bucket] := saturate(ref_base + 1);
  else
    reference_counter[r.bucket] := ref_base;
  endif;
  assert count = reference_counter[r.bucket] "count differs from the sequential machine";

  chk.valid := true;
  chk.bucket := r.bucket;
  chk.write := write & sel.selected;
  if chk.write then
    chk.way := sel.way;
    chk.entry := e;
  else
    undefine chk.way;
    undefine chk.entry;
  endif;
  chk.count_write := counted(v) | cleared;
  chk.count := count;
  if !chk.count_write then
    undefine chk.count;
  endif;
end;

procedure sweep_advance();
begin
  sweep.phase := S_READ;
  sweep.way := (sweep.way + 1) % WAYS;
  undefine sweep.entry;
  sweep.cancel := false;
  sweep.wait := 0;
end;

procedure clear_written(var w: written_t);
begin
  undefine w;
  w.valid := false;
  w.count_valid := false;
end;

-- one write cycle
procedure write_cycle_step();
var physical: boolean;
var busy: array [way_t] of boolean;
var next_last: written_t;
var guard: boolean;
var n: entry_t;
begin
  for w: way_t do
    busy[w] := false;
  endfor;
  clear_written(next_last);

  -- write-back of the segment checked two cycles ago
  if chk.valid & chk.write then
    physical := !(COMBINE_FIX & writes(sel) & sel.way = chk.way);
    if physical then
      table[chk.way] := chk.entry;
      busy[chk.way] := true;
    endif;
    if sweep.phase = S_WRITE & sweep.way = chk.way then
      sweep.cancel := true;
    endif;
    next_last.valid := true;
    next_last.way := chk.way;
    next_last.entry := chk.entry;
  endif;
  if chk.valid & chk.count_write then
    counter[chk.bucket] := chk.count;
    next_last.count_valid := true;
    next_last.bucket := chk.bucket;
    next_last.count := chk.count;
  endif;

  -- the sweep on ports this cycle leaves idle; its write follows the check below
  guard := SWEEP_GUARD_FIX & sweep.phase = S_WRITE
           & (writes(sel) & sel.way = sweep.way);

  check_stage();

  clear_written(last_sweep);
  if sweep.phase = S_READ then
    if !busy[sweep.way] then
      sweep.entry := table[sweep.way];
      sweep.cancel := false;
      sweep.phase := S_WRITE;
      if sweep.way = 0 then
        pending[SET_BUCKET] := true;
      endif;
    endif;
    if sweep.wait < WAIT_LIMIT then
      sweep.wait := sweep.wait + 1;
    endif;
  elsif sweep.cancel | guard | !sweep.entry.valid then
    sweep_advance();
  elsif !busy[sweep.way] then
    n := aged(sweep.entry);
    table[sweep.way] := n;
    reference[sweep.way] := aged(reference[sweep.way]);
    last_sweep.valid := true;
    last_sweep.way := sweep.way;
    last_sweep.entry := n;
    sweep_advance();
  else
    if sweep.wait < WAIT_LIMIT then
      sweep.wait := sweep.wait + 1;
    endif;
  endif;
  if SKIP_AFTER > 0 & sweep.wait >= SKIP_AFTER then
    sweep_advance();
  endif;

  last := next_last;
  undefine sel;
  sel.valid := false;
end;

-- one read cycle
procedure read_cycle_step();
var r: request_t;
begin
  select_stage();

  clear_written(last);
  clear_written(last_sweep);

  if fill > 0 then
    r := queue[0];
    for i: slot_t do
      if i + 1 < QUEUE then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    fill := fill - 1;
    undefine queue[fill];
    rd.valid := true;
    rd.request := r;
    rd.ways := table;
    rd.count := counter[r.bucket];
  else
    undefine rd;
    rd.valid := false;
  endif;
end;

procedure cycle();
begin
  if write_cycle then
    write_cycle_step();
  else
    read_cycle_step();
  endif;
  write_cycle := !write_cycle;
end;

rule "cycle"
  true
==>
begin
  cycle();
end;

-- a connection's segments share one destination bucket
ruleset c: conn_t; k: kind_t do
  rule "cycle with arrival"
    fill < QUEUE & write_cycle
  ==>
  begin
    cycle();
    queue[fill].conn := c;
    queue[fill].kind := k;
    queue[fill].bucket := c % BUCKETS;
    queue[fill].tag := arrival_tag[c];
    arrival_tag[c] := !arrival_tag[c];
    fill := fill + 1;
  end;
end;

startstate "after clear"
begin
  write_cycle := false;
  undefine queue;
  fill := 0;
  undefine rd;
  rd.valid := false;
  undefine sel;
  sel.valid := false;
  undefine chk;
  chk.valid := false;
  clear_written(last);
  clear_written(last_sweep);
  for w: way_t do
    clear_entry(table[w]);
    clear_entry(reference[w]);
  endfor;
  for b: bucket_t do
    counter[b] := 0;
    reference_counter[b] := 0;
    pending[b] := false;
  endfor;
  sweep.phase := S_READ;
  sweep.way := 0;
  undefine sweep.entry;
  sweep.cancel := false;
  sweep.wait := 0;
  for c: conn_t do
    arrival_tag[c] := false;
    check_tag[c] := false;
  endfor;
end;

function drained(): boolean;
begin
  return fill = 0 & !rd.valid & !sel.valid & !chk.valid;
end;

invariant "table equals the sequential machine once drained"
  !drained() | (table = reference & counter = reference_counter);

invariant "sweep progresses"
  sweep.wait < WAIT_LIMIT;

liveness "pipeline drains" drained();

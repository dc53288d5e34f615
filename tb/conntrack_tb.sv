`timescale 1ns/1ps

module conntrack_tb;

  import conntrack_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
  import tcp_flow_pkg::*;

  localparam real HCLK_HALF_NS = 1.25;
  localparam int PASS_PER_INTERVAL = 2048;

  // domain phases
  localparam int PHASE_OFF = 0;
  localparam int PHASE_UP = 1;
  localparam int PHASE_ON = 2;
  localparam int PHASE_DOWN = 3;
  localparam int PHASE_LOSS = 4;
  localparam int PHASE_RESET = 5;

  // ready patterns of the sinks
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;

  // background traffic
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_MIX = 1;
  localparam int TRAFFIC_ONE_FLOW = 2;
  localparam int TRAFFIC_SWITCH = 3;

  typedef struct packed {
    bit         valid0;
    bit [223:0] data0;
    bit         valid1;
    bit [223:0] data1;
    bit         neutral;
  } pair_t;

  // clocks and resets
  logic clk_core;
  logic hclk;
  logic rst_core_n;
  logic hresetn;
  real  period_ns;

  // dut ports
  logic         desc0_valid;
  logic         desc0_ready;
  logic [223:0] desc0_data;
  logic         desc1_valid;
  logic         desc1_ready;
  logic [223:0] desc1_data;
  logic         verdict0_valid;
  logic         verdict0_ready;
  logic [23:0]  verdict0_data;
  logic         verdict1_valid;
  logic         verdict1_ready;
  logic [23:0]  verdict1_data;
  logic         evict_valid;
  logic         evict_ready;
  logic [127:0] evict_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq_alarm;
  logic         pwr_trk_en;
  logic         pwr_trk_good;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  logic         regulator_fault;

  // ahb fabric
  logic [15:0]  bus_haddr;
  logic         bus_hready;
  logic         bus_hresp;
  logic [31:0]  bus_hrdata;

  conntrack_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .desc0_valid    (desc0_valid),
    .desc0_ready    (desc0_ready),
    .desc0_data     (desc0_data),
    .desc1_valid    (desc1_valid),
    .desc1_ready    (desc1_ready),
    .desc1_data     (desc1_data),
    .verdict0_valid (verdict0_valid),
    .verdict0_ready (verdict0_ready),
    .verdict0_data  (verdict0_data),
    .verdict1_valid (verdict1_valid),
    .verdict1_ready (verdict1_ready),
    .verdict1_data  (verdict1_data),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_data     (evict_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq_alarm      (irq_alarm),
    .pwr_trk_en     (pwr_trk_en),
    .pwr_trk_good   (pwr_trk_good),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ahb_master ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .haddr   (bus_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hburst  (ahb_hburst),
    .hprot   (ahb_hprot),
    .hwdata  (ahb_hwdata),
    .hready  (bus_hready),
    .hresp   (bus_hresp),
    .hrdata  (bus_hrdata)
  );

  // this block decodes 0x0000 to 0x0FFF and a wait-state slave takes every other address. HREADY,
  // HRESP and HRDATA come from the slave that owns the data phase, so the other slave's wait states
  // hold this block's HREADY low.
  logic         other_hsel;
  logic         other_owner;
  logic         other_active;
  logic         other_write;
  logic [3:0]   other_index;
  logic [3:0]   other_left;
  logic         other_hreadyout;
  logic [31:0]  other_hrdata;
  logic [31:0]  other_memory [16];

  assign ahb_hsel = bus_haddr[15:12] == 4'h0;
  assign ahb_haddr = bus_haddr[11:0];
  assign other_hsel = !ahb_hsel;
  assign bus_hready = other_owner ? other_hreadyout : ahb_hreadyout;
  assign bus_hresp = other_owner ? 1'b0 : ahb_hresp;
  assign bus_hrdata = other_owner ? other_hrdata : ahb_hrdata;
  assign ahb_hready = bus_hready;

  // data phase owner
  always @(posedge hclk) begin
    if (!hresetn)
      other_owner <= 0;
    else if (bus_hready)
      other_owner <= other_hsel;
  end

  // wait-state slave, a word memory with address bits 5:2 as the wait count
  assign other_hrdata = other_active && !other_write ? other_memory[other_index] : 32'h0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      other_active <= 0;
      other_write <= 0;
      other_index <= 0;
      other_left <= 0;
      other_hreadyout <= 1;
      foreach (other_memory[index])
        other_memory[index] <= 0;
    end
    else begin
      if (other_active && other_hreadyout) begin
        if (other_write)
          other_memory[other_index] <= ahb_hwdata;
        other_active <= 0;
      end
      if (other_active && !other_hreadyout) begin
        other_left <= other_left - 1;
        other_hreadyout <= other_left == 1;
      end
      else if (bus_hready && other_hsel && ahb_htrans[1]) begin
        other_active <= 1;
        other_write <= ahb_hwrite;
        other_index <= bus_haddr[5:2];
        other_left <= bus_haddr[5:2];
        other_hreadyout <= bus_haddr[5:2] == 0;
      end
    end
  end

  // cycles with HREADY low in the other slave's data phase, by what this block sees
  localparam int ACCESS_REGISTER = 0;
  localparam int ACCESS_CORE = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_SIZE = 3;
  localparam int ACCESS_OTHER = 4;
  localparam int ACCESS_IDLE = 5;

  logic         data_phase_transfer;
  logic         previous_transfer;
  int           held_idle;
  int           held_after_transfer;
  int           held_address [4];

  function automatic int access_kind(bit write, bit [11:0] address, bit [2:0] size);
    if (size != 3'd2)
      return ACCESS_SIZE;
    if (write)
      return ACCESS_WRITE;
    if (address[11:6] == 0 && (address[5:2] == 4'h1 || address[5:4] == 2'b11))
      return ACCESS_CORE;
    return ACCESS_REGISTER;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase_transfer <= 0;
      previous_transfer <= 0;
    end
    else if (bus_hready) begin
      data_phase_transfer <= ahb_hsel && ahb_htrans[1];
      previous_transfer <= data_phase_transfer;
    end
    if (hresetn && other_owner && !bus_hready) begin
      if (ahb_hsel && ahb_htrans[1])
        held_address[access_kind(ahb_hwrite, ahb_haddr, ahb_hsize)]++;
      else
        held_idle++;
      if (previous_transfer)
        held_after_transfer++;
    end
  end

  regulator supply (
    .enable     (pwr_trk_en),
    .fault      (regulator_fault),
    .power_good (pwr_trk_good)
  );

  // bench state
  reference_model model;
  scoreboard      board;
  tcp_flow        pool [$];
  pair_t          pair_queue [$];
  bit             tag_queued [65536];
  bit [15:0]      next_tag;
  bit [15:0]      last_tag [2];
  string          test_name;
  longint         cycle;
  longint         hclk_cycle;
  int             phase;
  int             current_group;
  int             group_count;
  int             groups [$];
  bit             neutral_request;
  bit             presented_neutral;
  bit             monitor_enable;
  bit             traffic_enable;
  int             traffic_kind;
  int             bubble_percent;
  int             payload_max;
  tcp_flow        traffic_flow;
  int             verdict_ready_mode;
  int             verdict_ready_percent;
  bit             verdict_held;
  bit             held_output;
  bit             held_high;
  int             held_left;
  bit             catch_armed;
  bit             catch_seen;
  int             switch_share;
  int             evict_ready_mode;
  int             evict_ready_percent;
  bit             ready_toggle;
  bit             stop_armed;
  longint         drain_start_cycle;
  longint         enable_fall_cycle;
  longint         ready_low_start;
  int             ready_low_length;
  bit             window_open;
  longint         window_cycles;
  longint         window_accepted;
  int             core_low_edges;
  int             core_high_edges;
  bit             core_was_reset;
  bit             core_reset_acted;
  int             hclk_low_edges;
  int             hclk_high_edges;
  bit             hclk_was_reset;
  bit             hold_check0;
  bit             hold_check1;
  bit             hold_check_evict;
  bit [23:0]      hold_data0;
  bit [23:0]      hold_data1;
  bit [127:0]     hold_data_evict;
  bit [7:0]       alarm_expected;
  bit [7:0]       alarm_expected_bucket [8];
  int             alarm_event_count [8];
  bit [31:0]      shadow_threshold;
  bit [31:0]      shadow_enable;
  longint         watchdog_ns;
  bit             syn_guard;
  longint         core_release_cycle;
  int             trace_tag;
  longint         good_rise_cycle;
  bit             good_seen;
  bit             trace_all;
  bit [2:0]       reset_reported;
  bit [3:0]       alternate_code [bit [15:0]];
  bit [15:0]      directed_tags [$];
  bit [3:0]       directed_codes [$];
  string          directed_labels [$];

  // clocks
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 0;
    #0.37;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // watchdog
  initial begin
    watchdog_ns = 400000;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    board.error($sformatf("watchdog: run %s still going at %0t ns", test_name, $realtime));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // core-side driver and monitors

  function automatic bit choose_ready(int mode, int percent);
    if (mode == READY_HIGH)
      return 1;
    if (mode == READY_LOW)
      return 0;
    if (mode == READY_TOGGLE) begin
      ready_toggle = !ready_toggle;
      return ready_toggle;
    end
    return $urandom_range(0, 99) < percent;
  endfunction

  // held verdict output: long stretches low, short ones high
  function automatic bit held_ready();
    if (held_left == 0) begin
      held_high = !held_high;
      held_left = held_high ? $urandom_range(1, 24) : $urandom_range(8, 80);
    end
    held_left--;
    return held_high;
  endfunction

  // While a catch is armed, a verdict of the watched connection is kept on the held output and the
  // others pass one at a time. A pop is followed by a cycle low, so that a watched verdict that
  // comes up behind a popped one is seen before ready rises again.
  function automatic bit held_choice(bit valid, bit [23:0] data, bit ready);
    bit watched;
    if (!catch_armed)
      return held_ready();
    watched = board.watching && board.expectation[data[15:0]].active
              && board.expectation[data[15:0]].connection == board.watched;
    if (valid && watched)
      catch_seen = 1;
    return valid && !ready && !watched;
  endfunction

  always @(posedge clk_core) begin
    bit accept0;
    bit accept1;
    bit core_quiet;
    pair_t next_pair;

    // reset tracking
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      core_high_edges++;
      if (core_high_edges == 1 && core_low_edges > 0)
        core_was_reset = 1;
      if (core_high_edges > 2)
        core_low_edges = 0;
    end
    // the core is in reset from the fifth edge, and this block sees the values from before each
    // edge, so the reset shows first at the sixth.
    core_quiet = core_low_edges >= 6 && !test_mode;

    // outputs start at random and are judged only once a reset has acted
    if (core_quiet)
      core_reset_acted = 1;
    if (pwr_trk_good && !good_seen)
      good_rise_cycle = cycle;
    good_seen = pwr_trk_good;

    // reset quiet ports
    if (core_quiet) begin
      if ((desc0_ready || desc1_ready) && !reset_reported[0]) begin
        board.error($sformatf("desc ready high at the edge %0d after rst_core_n fell", core_low_edges));
        reset_reported[0] = 1;
      end
      if ((verdict0_valid || verdict1_valid || evict_valid) && !reset_reported[1]) begin
        board.error($sformatf("verdict or eviction valid at the edge %0d after rst_core_n fell", core_low_edges));
        reset_reported[1] = 1;
      end
      if (pwr_trk_en && !test_mode && !reset_reported[2]) begin
        board.error($sformatf("pwr_trk_en high at the edge %0d after rst_core_n fell", core_low_edges));
        reset_reported[2] = 1;
      end
    end
    else if (rst_core_n)
      reset_reported = 0;

    if (core_was_reset && rst_core_n && core_high_edges > 2 && !test_mode) begin
      if ($isunknown({desc0_ready, desc1_ready, verdict0_valid, verdict0_data, verdict1_valid, verdict1_data,
                      evict_valid, evict_data, pwr_trk_en}))
        board.error("unknown value on a core output");
    end

    if (monitor_enable && core_reset_acted && !core_quiet) begin
      if (rst_core_n && desc0_ready !== desc1_ready)
        board.error("desc0_ready and desc1_ready differ");

      // held outputs
      if (rst_core_n && core_low_edges == 0) begin
        if (hold_check0 && (!verdict0_valid || verdict0_data != hold_data0))
          board.error($sformatf("verdict0 withdrawn or changed before it was taken (tag %04h)", hold_data0[15:0]));
        if (hold_check1 && (!verdict1_valid || verdict1_data != hold_data1))
          board.error($sformatf("verdict1 withdrawn or changed before it was taken (tag %04h)", hold_data1[15:0]));
        if (hold_check_evict && (!evict_valid || evict_data != hold_data_evict))
          board.error("evict_data withdrawn or changed before it was taken");
      end

      // acceptance, lane 0 first
      accept0 = desc0_valid && desc0_ready;
      accept1 = desc1_valid && desc1_ready;
      if (accept0)
        accept_lane(desc0_data);
      if (accept1)
        accept_lane(desc1_data);
      if (window_open) begin
        window_cycles++;
        window_accepted += accept0 + accept1;
      end

      // watched connection waiting on the held output
      if (verdict_held && held_output == 0 && verdict0_valid && !verdict0_ready && verdict1_ready)
        board.held(verdict0_data);
      if (verdict_held && held_output == 1 && verdict1_valid && !verdict1_ready && verdict0_ready)
        board.held(verdict1_data);

      // verdict0 first in one edge
      if (verdict0_valid && verdict0_ready)
        board.verdict(0, verdict0_data, cycle);
      if (verdict1_valid && verdict1_ready)
        board.verdict(1, verdict1_data, cycle);
      if (evict_valid && evict_ready)
        board.eviction(evict_data, cycle);

      hold_check0 = rst_core_n && verdict0_valid && !verdict0_ready;
      hold_check1 = rst_core_n && verdict1_valid && !verdict1_ready;
      hold_check_evict = rst_core_n && evict_valid && !evict_ready;
      hold_data0 = verdict0_data;
      hold_data1 = verdict1_data;
      hold_data_evict = evict_data;
    end
    else begin
      hold_check0 = 0;
      hold_check1 = 0;
      hold_check_evict = 0;
    end

    // drain start and pwr_trk_en fall of a stop
    // desc*_ready stays low for at least 8 cycles in DRAIN, longer than any stall of a stop's short burst.
    if (stop_armed && rst_core_n) begin
      if (!desc0_ready) begin
        if (ready_low_length == 0)
          ready_low_start = cycle;
        ready_low_length++;
        if (ready_low_length == 8 && drain_start_cycle < 0)
          drain_start_cycle = ready_low_start;
      end
      else
        ready_low_length = 0;
      if (!pwr_trk_en && enable_fall_cycle < 0)
        enable_fall_cycle = cycle;
    end

    // next pair
    if ((desc0_ready && !core_quiet && (desc0_valid || desc1_valid)) || (!desc0_valid && !desc1_valid)) begin
      if (pair_queue.size() > 0) begin
        next_pair = pair_queue.pop_front();
        desc0_valid <= next_pair.valid0;
        desc0_data <= next_pair.data0;
        desc1_valid <= next_pair.valid1;
        desc1_data <= next_pair.data1;
        presented_neutral = next_pair.neutral;
      end
      else begin
        desc0_valid <= 0;
        desc1_valid <= 0;
        presented_neutral = 1;
      end
    end

    verdict0_ready <= verdict_held && held_output == 0 ? held_choice(verdict0_valid, verdict0_data, verdict0_ready)
                                                       : choose_ready(verdict_ready_mode, verdict_ready_percent);
    verdict1_ready <= verdict_held && held_output == 1 ? held_choice(verdict1_valid, verdict1_data, verdict1_ready)
                                                       : choose_ready(verdict_ready_mode, verdict_ready_percent);
    evict_ready <= choose_ready(evict_ready_mode, evict_ready_percent);
    cycle = cycle + 1;
  end

  // hclk-side checks
  always @(posedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
    if (!hresetn) begin
      hclk_low_edges++;
      hclk_high_edges = 0;
    end
    else begin
      hclk_high_edges++;
      if (hclk_high_edges == 1 && hclk_low_edges > 0)
        hclk_was_reset = 1;
      if (hclk_high_edges > 2)
        hclk_low_edges = 0;
    end
    if (hclk_low_edges >= 4 && irq_alarm)
      board.error("irq_alarm high while the AHB slave is in reset");
    if (hclk_low_edges >= 4 && (!ahb_hreadyout || ahb_hresp))
      board.error("hreadyout low or hresp ERROR while the AHB slave is in reset");
    if (hclk_was_reset && hresetn && hclk_high_edges > 2) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq_alarm}))
        board.error("unknown value on an AHB output");
    end
  end

  // acceptance
  function automatic void accept_lane(bit [223:0] data);
    segment_t segment;
    hash_t hash;
    expect_t entry;
    outcome_t outcome;
    bit [15:0] tag;
    segment = data;
    tag = segment.tag;
    tag_queued[tag] = 0;
    hash = hash_segment(model.key, segment);
    entry = '0;
    entry.connection = hash.canonical;
    entry.partition = hash.partition;
    case (phase)
      PHASE_OFF: entry.allow_bypass = 1;
      PHASE_ON: entry.allow_table = 1;
      PHASE_UP: begin
        entry.allow_table = 1;
        entry.allow_bypass = 1;
        entry.alarm_loose = 1;
        entry.group = current_group;
        if (!is_neutral(segment))
          board.error($sformatf("bench: descriptor %04h that changes the table accepted during power-up", tag));
      end
      PHASE_DOWN: begin
        entry.allow_table = 1;
        entry.allow_bypass = 1;
        entry.alarm_loose = 1;
        entry.group = current_group;
      end
      PHASE_LOSS: begin
        entry.allow_table = 1;
        entry.allow_bypass = 1;
        entry.allow_lost = 1;
        entry.alarm_loose = 1;
        entry.group = current_group;
      end
      default: begin
        entry.allow_bypass = 1;
        entry.droppable = 1;
      end
    endcase
    if (entry.allow_table) begin
      if (trace_all || (trace_tag >= 0 && tag == 16'(trace_tag)))
        trace_segment("before", segment, hash);
      outcome = model.process(segment);
      if (trace_all || (trace_tag >= 0 && tag == 16'(trace_tag)))
        trace_segment($sformatf("after %s", code_name(outcome.code)), segment, hash);
      entry.table_code = outcome.code;
      entry.table_alarm = outcome.alarm;
      if (!model.counters_exact)
        entry.alarm_loose = 1;
      if (outcome.uncertain)
        board.error($sformatf("bench: insert of tag %04h into a full set while ages are not known", tag));
      if (phase == PHASE_ON && outcome.alarm_event && model.counters_exact) begin
        alarm_expected[outcome.partition] = 1;
        alarm_expected_bucket[outcome.partition] = outcome.bucket;
        alarm_event_count[outcome.partition]++;
      end
    end
    if (alternate_code.exists(tag)) begin
      entry.allow_alternate = 1;
      entry.alternate_code = alternate_code[tag];
      alternate_code.delete(tag);
    end
    board.accept(tag, entry, cycle);
    if (entry.allow_table && outcome.evicted)
      board.expect_eviction(outcome.record, tag);
  endfunction

  // segment trace
  function automatic void trace_segment(string when, segment_t segment, hash_t hash);
    int way;
    entry_t entry;
    way = model.lookup(hash.partition, hash.set, hash.signature);
    $display("trace cycle %0d tag %04h %s: %08h:%0d > %08h:%0d flags %02h seq %08h ack %08h len %0d dir %0b ws %0b/%0d",
             cycle, segment.tag, when, segment.src_addr, segment.src_port, segment.dst_addr, segment.dst_port,
             segment.flags, segment.seq, segment.ack, segment.payload_len, segment.direction, segment.wscale_valid,
             segment.wscale);
    if (way < 0) begin
      $display("trace   partition %0d set %0d side %0d bucket %02h: no entry", hash.partition, hash.set, hash.side,
               hash.bucket);
      return;
    end
    entry = model.table_entry[hash.partition][hash.set][way];
    $display("trace   partition %0d set %0d way %0d side %0d: state %0d initiator %0d next %08h/%08h wscale %0d/%0d age %0d",
             hash.partition, hash.set, way, hash.side, entry.state, entry.initiator, entry.next_lower, entry.next_higher,
             entry.wscale_lower, entry.wscale_higher, entry.age);
  endfunction

  // uncounted miss from inside
  function automatic bit is_neutral(segment_t segment);
    int kind;
    kind = segment_class(segment.flags);
    return segment.direction && kind != CLASS_SYN && kind != CLASS_BAD;
  endfunction

  // descriptors

  function automatic bit [15:0] allocate_tag();
    for (int tries = 0; tries < 65536; tries++) begin
      next_tag = next_tag + 1;
      if (!board.busy(next_tag) && !tag_queued[next_tag]) begin
        tag_queued[next_tag] = 1;
        return next_tag;
      end
    end
    board.error("bench: no free tag");
    return 0;
  endfunction

  function automatic void push_pair(segment_t first, bit first_valid, segment_t second, bit second_valid);
    pair_t pair;
    pair = '0;
    if (first_valid)
      first.tag = allocate_tag();
    if (second_valid)
      second.tag = allocate_tag();
    pair.valid0 = first_valid;
    pair.data0 = first;
    pair.valid1 = second_valid;
    pair.data1 = second;
    pair.neutral = (!first_valid || is_neutral(first)) && (!second_valid || is_neutral(second));
    last_tag[0] = first.tag;
    last_tag[1] = second.tag;
    pair_queue.push_back(pair);
  endfunction

  function automatic void push_single(segment_t segment);
    segment_t none;
    bit lane;
    none = '0;
    lane = $urandom_range(0, 1) == 0;
    push_pair(lane ? none : segment, !lane, lane ? segment : none, lane);
    if (lane)
      last_tag[0] = last_tag[1];
  endfunction

  function automatic void push_idle(int count);
    segment_t none;
    none = '0;
    for (int index = 0; index < count; index++)
      push_pair(none, 0, none, 0);
  endfunction

  // untracked segments
  function automatic segment_t random_segment(bit [7:0] flags, bit direction);
    segment_t segment;
    segment = '0;
    segment.src_addr = $urandom();
    segment.dst_addr = $urandom();
    segment.src_port = 16'($urandom());
    segment.dst_port = 16'($urandom());
    segment.seq = $urandom();
    segment.ack = $urandom();
    segment.payload_len = 16'($urandom_range(0, payload_max));
    segment.window = 16'($urandom());
    segment.flags = flags;
    segment.direction = direction;
    segment.wscale = 4'($urandom());
    segment.wscale_valid = $urandom_range(0, 1);
    return segment;
  endfunction

  function automatic segment_t neutral_segment();
    bit [7:0] choices [4];
    choices = '{ACK, ACK | PSH, FIN | ACK, RST};
    return random_segment(choices[$urandom_range(0, 3)], 1);
  endfunction

  function automatic bit [7:0] bad_flags();
    bit [7:0] choices [5];
    choices = '{8'h00, PSH, URG | PSH, SYN | RST, SYN | FIN};
    return choices[$urandom_range(0, 4)];
  endfunction

  // victim known to the model
  function automatic bit syn_allowed(segment_t segment);
    hash_t hash;
    if (!syn_guard)
      return 1;
    hash = hash_segment(model.key, segment);
    return model.occupancy(hash.partition, hash.set) < 6;
  endfunction

  function automatic tcp_flow new_flow();
    tcp_flow flow;
    segment_t probe;
    for (int tries = 0; tries < 50; tries++) begin
      flow = new($urandom(), 16'($urandom_range(1024, 65535)), {8'd10, 24'($urandom())}, 16'($urandom_range(1, 1023)));
      probe = flow.make(0, SYN, 0, 0, 0);
      if (syn_allowed(probe))
        return flow;
    end
    return flow;
  endfunction

  // 4-tuple search
  function automatic tcp_flow flow_to(int partition, int set, bit [31:0] server_address, bit fixed_server);
    tcp_flow flow;
    bit [31:0] client_address;
    bit [15:0] client_port;
    bit [31:0] server;
    bit [15:0] server_port;
    hash_t hash;
    for (int tries = 0; tries < 400000; tries++) begin
      client_address = $urandom();
      client_port = 16'($urandom_range(1024, 65535));
      server = fixed_server ? server_address : {8'd10, 24'($urandom())};
      server_port = fixed_server ? 16'd443 : 16'($urandom_range(1, 1023));
      hash = hash_tuple(model.key, client_address, client_port, server, server_port);
      if (hash.partition == 3'(partition) && (set < 0 || hash.set == 8'(set))) begin
        flow = new(client_address, client_port, server, server_port);
        return flow;
      end
    end
    board.error("bench: no 4-tuple found for the partition and set");
    flow = new(0, 0, 0, 0);
    return flow;
  endfunction

  function automatic hash_t flow_hash(tcp_flow flow);
    return hash_tuple(model.key, flow.address[0], flow.port[0], flow.address[1], flow.port[1]);
  endfunction

  // directed segment and its code
  function automatic void directed(string label, segment_t segment, bit [3:0] code);
    push_single(segment);
    directed_tags.push_back(last_tag[0]);
    directed_codes.push_back(code);
    directed_labels.push_back(label);
  endfunction

  // one pair, read in successive read cycles
  function automatic void directed_pair(string label, segment_t first, bit [3:0] first_code, segment_t second,
                                        bit [3:0] second_code);
    push_pair(first, 1, second, 1);
    directed_tags.push_back(last_tag[0]);
    directed_codes.push_back(first_code);
    directed_labels.push_back(label);
    directed_tags.push_back(last_tag[1]);
    directed_codes.push_back(second_code);
    directed_labels.push_back(label);
  endfunction

  task automatic check_directed();
    drain();
    foreach (directed_tags[index]) begin
      observed_t seen;
      seen = board.observed[directed_tags[index]];
      if (!seen.resolved || seen.outcome != OUTCOME_TABLE || seen.code != directed_codes[index])
        board.error($sformatf("%s: segment %0d (tag %04h) got %s, expected %s", directed_labels[index], index,
                              directed_tags[index], seen.resolved ? code_name(seen.code) : "no verdict",
                              code_name(directed_codes[index])));
    end
    directed_tags.delete();
    directed_codes.delete();
    directed_labels.delete();
  endtask

  function automatic bit [3:0] miss_code(bit direction);
    return direction ? V_MISS_INSIDE : V_MISS;
  endfunction

  // counted miss to a partition and bucket
  function automatic segment_t counted_segment(int partition, bit [7:0] bucket);
    segment_t segment;
    hash_t hash;
    for (int tries = 0; tries < 10000; tries++) begin
      segment = random_segment(ACK, 0);
      segment.payload_len = 0;
      segment.dst_addr[7:0] = bucket ^ segment.dst_addr[15:8] ^ segment.dst_addr[23:16] ^ segment.dst_addr[31:24];
      hash = hash_segment(model.key, segment);
      if (hash.partition == 3'(partition))
        return segment;
    end
    board.error("bench: no 4-tuple found for the partition");
    return segment;
  endfunction

  // connections for chosen sets, found in one search since a search per set is slow
  task automatic gather_members(int groups, int members, int group_partition [$], int group_set [$],
                                ref tcp_flow found [$]);
    int target_of [8][256];
    int count [$];
    int missing;
    bit [31:0] client_address;
    bit [15:0] client_port;
    bit [31:0] server;
    bit [15:0] server_port;
    hash_t hash;
    tcp_flow flow;
    for (int partition = 0; partition < 8; partition++)
      for (int set = 0; set < 256; set++)
        target_of[partition][set] = -1;
    found.delete();
    for (int group = 0; group < groups; group++) begin
      target_of[group_partition[group]][group_set[group]] = group;
      count.push_back(0);
      for (int member = 0; member < members; member++)
        found.push_back(null);
    end
    missing = groups * members;
    for (int tries = 0; tries < 2000000 && missing > 0; tries++) begin
      int group;
      client_address = $urandom();
      client_port = 16'($urandom_range(1024, 65535));
      server = {8'd10, 24'($urandom())};
      server_port = 16'($urandom_range(1, 1023));
      hash = hash_tuple(model.key, client_address, client_port, server, server_port);
      group = target_of[hash.partition][hash.set];
      if (group >= 0 && count[group] < members) begin
        flow = new(client_address, client_port, server, server_port);
        found[group * members + count[group]] = flow;
        count[group]++;
        missing--;
      end
    end
    if (missing > 0)
      board.error("bench: connections for the chosen sets not found");
  endtask

  // handshakes, member k of each group inserted k-th
  task automatic establish(tcp_flow members [$], int groups, int stride, int count);
    for (int index = 0; index < 3 * count * groups; index++)
      push_single(members[(index % groups) * stride + (index / groups) % count].step(0));
    drain();
  endtask

  // empty set not yet listed
  function automatic int free_set(int partition, int low, int high, int group_partition [$], int group_set [$]);
    int set;
    bit taken;
    for (int tries = 0; tries < 1000; tries++) begin
      set = $urandom_range(low, high);
      taken = model.occupancy(partition, set) != 0;
      foreach (group_set[index])
        if (group_partition[index] == partition && group_set[index] == set)
          taken = 1;
      if (!taken)
        return set;
    end
    board.error("bench: no free set");
    return low;
  endfunction


  // counted miss away from the sets that the sweep visits meanwhile
  function automatic segment_t probe_segment(int partition, bit [7:0] bucket, int avoid_low, int avoid_high,
                                             int avoid [$]);
    segment_t segment;
    hash_t hash;
    bit clash;
    for (int tries = 0; tries < 100000; tries++) begin
      segment = counted_segment(partition, bucket);
      hash = hash_segment(model.key, segment);
      clash = int'(hash.set) >= avoid_low && int'(hash.set) <= avoid_high;
      foreach (avoid[index])
        if (int'(hash.set) == avoid[index])
          clash = 1;
      if (!clash)
        return segment;
    end
    board.error("bench: no probe 4-tuple found");
    return segment;
  endfunction

  // mixed traffic
  function automatic segment_t mix_segment();
    int choice;
    int index;
    tcp_flow flow;
    segment_t segment;
    choice = $urandom_range(0, 99);
    if (pool.size() < 96) begin
      flow = new_flow();
      pool.push_back(flow);
    end
    index = $urandom_range(0, pool.size() - 1);
    flow = pool[index];
    if (choice < 45) begin
      if (flow.stage == STAGE_CLOSED) begin
        pool[index] = new_flow();
        flow = pool[index];
      end
      if (flow.stage == STAGE_NEW && !syn_allowed(flow.make(0, SYN, 0, 0, 0))) begin
        pool[index] = new_flow();
        flow = pool[index];
      end
      return flow.step(payload_max);
    end
    if (choice < 62) begin
      for (int tries = 0; tries < 20; tries++) begin
        segment = random_segment(SYN, 0);
        segment.payload_len = 0;
        if (syn_allowed(segment))
          return segment;
      end
      return random_segment(ACK, 0);
    end
    if (choice < 78)
      return random_segment(ACK | (($urandom_range(0, 3) == 0) ? RST : 8'h00), 0);
    if (choice < 84)
      return random_segment(ACK, 1);
    if (choice < 89)
      return random_segment(bad_flags(), $urandom_range(0, 1));
    if (choice < 92)
      return flow.retransmission($urandom_range(0, 1));
    if (choice < 95)
      return flow.out_of_window($urandom_range(0, 1));
    if (choice < 97)
      return flow.bad_ack($urandom_range(0, 1));
    segment = flow.rst($urandom_range(0, 1));
    flow.stage = STAGE_CLOSED;
    return segment;
  endfunction

  // the followed connection among neutral segments of others
  function automatic segment_t switch_segment(bit neutral);
    if ($urandom_range(0, 99) >= switch_share)
      return neutral_segment();
    if (neutral)
      return traffic_flow.data(1, 16'($urandom_range(0, payload_max)));
    if (traffic_flow.stage != STAGE_OPEN)
      return traffic_flow.step(0);
    return traffic_flow.data($urandom_range(0, 1), 16'($urandom_range(0, payload_max)));
  endfunction

  function automatic void traffic_pair();
    segment_t first;
    segment_t second;
    bit first_valid;
    bit second_valid;
    bit neutral;
    neutral = neutral_request || phase != PHASE_ON;
    first_valid = $urandom_range(0, 99) >= bubble_percent;
    second_valid = $urandom_range(0, 99) >= bubble_percent;
    case (traffic_kind)
      TRAFFIC_ONE_FLOW: begin
        first = traffic_flow.data($urandom_range(0, 1), 16'($urandom_range(0, payload_max)));
        second = traffic_flow.data($urandom_range(0, 1), 16'($urandom_range(0, payload_max)));
        first_valid = 1;
        second_valid = 1;
      end
      TRAFFIC_SWITCH: begin
        first = switch_segment(neutral);
        second = switch_segment(neutral);
      end
      default: begin
        first = neutral ? neutral_segment() : mix_segment();
        second = neutral ? neutral_segment() : mix_segment();
      end
    endcase
    push_pair(first, first_valid, second, second_valid);
  endfunction

  initial begin
    traffic_enable = 0;
    forever begin
      @(posedge clk_core);
      while (traffic_enable && traffic_kind != TRAFFIC_NONE && pair_queue.size() < 3)
        traffic_pair();
    end
  end

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_queue_empty(int limit);
    int waited;
    waited = 0;
    while ((pair_queue.size() != 0 || desc0_valid || desc1_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      board.error($sformatf("descriptors not accepted within %0d cycles (%0d pairs waiting)", limit, pair_queue.size()));
  endtask

  // quiet point
  task automatic drain(int limit = 40000);
    int waited;
    traffic_enable = 0;
    waited = 0;
    while ((pair_queue.size() != 0 || desc0_valid || desc1_valid || board.outstanding != 0 ||
            board.pending_evictions() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      board.error($sformatf("drain: %0d pairs waiting, %0d verdicts and %0d records owed after %0d cycles",
                            pair_queue.size(), board.outstanding, board.pending_evictions(), limit));
    wait_cycles(4);
  endtask

  task automatic wait_neutral();
    int waited;
    bit clean;
    neutral_request = 1;
    waited = 0;
    do begin
      clean = presented_neutral;
      foreach (pair_queue[index])
        if (!pair_queue[index].neutral)
          clean = 0;
      if (!clean) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!clean && waited < 40000);
    if (!clean)
      board.error("bench: traffic never became neutral");
  endtask

  // registers

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    int status;
    ahb.write(address, value, status);
    if (status != 0)
      board.error($sformatf("AHB write of %03h ended with status %0d", address, status));
    if (address == REG_ALARM_THRESHOLD && status == 0)
      shadow_threshold = value;
    if (address == REG_CTRL && status == 0)
      shadow_enable = value & 32'h1;
  endtask

  // a core-side register may answer ERROR for a few hclk cycles after rst_core_n rises, while the
  // core's reset is still seen across the clocks, so such a read is retried.
  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    int status;
    bit core_side;
    core_side = address == REG_STATUS || (address >= REG_DESC_COUNT && address <= REG_EVICT_COUNT);
    for (int attempt = 0; attempt < 10; attempt++) begin
      ahb.read(address, value, status);
      if (!(status == 1 && core_side && cycle - core_release_cycle < 48))
        break;
      wait_hclk(4);
    end
    if (status != 0)
      board.error($sformatf("AHB read of %03h ended with status %0d", address, status));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected)
      board.error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic read_status(output bit [31:0] value);
    read_register(REG_STATUS, value);
  endtask

  task automatic wait_state(bit [2:0] state, int limit_cycles, string what);
    bit [31:0] value;
    longint start;
    start = cycle;
    forever begin
      read_status(value);
      if (value[2:0] == state)
        return;
      if (cycle - start > limit_cycles) begin
        board.error($sformatf("%s: sequencer state %0d, expected %0d after %0d cycles", what, value[2:0], state,
                              limit_cycles));
        return;
      end
      wait_hclk(8);
    end
  endtask

  task automatic configure(bit [63:0] key, bit [23:0] interval, bit [7:0] age_limit, bit [31:0] threshold,
                           bit irq_enable);
    write_register(REG_HASH_KEY_LO, key[31:0]);
    write_register(REG_HASH_KEY_HI, key[63:32]);
    write_register(REG_SWEEP_INTERVAL, 32'(interval));
    write_register(REG_AGE_LIMIT, 32'(age_limit));
    write_register(REG_ALARM_THRESHOLD, threshold);
    write_register(REG_IRQ_ENABLE, 32'(irq_enable));
    model.key = key;
    model.threshold = threshold;
  endtask

  function automatic int new_group(int kind);
    group_count++;
    board.open_group(group_count, kind);
    groups.push_back(group_count);
    current_group = group_count;
    return group_count;
  endfunction

  task automatic power_up();
    int group;
    wait_neutral();
    model.clear();
    pool.delete();
    phase = PHASE_UP;
    group = new_group(GROUP_UP);
    write_register(REG_CTRL, 32'h1);
    wait_power_up("power-up");
  endtask

  // sequencer order and timing
  task automatic wait_power_up(string what);
    bit [31:0] value;
    bit [2:0] last;
    longint start;
    start = cycle;
    last = SEQ_OFF;
    forever begin
      read_status(value);
      if (value[2:0] < last || value[2:0] > SEQ_ON)
        board.error($sformatf("%s: sequencer went from state %0d to %0d", what, last, value[2:0]));
      last = value[2:0];
      if (value[2:0] == SEQ_ON)
        break;
      if (cycle - start > 8000) begin
        board.error($sformatf("%s: sequencer in state %0d after 8000 cycles", what, value[2:0]));
        break;
      end
      wait_hclk(6);
    end
    if (good_rise_cycle < 0 || cycle - good_rise_cycle < 64 + 16 + 320)
      board.error($sformatf("%s: ON %0d cycles after power-good rose, expected at least 400", what,
                            cycle - good_rise_cycle));
    if (!pwr_trk_en)
      board.error($sformatf("%s: pwr_trk_en low while on", what));
    phase = PHASE_ON;
    current_group = 0;
    neutral_request = 0;
  endtask

  task automatic power_down();
    int group;
    phase = PHASE_DOWN;
    group = new_group(GROUP_DOWN);
    board.undispatched(group);
    write_register(REG_CTRL, 32'h0);
    wait_state(SEQ_OFF, 40000, "power-down");
    phase = PHASE_OFF;
    current_group = 0;
    wait_cycles(8);
    if (pwr_trk_en && !test_mode)
      board.error("pwr_trk_en high after power-down");
  endtask

  // count registers
  task automatic check_count_registers(string what);
    drain();
    wait_cycles(8);
    expect_register(REG_DESC_COUNT, 32'(board.accepted_since_reset), {what, " DESC_COUNT"});
    expect_register(REG_BYPASS_COUNT, 32'(board.bypass_since_reset), {what, " BYPASS_COUNT"});
    expect_register(REG_LOST_COUNT, 32'(board.lost_since_reset), {what, " LOST_COUNT"});
    expect_register(REG_EVICT_COUNT, 32'(board.evict_since_reset), {what, " EVICT_COUNT"});
  endtask

  // alarm registers
  task automatic check_alarm_registers(string what, bit irq_enabled);
    bit [31:0] pending;
    bit [31:0] low;
    bit [31:0] high;
    drain();
    wait_hclk(20);
    read_register(REG_ALARM_PENDING, pending);
    read_register(REG_ALARM_BUCKET_LO, low);
    read_register(REG_ALARM_BUCKET_HI, high);
    if (pending[7:0] != alarm_expected || pending[31:8] != 0)
      board.error($sformatf("%s: ALARM_PENDING %08h, expected %02h", what, pending, alarm_expected));
    for (int partition = 0; partition < 8; partition++) begin
      if (alarm_expected[partition]) begin
        if ((partition < 4 ? low[8*partition +: 8] : high[8*(partition-4) +: 8]) != alarm_expected_bucket[partition])
          board.error($sformatf("%s: ALARM_BUCKET of partition %0d is %02h, expected %02h", what, partition,
                                partition < 4 ? low[8*partition +: 8] : high[8*(partition-4) +: 8],
                                alarm_expected_bucket[partition]));
      end
    end
    if (irq_alarm !== (irq_enabled && pending[7:0] != 0))
      board.error($sformatf("%s: irq_alarm %0b with ALARM_PENDING %02h and IRQ_ENABLE %0b", what, irq_alarm,
                            pending[7:0], irq_enabled));
  endtask

  task automatic clear_alarms(bit [7:0] bits);
    write_register(REG_ALARM_PENDING, 32'(bits));
    alarm_expected = alarm_expected & ~bits;
    for (int partition = 0; partition < 8; partition++)
      if (bits[partition])
        alarm_event_count[partition] = 0;
  endtask

  task automatic finish_run();
    drain();
    foreach (groups[index])
      board.check_group(groups[index]);
    board.final_check();
    if (ahb.hang_count != 0)
      board.error($sformatf("%0d AHB transfers got no response", ahb.hang_count));
    if (ahb.protocol_errors != 0)
      board.error($sformatf("%0d AHB ERROR responses without the first wait cycle", ahb.protocol_errors));
    $display("run %s: %0d descriptors, %0d verdicts, %0d eviction records, %0d cycles, %0d errors", test_name,
             board.accepted_total, board.verdict_total, board.evict_total, cycle, board.error_count);
    $display("verdicts:%s", board.histogram());
    if (board.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", board.error_count);
    $finish;
  endtask

  // resets

  task automatic apply_resets(int core_cycles, int h_cycles);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 0;
        repeat (core_cycles) @(negedge clk_core);
        rst_core_n = 1;
        core_release_cycle = cycle;
        board.core_reset_done();
        phase = PHASE_OFF;
      end
      begin
        @(negedge hclk);
        hresetn = 0;
        repeat (h_cycles) @(negedge hclk);
        hresetn = 1;
      end
    join
    wait_hclk(3);
  endtask

  task automatic startup();
    rst_core_n = 0;
    hresetn = 0;
    board.core_reset();
    phase = PHASE_OFF;
    wait_cycles(24);
    apply_resets(20, 10);
    wait_cycles(4);
  endtask

  // core reset alone
  task automatic pulse_core_reset(int length);
    wait_neutral();
    @(negedge clk_core);
    rst_core_n = 0;
    board.core_reset();
    phase = PHASE_RESET;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1;
    core_release_cycle = cycle;
    board.core_reset_done();
    model.clear();
    pool.delete();
    if (shadow_enable[0]) begin
      phase = PHASE_UP;
      void'(new_group(GROUP_UP));
    end
    else
      phase = PHASE_OFF;
  endtask

  task automatic pulse_hclk_reset(int length);
    @(negedge hclk);
    hresetn = 0;
    repeat (length) @(negedge hclk);
    hresetn = 1;
    shadow_enable = 0;
    shadow_threshold = 0;
    alarm_expected = 0;
  endtask

  task automatic wait_refreshed(string what);
    bit [31:0] value;
    longint start;
    start = cycle;
    forever begin
      read_status(value);
      if (value[5])
        return;
      if (cycle - start > 4000) begin
        board.error($sformatf("%s: configuration never refreshed", what));
        return;
      end
      wait_hclk(8);
    end
  endtask

  // runs

  // peak workload
  task automatic test_workload();
    configure({$urandom(), $urandom()}, 24'd4, 8'd0, 32'h0001_0000, 1);
    verdict_ready_mode = READY_HIGH;
    evict_ready_mode = READY_HIGH;
    payload_max = 6;
    bubble_percent = 0;
    syn_guard = 1;
    traffic_kind = TRAFFIC_MIX;
    traffic_enable = 1;
    power_up();
    model.ages_exact = 0;
    wait_cycles(300);
    window_cycles = 0;
    window_accepted = 0;
    window_open = 1;
    wait_cycles(5000);
    window_open = 0;
    traffic_enable = 0;
    drain();
    check_count_registers("workload");
    $display("FIGURE descriptors_per_kcycle %0d", (window_accepted * 1000) / window_cycles);
  endtask

  // uncontended latency
  task automatic test_latency();
    tcp_flow flows [$];
    tcp_flow flow;
    segment_t segment;
    int choice;
    int waited;
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd4, 0);
    verdict_ready_mode = READY_HIGH;
    evict_ready_mode = READY_HIGH;
    payload_max = 1460;
    power_up();
    for (int index = 0; index < 16; index++) begin
      flow = new_flow();
      flows.push_back(flow);
    end
    for (int step = 0; step < 400; step++) begin
      choice = $urandom_range(0, 99);
      flow = flows[$urandom_range(0, flows.size() - 1)];
      if (choice < 60) begin
        if (flow.stage == STAGE_CLOSED)
          flow.restart();
        segment = flow.step(payload_max);
      end
      else if (choice < 70)
        segment = flow.window_edge($urandom_range(0, 1), $urandom_range(0, 12));
      else if (choice < 80)
        segment = random_segment(ACK, $urandom_range(0, 1));
      else if (choice < 90)
        segment = random_segment(bad_flags(), 0);
      else
        segment = random_segment(SYN, 0);
      push_single(segment);
      waited = 0;
      while ((pair_queue.size() != 0 || desc0_valid || desc1_valid || board.outstanding != 0) && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 200)
        board.error("latency: verdict not seen within 200 cycles");
      wait_cycles($urandom_range(0, 3));
    end
    drain();
    check_count_registers("latency");
    if (board.latency_max > 14)
      board.error($sformatf("latency %0d cycles exceeds the limit of 14", board.latency_max));
    $display("FIGURE latency_max_cycles %0d", board.latency_max);
  endtask

  // one connection
  task automatic test_partition();
    segment_t first;
    segment_t second;
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd0, 0);
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 80;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 50;
    payload_max = 1460;
    power_up();
    traffic_flow = new_flow();
    push_single(traffic_flow.step(0));
    push_single(traffic_flow.step(0));
    first = traffic_flow.step(0);
    second = traffic_flow.data(1, 100);
    push_pair(first, 1, second, 1);
    drain();
    if (traffic_flow.stage != STAGE_OPEN)
      board.error("bench: connection not open");
    traffic_kind = TRAFFIC_ONE_FLOW;
    traffic_enable = 1;
    wait_cycles(200);
    window_cycles = 0;
    window_accepted = 0;
    window_open = 1;
    wait_cycles(4400);
    window_open = 0;
    traffic_enable = 0;
    drain();
    check_count_registers("partition");
    $display("FIGURE partition_segments_per_kcycle %0d", (window_accepted * 1000) / window_cycles);
  endtask

  // one step of a protocol case: I (0) or R (1) sends flags with its own initial sequence plus seq_step
  // and the other's plus ack_step (an ack_step below 0 sends 0)
  typedef struct {
    string    label;
    int       action;
    int       from;
    bit [7:0] flags;
    int       seq_step;
    int       ack_step;
    int       length;
    bit [3:0] code;
  } protocol_step_t;

  localparam int ACTION_SEGMENT = 0;
  localparam int ACTION_PAIR = 1;
  localparam int ACTION_CONNECTION = 2;
  localparam int ACTION_CHECK = 3;

  function automatic protocol_step_t protocol_step(string label, int action, int from = 0, bit [7:0] flags = 0,
                                                   int seq_step = 0, int ack_step = -1, int length = 0,
                                                   bit [3:0] code = 0);
    protocol_step_t step;
    step.label = label;
    step.action = action;
    step.from = from;
    step.flags = flags;
    step.seq_step = seq_step;
    step.ack_step = ack_step;
    step.length = length;
    step.code = code;
    return step;
  endfunction

  // counterexamples M1 to M6 and M9 of the protocol models, in the sequences of the models document
  function automatic void protocol_cases(ref protocol_step_t steps [$]);
    // M1 syn retransmission in SYN_RECEIVED, then the handshake ends
    steps.push_back(protocol_step("M1", ACTION_CONNECTION));
    steps.push_back(protocol_step("M1", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M1", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M1", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M1", ACTION_SEGMENT, 0, ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M1", ACTION_SEGMENT, 1, FIN | ACK, 1, 1, 0, V_ACCEPT));

    // M2 syn-ack retransmission after the handshake, and after the initiator's fin
    steps.push_back(protocol_step("M2", ACTION_CONNECTION));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 0, ACK, 1, 1, 1, V_ACCEPT));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 0, FIN | ACK, 2, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 1, FIN | ACK, 1, 3, 0, V_ACCEPT));
    steps.push_back(protocol_step("M2", ACTION_SEGMENT, 0, ACK, 3, 2, 0, V_DELETE));

    // M3 fin of the initiator in SYN_RECEIVED
    steps.push_back(protocol_step("M3", ACTION_CONNECTION));
    steps.push_back(protocol_step("M3", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M3", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M3", ACTION_SEGMENT, 0, FIN | ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M3", ACTION_SEGMENT, 1, ACK, 1, 2, 0, V_ACCEPT));
    steps.push_back(protocol_step("M3", ACTION_SEGMENT, 1, FIN | ACK, 1, 2, 0, V_ACCEPT));
    steps.push_back(protocol_step("M3", ACTION_SEGMENT, 0, ACK, 2, 2, 0, V_DELETE));

    // M4 close with the initiator's fin acknowledged last
    steps.push_back(protocol_step("M4", ACTION_CONNECTION));
    steps.push_back(protocol_step("M4", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M4", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M4", ACTION_SEGMENT, 0, ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M4", ACTION_SEGMENT, 0, FIN | ACK, 2, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M4", ACTION_SEGMENT, 1, FIN | ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M4", ACTION_SEGMENT, 0, ACK, 1, 2, 1, V_ACCEPT));
    steps.push_back(protocol_step("M4", ACTION_SEGMENT, 1, ACK, 2, 3, 0, V_DELETE));

    // M5 simultaneous open
    steps.push_back(protocol_step("M5", ACTION_CONNECTION));
    steps.push_back(protocol_step("M5", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M5", ACTION_SEGMENT, 1, SYN, 0, -1, 0, V_BAD_STATE));
    steps.push_back(protocol_step("M5", ACTION_SEGMENT, 0, RST, 1, -1, 0, V_DELETE));

    // M6 segments after the peers' own reset, and after their close
    steps.push_back(protocol_step("M6", ACTION_CONNECTION));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, RST, 1, -1, 0, V_DELETE));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 1, ACK, 1, 1, 1, V_MISS_INSIDE));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, ACK, 1, 1, 0, V_MISS));
    steps.push_back(protocol_step("M6", ACTION_CONNECTION));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, FIN | ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 1, FIN | ACK, 1, 2, 0, V_ACCEPT));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 0, ACK, 2, 2, 0, V_DELETE));
    steps.push_back(protocol_step("M6", ACTION_SEGMENT, 1, FIN | ACK, 1, 2, 0, V_MISS_INSIDE));

    // M9 a rejected segment read right after the insert, then the syn-ack, then a read from the way
    steps.push_back(protocol_step("M9", ACTION_CONNECTION));
    steps.push_back(protocol_step("M9", ACTION_PAIR, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("M9", ACTION_SEGMENT, 0, ACK, 1, -1, 0, V_BAD_STATE));
    steps.push_back(protocol_step("M9", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M9", ACTION_CHECK));
    steps.push_back(protocol_step("M9", ACTION_SEGMENT, 0, ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("M9", ACTION_SEGMENT, 0, RST, 1, -1, 0, V_DELETE));
    steps.push_back(protocol_step("M9", ACTION_CHECK));

    // a syn and a syn-ack in a closing state
    steps.push_back(protocol_step("closing", ACTION_CONNECTION));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_INSERT));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 0, ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 0, FIN | ACK, 1, 1, 0, V_ACCEPT));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 1, FIN | ACK, 1, 2, 0, V_ACCEPT));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 1, SYN | ACK, 0, 1, 0, V_BAD_STATE));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 0, SYN, 0, -1, 0, V_BAD_STATE));
    steps.push_back(protocol_step("closing", ACTION_SEGMENT, 0, ACK, 2, 2, 0, V_DELETE));
  endfunction

  function automatic segment_t protocol_segment(tcp_flow flow, bit [31:0] initial_seq [2], protocol_step_t step);
    bit [31:0] ack;
    ack = step.ack_step < 0 ? 32'd0 : initial_seq[1 - step.from] + 32'(step.ack_step);
    return flow.make(step.from, step.flags, initial_seq[step.from] + 32'(step.seq_step), ack, 16'(step.length));
  endfunction

  // cases in every partition
  task automatic phase_protocol_cases();
    protocol_step_t steps [$];
    protocol_step_t step;
    tcp_flow flow;
    bit [31:0] initial_seq [2];
    protocol_cases(steps);
    for (int index = 0; index < 8 * steps.size(); index++) begin
      step = steps[index % steps.size()];
      case (step.action)
        ACTION_CONNECTION: begin
          flow = flow_to(index / steps.size(), -1, 0, 0);
          initial_seq[0] = flow.next_seq[0];
          initial_seq[1] = flow.next_seq[1];
        end
        ACTION_PAIR: begin
          index++;
          directed_pair(step.label, protocol_segment(flow, initial_seq, step), step.code,
                        protocol_segment(flow, initial_seq, steps[index % steps.size()]), steps[index % steps.size()].code);
        end
        ACTION_CHECK: check_directed();
        default: directed(step.label, protocol_segment(flow, initial_seq, step), step.code);
      endcase
    end
    check_directed();
  endtask

  // races on one set
  task automatic test_races();
    tcp_flow flows [$];
    tcp_flow flow;
    tcp_flow other;
    segment_t first;
    segment_t second;
    int partition;
    int set;
    bit [31:0] server;
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd3, 1);
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 70;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 50;
    payload_max = 1460;
    power_up();
    run_phase("protocol cases");
    partition = $urandom_range(0, 7);
    set = $urandom_range(0, 255);
    server = {8'd10, 24'($urandom())};
    for (int index = 0; index < 16; index++) begin
      flow = flow_to(partition, set, server, 1);
      flows.push_back(flow);
    end

    // ten SYNs into eight ways
    for (int index = 0; index < 10; index += 2)
      push_pair(flows[index].step(0), 1, flows[index + 1].step(0), 1);

    // handshakes in one pair
    for (int index = 1; index < 10; index++) begin
      if (index == 8)
        continue;
      first = flows[index].step(0);
      second = flows[index].step(0);
      push_pair(first, 1, second, 1);
    end

    // delete in flight
    push_pair(flows[1].rst(0), 1, flows[2].data(0, 10), 1);
    push_pair(flows[3].data(1, 20), 1, flows[1].data(0, 5), 1);

    // insert racing a delete
    push_pair(flows[4].rst(1), 1, flows[10].step(0), 1);
    push_pair(flows[11].step(0), 1, flows[5].rst(0), 1);

    // final FIN raced by a SYN
    first = flows[6].fin(0);
    second = flows[6].fin(1);
    push_pair(first, 1, second, 1);
    push_pair(flows[6].data(0, 0), 1, flows[12].step(0), 1);

    // live victim and its ACK
    push_pair(flows[13].step(0), 1, flows[7].data(0, 0), 1);

    // SYN twice, insert then RST
    first = flows[14].step(0);
    second = first;
    push_pair(first, 1, second, 1);
    first = flows[15].step(0);
    second = flows[15].rst(0);
    push_pair(first, 1, second, 1);
    drain();

    // random interleavings on the set
    foreach (flows[index])
      flows[index].stage = STAGE_CLOSED;
    for (int step = 0; step < 1600; step++) begin
      segment_t lanes [2];
      bit valid [2];
      for (int lane = 0; lane < 2; lane++) begin
        int choice;
        flow = flows[$urandom_range(0, flows.size() - 1)];
        choice = $urandom_range(0, 99);
        valid[lane] = $urandom_range(0, 9) != 0;
        if (flow.stage == STAGE_CLOSED || choice < 6) begin
          flow.restart();
          lanes[lane] = flow.step(0);
        end
        else if (choice < 66)
          lanes[lane] = flow.step(payload_max);
        else if (choice < 74) begin
          lanes[lane] = flow.rst($urandom_range(0, 1));
          flow.stage = STAGE_CLOSED;
        end
        else if (choice < 78)
          lanes[lane] = flow.retransmission($urandom_range(0, 1));
        else if (choice < 86)
          lanes[lane] = flow.window_edge($urandom_range(0, 1), $urandom_range(0, 12));
        else if (choice < 88)
          lanes[lane] = flow.out_of_window($urandom_range(0, 1));
        else if (choice < 93)
          lanes[lane] = flow.bad_ack($urandom_range(0, 1));
        else
          lanes[lane] = flow.make($urandom_range(0, 1), bad_flags(), flow.next_seq[0], 0, 0);
      end
      push_pair(lanes[0], valid[0], lanes[1], valid[1]);
      if (pair_queue.size() > 8)
        wait_queue_empty(4000);
    end
    drain();
    check_count_registers("races");
    check_alarm_registers("races", 1);
  endtask

  // invalid-segment flood
  task automatic flood_burst(bit [31:0] destination, int count);
    segment_t segment;
    bit [7:0] choices [4];
    choices = '{ACK, RST, SYN | ACK, FIN | ACK};
    for (int index = 0; index < count; index += 2) begin
      segment_t lanes [2];
      for (int lane = 0; lane < 2; lane++) begin
        if ($urandom_range(0, 9) < 8) begin
          segment = random_segment($urandom_range(0, 5) == 0 ? bad_flags() : choices[$urandom_range(0, 3)], 0);
          segment.dst_addr = destination;
          segment.dst_port = 16'd80;
        end
        else begin
          segment = random_segment(ACK, $urandom_range(0, 1));
        end
        lanes[lane] = segment;
      end
      push_pair(lanes[0], 1, lanes[1], $urandom_range(0, 7) != 0);
      if (pair_queue.size() > 8)
        wait_queue_empty(4000);
    end
  endtask

  // counting windows of every bucket
  task automatic phase_bucket_windows();
    segment_t first;
    segment_t second;
    clear_alarms(alarm_expected);
    write_register(REG_ALARM_THRESHOLD, 32'd2);
    model.threshold = 2;
    wait_cycles(60);
    for (int window = 0; window < 2; window++) begin
      for (int index = 0; index < 2048; index++) begin
        first = counted_segment(index % 8, 8'(index / 8));
        second = first;
        second.seq = first.seq + 32'd1;
        push_pair(first, 1, second, 1);
        if (pair_queue.size() > 8)
          wait_queue_empty(4000);
      end
      drain();
      check_alarm_registers(window == 0 ? "every bucket, first window" : "every bucket, after a pass", 0);
      clear_alarms(alarm_expected);
      if (window == 0) begin
        write_register(REG_SWEEP_INTERVAL, 32'd4);
        wait_cycles(PASS_PER_INTERVAL * 4 + 1500);
        write_register(REG_SWEEP_INTERVAL, 32'd0);
        wait_cycles(200);
        model.zero_counters();
      end
    end
  endtask

  // thresholds with one high bit
  task automatic phase_threshold_bits();
    bit [31:0] threshold;
    for (int bit_index = 2; bit_index < 32; bit_index++) begin
      threshold = (32'd1 << bit_index) + 32'd1;
      write_register(REG_ALARM_THRESHOLD, threshold);
      model.threshold = threshold;
      wait_cycles(60);
      for (int partition = 0; partition < 8; partition++)
        push_single(counted_segment(partition, 8'($urandom())));
      drain();
    end
    check_alarm_registers("thresholds with one high bit", 0);
  endtask

  // the sweep marks each bucket once in a pass, in the order of the sets. One counted event per bucket
  // and partition every 2,000 cycles while the sweep runs, five times in less than a pass, shows where
  // each count started again from 0, which the threshold of 2 makes visible as a missing alarm flag.
  task automatic phase_mark_order();
    localparam int SNAPSHOTS = 5;
    localparam int SPACING = 2000;
    bit [15:0] tags [SNAPSHOTS][2048];
    int restart_of [2048];
    longint start;
    write_register(REG_ALARM_THRESHOLD, 32'd2);
    model.threshold = 2;
    model.counters_exact = 0;
    write_register(REG_SWEEP_INTERVAL, 32'd4);
    start = cycle;
    for (int index = 0; index < SNAPSHOTS * 1024; index++) begin
      int snapshot;
      int first;
      snapshot = index / 1024;
      first = (index % 1024) * 2;
      while (cycle < start + snapshot * SPACING)
        @(posedge clk_core);
      push_pair(counted_segment(first % 8, 8'(first / 8)), 1, counted_segment((first + 1) % 8, 8'(first / 8)), 1);
      tags[snapshot][first] = last_tag[0];
      tags[snapshot][first + 1] = last_tag[1];
      if (pair_queue.size() > 8)
        wait_queue_empty(4000);
    end
    drain();
    write_register(REG_SWEEP_INTERVAL, 32'd0);
    wait_cycles(100);

    // one restart per bucket, in bucket order
    for (int index = 0; index < 2048; index++) begin
      restart_of[index] = 0;
      for (int snapshot = 1; snapshot < SNAPSHOTS; snapshot++) begin
        if (!board.observed[tags[snapshot][index]].alarm) begin
          if (restart_of[index] != 0)
            board.error($sformatf("mark order: bucket %0d of partition %0d counted from 0 twice in a pass", index / 8,
                                  index % 8));
          restart_of[index] = snapshot;
        end
      end
    end
    for (int partition = 0; partition < 8; partition++) begin
      int descents;
      int restarted;
      int last;
      descents = 0;
      restarted = 0;
      last = 0;
      for (int step = 0; step < 512; step++) begin
        int here;
        here = restart_of[(step % 256) * 8 + partition];
        if (here == 0)
          continue;
        if (step < 256)
          restarted++;
        if (last != 0 && here < last)
          descents++;
        last = here;
      end
      if (restarted < 200)
        board.error($sformatf("mark order: only %0d buckets of partition %0d counted from 0 in a pass", restarted,
                              partition));
      if (descents > 2)
        board.error($sformatf("mark order: buckets of partition %0d counted from 0 out of the sweep's order",
                              partition));
    end
  endtask

  task automatic test_flood();
    tcp_flow flows [$];
    tcp_flow flow;
    int partition;
    int set;
    bit [31:0] destination;
    bit [31:0] syn_target;
    bit [7:0] expected;
    bit [31:0] value;
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd40, 1);
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 75;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 60;
    payload_max = 0;
    power_up();
    destination = {8'd10, 24'($urandom())};
    do
      syn_target = {8'd10, 24'($urandom())};
    while (bucket_of(syn_target) == bucket_of(destination));

    // SYN flood on one set
    partition = $urandom_range(0, 7);
    set = $urandom_range(0, 255);
    for (int index = 0; index < 52; index++) begin
      flow = flow_to(partition, set, syn_target, 1);
      flows.push_back(flow);
    end
    for (int index = 0; index < 52; index += 2)
      push_pair(flows[index].step(0), 1, flows[index + 1].step(0), 1);
    drain();
    if (alarm_expected != (8'h1 << partition))
      board.error($sformatf("bench: SYN flood gave alarms %02h", alarm_expected));
    check_alarm_registers("SYN flood", 1);
    clear_alarms(8'h1 << partition);
    check_alarm_registers("SYN flood cleared", 1);

    // flood from many sources
    flood_burst(destination, 1400);
    drain();
    check_alarm_registers("flood", 1);
    expected = alarm_expected;
    if (expected != 8'hFF)
      $display("note: flood reached the threshold in partitions %02h only", expected);
    clear_alarms(8'h00);
    check_alarm_registers("write of 0 to ALARM_PENDING", 1);
    clear_alarms(expected & 8'h0F);
    check_alarm_registers("partial clear", 1);
    clear_alarms(8'hF0);
    check_alarm_registers("full clear", 1);

    // no second alarm
    flood_burst(destination, 400);
    drain();
    check_alarm_registers("flood above threshold", 1);

    // second window
    write_register(REG_SWEEP_INTERVAL, 32'd4);
    wait_cycles(PASS_PER_INTERVAL * 4 + 1500);
    write_register(REG_SWEEP_INTERVAL, 32'd0);
    wait_cycles(200);
    model.zero_counters();
    model.ages_exact = 0;
    flood_burst(destination, 1400);
    drain();
    check_alarm_registers("second window", 1);
    write_register(REG_IRQ_ENABLE, 32'd0);
    wait_hclk(4);
    check_alarm_registers("irq disabled", 0);
    run_phase("bucket windows");
    run_phase("threshold bits");
    run_phase("mark order");
    check_count_registers("flood");
  endtask

  // M7: an ACK of a connection alone in way 0 of its set, sent at one of 16 successive cycles around the
  // sweep's visit of that entry at an age limit of 1, may get ACCEPT or MISS, but a second ACK 64 cycles
  // after the visit must get MISS. The visit is placed by the pending-zero mark of the next set's bucket,
  // which a counted probe every two cycles finds as the first count that starts again from 0.
  task automatic phase_sweep_visits();
    localparam int TRIALS = 16;
    localparam int CALIBRATION_SET = 40;
    localparam int MARK_DELAY = 30;
    localparam int PROBE_SPAN = 16;
    bit [31:0] server;
    tcp_flow connection [TRIALS];
    int trial_set [$];
    bit [15:0] probe_tags [$];
    longint base;
    int accepted_first;
    int missed_first;
    string offsets;
    int partition;
    longint on_cycle;

    // first visit of set 0 way 0 after the power-up, about 63 cycles before ON, found in the first pass
    partition = $urandom_range(0, 7);
    on_cycle = cycle;
    server = 32'h0A00_000A;
    for (int trial = 0; trial < TRIALS; trial++)
      trial_set.push_back(8 + 16 * trial);
    probe_mark(partition, CALIBRATION_SET, on_cycle - 63 + 32 * CALIBRATION_SET + MARK_DELAY, 200, trial_set, probe_tags);
    drain();
    base = mark_of(probe_tags);
    if (base < 0) begin
      board.error("M7: the sweep's mark was not found in the first pass");
      return;
    end
    base = base - MARK_DELAY - 32 * CALIBRATION_SET + PASS_PER_INTERVAL * 4;

    accepted_first = 0;
    missed_first = 0;
    offsets = "";
    for (int trial = 0; trial < TRIALS; trial++) begin
      int set;
      int offset;
      longint visit;
      longint mark;
      bit [15:0] first_tag;
      segment_t ack;
      set = trial_set[trial];
      visit = base + 32 * set;
      offset = trial - 8;

      // connection alone in way 0
      connection[trial] = flow_to(partition, set, server, 1);
      for (int step = 0; step < 3; step++)
        push_single(connection[trial].step(0));
      if (cycle > visit - 200)
        board.error($sformatf("M7: trial %0d set up too late", trial));
      while (cycle < visit + offset - 2)
        @(posedge clk_core);

      ack = connection[trial].data(0, 0);
      push_single(ack);
      first_tag = last_tag[0];
      alternate_code[first_tag] = V_MISS;
      probe_mark(partition, set, visit + MARK_DELAY, PROBE_SPAN, trial_set, probe_tags);
      while (cycle < visit + 64 - 2)
        @(posedge clk_core);
      model.expire(ack);
      push_single(connection[trial].data(0, 0));
      drain();
      mark = mark_of(probe_tags);

      if (board.observed[first_tag].code == V_ACCEPT)
        accepted_first++;
      else
        missed_first++;
      if (mark < 0)
        board.error($sformatf("M7: the sweep's mark after set %0d was not found", set));
      else begin
        offsets = {offsets, $sformatf(" %0d", board.expectation[first_tag].accept_cycle - (mark - MARK_DELAY))};
        base = mark - MARK_DELAY - 32 * set;
      end
    end
    $display("M7: first ACK sent from -8 to 7 cycles around the expected visit, found at%s cycles from the visit as it took place, %0d accepted and %0d missed",
             offsets, accepted_first, missed_first);
    if (accepted_first == 0 || missed_first == 0)
      board.error("M7: the first ACKs did not straddle the sweep's visit");
  endtask

  // counted probes of the bucket after the set, one every two cycles around the expected mark. A primer
  // makes the count before the mark at least 2, which is the threshold, so the first probe that counts
  // from 0 is the first one without the alarm flag after one with it.
  task automatic probe_mark(input int partition, input int set, input longint expected, input int span,
                            input int avoid [$], output bit [15:0] probe_tags [$]);
    probe_tags.delete();
    push_single(probe_segment(partition, 8'(set + 1), set - 1, set + 2, avoid));
    while (cycle < expected - span - 2)
      @(posedge clk_core);
    for (int index = 0; index <= span; index++) begin
      push_single(probe_segment(partition, 8'(set + 1), set - 1, set + 2, avoid));
      probe_tags.push_back(last_tag[0]);
      wait_cycles(2);
    end
  endtask

  // acceptance cycle of that probe, or -1
  function automatic longint mark_of(bit [15:0] probe_tags [$]);
    bit seen_alarm;
    seen_alarm = 0;
    foreach (probe_tags[index]) begin
      observed_t seen;
      seen = board.observed[probe_tags[index]];
      if (!seen.resolved)
        continue;
      if (seen.alarm)
        seen_alarm = 1;
      else if (seen_alarm)
        return board.expectation[probe_tags[index]].accept_cycle;
    end
    return -1;
  endfunction

  // Misses write nothing, so they never hold the sweep off a way port, and an entry whose set is read in
  // every read cycle is skipped after 16 failed attempts. Each slot floods two partitions from the set where
  // the sweep stands, with misses at their full rate or with one connection, and then probes, at an age
  // limit of 1, an idle entry four sets ahead (deleted by now) and one eight sets ahead (not yet visited).
  // A miss's candidate way is the first invalid one, so the misses of a slot go to a set with that many
  // ways filled, and the slots cover every way of every partition.
  task automatic phase_sweep_floods();
    localparam int CALIBRATION_SET = 1;
    localparam int MARK_DELAY = 30;
    localparam int MISS_SLOTS = 32;
    localparam int MISS_SLOT_SETS = 7;
    localparam int FIRST_SET = 8;
    localparam int TARGET_SET = 240;
    localparam int HIT_SLOTS = 4;
    localparam int HIT_SLOT_SETS = 10;
    int target_partition [$];
    int target_set [$];
    int idle_partition [$];
    int idle_set [$];
    tcp_flow targets [$];
    tcp_flow idle [$];
    segment_t held_syn [$];
    bit [15:0] probe_tags [$];
    bit [15:0] calibration_tags [$];
    bit [3:0] probe_codes [$];
    string probe_labels [$];
    int avoid [$];
    longint mark;
    longint base;
    longint written;

    verdict_ready_mode = READY_HIGH;
    evict_ready_mode = READY_HIGH;
    write_register(REG_SWEEP_INTERVAL, 32'd0);
    write_register(REG_AGE_LIMIT, 32'd1);
    write_register(REG_ALARM_THRESHOLD, 32'd2);
    model.threshold = 2;
    power_down();
    power_up();
    model.ages_exact = 0;
    model.counters_exact = 0;

    // sets with 0 to 7 ways filled, and a missing connection for each
    for (int partition = 0; partition < 8; partition++)
      for (int way = 0; way < 8; way++) begin
        target_partition.push_back(partition);
        target_set.push_back(TARGET_SET + way);
      end
    gather_members(64, 8, target_partition, target_set, targets);
    for (int group = 0; group < 64; group++)
      for (int member = 0; member < group % 8; member++)
        push_single(targets[group * 8 + member].syn());

    // idle entries of the miss slots, four and eight sets ahead
    for (int slot = 0; slot < MISS_SLOTS; slot++)
      for (int side = 0; side < 4; side++) begin
        idle_partition.push_back(2 * (slot % 4) + side % 2);
        idle_set.push_back(FIRST_SET + MISS_SLOT_SETS * slot + (side < 2 ? 4 : 8));
      end
    gather_members(4 * MISS_SLOTS, 1, idle_partition, idle_set, idle);
    foreach (idle[index])
      push_single(idle[index].syn());
    drain();
    for (int group = 0; group < 64; group++)
      for (int member = 0; member < group % 8; member++)
        if (model.way_of(targets[group * 8 + member].data(0, 0)) != member)
          board.error($sformatf("bench: member %0d of set %0d in partition %0d is not in way %0d", member,
                                TARGET_SET + group % 8, group / 8, member));

    // the sweep leaves set 0 way 0, and the mark after set 1 places its visits
    write_register(REG_SWEEP_INTERVAL, 32'd4);
    written = cycle;
    for (int set = 0; set < 4; set++)
      avoid.push_back(set);
    probe_mark(0, CALIBRATION_SET, written + 20 + 32 * CALIBRATION_SET + MARK_DELAY, 40, avoid, calibration_tags);
    wait_cycles(40);
    mark = mark_of(calibration_tags);
    if (mark < 0) begin
      board.error("sweep floods: the sweep's mark after set 1 was not found");
      return;
    end
    base = mark - MARK_DELAY - 32 * CALIBRATION_SET;
    write_register(REG_ALARM_THRESHOLD, 32'd0);
    model.threshold = 0;

    // misses on one way index, two partitions at a time
    for (int slot = 0; slot < MISS_SLOTS; slot++) begin
      segment_t misses [2];
      segment_t probes [4];
      longint start;
      int way;
      way = slot / 4;
      start = base + 32 * (FIRST_SET + MISS_SLOT_SETS * slot);
      if (cycle > start - 16)
        board.error($sformatf("sweep floods: miss slot %0d set up too late", slot));
      while (cycle < start - 16)
        @(posedge clk_core);
      for (int side = 0; side < 2; side++)
        misses[side] = targets[((2 * (slot % 4) + side) * 8 + way) * 8 + 7].make(1, ACK, $urandom(), $urandom(), 0);
      flood_until(misses, start + 155);
      for (int side = 0; side < 4; side++) begin
        tcp_flow flow;
        flow = idle[4 * slot + side];
        if (side < 2)
          model.expire(flow.data(1, 0));
        probes[side] = flow.data(1, 0);
      end
      push_pair(probes[0], 1, probes[1], 1);
      for (int side = 0; side < 2; side++) begin
        probe_tags.push_back(last_tag[side]);
        probe_codes.push_back(V_MISS_INSIDE);
        probe_labels.push_back($sformatf("entry of set %0d in partition %0d not deleted under misses on way %0d",
                                         idle_set[4 * slot + side], idle_partition[4 * slot + side], way));
      end
      push_pair(probes[2], 1, probes[3], 1);
      for (int side = 0; side < 2; side++) begin
        probe_tags.push_back(last_tag[side]);
        probe_codes.push_back(V_BAD_STATE);
        probe_labels.push_back($sformatf("entry of set %0d in partition %0d deleted before the sweep reached it",
                                         idle_set[4 * slot + 2 + side], idle_partition[4 * slot + 2 + side]));
      end
      flood_until(misses, start + 208);
    end

    // one connection flooded in each partition, in the next pass
    idle_partition.delete();
    idle_set.delete();
    for (int slot = 0; slot < HIT_SLOTS; slot++)
      for (int side = 0; side < 4; side++) begin
        idle_partition.push_back(2 * slot + side % 2);
        idle_set.push_back(FIRST_SET + HIT_SLOT_SETS * slot + (side < 2 ? 1 : 4));
      end
    gather_members(4 * HIT_SLOTS, 1, idle_partition, idle_set, idle);
    foreach (idle[index])
      held_syn.push_back(idle[index].syn());
    foreach (held_syn[index])
      push_single(held_syn[index]);
    for (int slot = 0; slot < HIT_SLOTS; slot++) begin
      segment_t floods [2];
      segment_t probes [2];
      longint start;
      start = base + PASS_PER_INTERVAL * 4 + 32 * (FIRST_SET + HIT_SLOT_SETS * slot + 1);
      if (cycle > start - 40)
        board.error($sformatf("sweep floods: connection slot %0d set up too late", slot));
      while (cycle < start - 40)
        @(posedge clk_core);
      floods[0] = held_syn[4 * slot];
      floods[1] = held_syn[4 * slot + 1];
      flood_until(floods, start + 200);
      for (int side = 0; side < 2; side++) begin
        model.expire(held_syn[4 * slot + 2 + side]);
        probes[side] = idle[4 * slot + 2 + side].data(1, 0);
      end
      push_pair(probes[0], 1, probes[1], 1);
      for (int side = 0; side < 2; side++) begin
        probe_tags.push_back(last_tag[side]);
        probe_codes.push_back(V_MISS_INSIDE);
        probe_labels.push_back($sformatf("entry of set %0d in partition %0d not deleted behind a flooded connection",
                                         idle_set[4 * slot + 2 + side], idle_partition[4 * slot + 2 + side]));
      end
      flood_until(floods, start + 250);
    end
    drain();

    foreach (probe_tags[index]) begin
      observed_t seen;
      seen = board.observed[probe_tags[index]];
      if (!seen.resolved || seen.code != probe_codes[index])
        board.error($sformatf("sweep floods: %s (tag %04h got %s, expected %s)", probe_labels[index],
                              probe_tags[index], seen.resolved ? code_name(seen.code) : "no verdict",
                              code_name(probe_codes[index])));
    end
    write_register(REG_SWEEP_INTERVAL, 32'd0);
    verdict_ready_mode = READY_RANDOM;
  endtask

  // one pair a cycle while the input takes it
  task automatic flood_until(segment_t segments [2], longint end_cycle);
    while (cycle < end_cycle) begin
      if (pair_queue.size() < 4)
        push_pair(segments[0], 1, segments[1], 1);
      @(posedge clk_core);
    end
  endtask

  // aging
  task automatic test_aging();
    tcp_flow active [$];
    tcp_flow idle [$];
    tcp_flow flood;
    tcp_flow flow;
    int flood_partition;
    longint pass_cycles;
    longint idle_since;
    longint start;
    longint next_active;
    bit probe_early_done;
    bit probe_late_done;
    int zero_events;
    int alarms_seen;
    bit last_alarm;
    bit [15:0] flood_tags [$];
    segment_t first;
    segment_t second;
    bit [31:0] pending;
    int same_way;
    configure({$urandom(), $urandom()}, 24'd4, 8'd1, 32'd2, 1);
    pass_cycles = PASS_PER_INTERVAL * 4;
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 85;
    evict_ready_mode = READY_HIGH;
    payload_max = 100;
    power_up();
    model.ages_exact = 0;
    model.counters_exact = 0;
    run_phase("sweep visits");
    write_register(REG_AGE_LIMIT, 32'd2);
    write_register(REG_ALARM_THRESHOLD, 32'd0);
    model.threshold = 0;
    write_register(REG_ALARM_PENDING, 32'hFF);
    flood_partition = $urandom_range(0, 7);

    // active and idle connections
    for (int index = 0; index < 12; index++) begin
      flow = flow_to(index % 8, -1, 0, 0);
      active.push_back(flow);
    end
    for (int index = 0; index < 10; index++) begin
      flow = flow_to(index < 6 ? flood_partition : index % 8, -1, 0, 0);
      idle.push_back(flow);
    end
    flood = flow_to(flood_partition, -1, 0, 0);
    for (int step = 0; step < 3; step++) begin
      foreach (active[index])
        push_single(active[index].step(0));
      foreach (idle[index])
        push_single(idle[index].step(0));
      push_single(flood.step(0));
    end
    drain();

    // M8: idle connections in the way index that the flood writes in every write cycle
    same_way = 0;
    foreach (idle[index])
      if (model.way_of(idle[index].data(0, 0)) == model.way_of(flood.data(0, 0)) && index < 6)
        same_way++;
    if (same_way == 0)
      board.error("bench: no idle connection shares the flood's way index");
    idle_since = cycle;
    write_register(REG_ALARM_THRESHOLD, 32'd64);
    model.threshold = 64;
    wait_cycles(50);

    // flood on one connection
    start = cycle;
    next_active = cycle + pass_cycles / 4;
    probe_early_done = 0;
    probe_late_done = 0;
    while (cycle - start < 3 * pass_cycles) begin
      first = flood.data($urandom_range(0, 1), 0);
      second = flood.make(0, PSH, flood.next_seq[0], 0, 0);
      push_pair(first, 1, second, 1);
      flood_tags.push_back(last_tag[1]);
      if (cycle >= next_active) begin
        foreach (active[index])
          push_single(active[index].data($urandom_range(0, 1), 16'($urandom_range(0, 100))));
        next_active = cycle + pass_cycles / 4;
        read_register(REG_ALARM_PENDING, pending);
        if (pending[flood_partition]) begin
          alarms_seen++;
          write_register(REG_ALARM_PENDING, 32'h1 << flood_partition);
        end
      end
      if (!probe_early_done && cycle - idle_since > pass_cycles / 2) begin
        foreach (idle[index])
          push_single(idle[index].out_of_window(0));
        probe_early_done = 1;
      end
      if (!probe_late_done && cycle - idle_since > 2 * pass_cycles + pass_cycles / 8) begin
        foreach (idle[index])
          model.expire(idle[index].data(0, 0));
        foreach (idle[index])
          push_single(idle[index].out_of_window(0));
        probe_late_done = 1;
      end
      wait_queue_empty(4000);
    end
    drain();

    // one window per pass
    zero_events = 0;
    last_alarm = 0;
    foreach (flood_tags[index]) begin
      if (!board.observed[flood_tags[index]].resolved)
        continue;
      if (last_alarm && !board.observed[flood_tags[index]].alarm)
        zero_events++;
      last_alarm = board.observed[flood_tags[index]].alarm;
    end
    $display("aging: %0d counter windows restarted and %0d alarms seen in %0d passes of flood", zero_events, alarms_seen, 3);
    if (zero_events < 2 || zero_events > 4)
      board.error($sformatf("aging: the flood's counter was zeroed %0d times in three passes", zero_events));
    if (alarms_seen < 2 || alarms_seen > zero_events + 1)
      board.error($sformatf("aging: the flooded partition raised %0d alarms in three passes", alarms_seen));
    if (!probe_late_done)
      board.error("bench: late probe not sent");
    run_phase("sweep floods");
    check_count_registers("aging");
  endtask

  // victim by age while the segment two ahead (A) is forwarded: for every pair of A's way i and an older
  // way j above it, ways below i are younger, way j alone has age 2 and the others age 1
  task automatic phase_victim_ages();
    int group_partition [$];
    int group_set [$];
    int way_a [$];
    int way_old [$];
    tcp_flow members [$];
    longint start;
    int groups;
    for (int index = 0; index < 64; index++) begin
      if (index % 8 > index / 8) begin
        way_a.push_back(index / 8);
        way_old.push_back(index % 8);
        group_partition.push_back(way_a.size() % 8);
        group_set.push_back(free_set(way_a.size() % 8, 0, 63, group_partition, group_set));
      end
    end
    groups = way_a.size();
    gather_members(groups, 9, group_partition, group_set, members);

    // eight established connections per set
    establish(members, groups, 9, 8);
    for (int index = 0; index < groups * 8; index++)
      if (model.way_of(members[(index / 8) * 9 + index % 8].data(0, 0)) != index % 8)
        board.error($sformatf("bench: member %0d of set %0d is not in way %0d", index % 8, group_set[index / 8],
                              index % 8));

    // the sweep has not moved since the power-up, so a pass from set 0 way 0 reaches set 63 after
    // 2,048 cycles and comes back to it 8,192 cycles later.
    write_register(REG_SWEEP_INTERVAL, 32'd4);
    start = cycle;
    wait_cycles(64 * 8 * 4 + 400);
    model.age_all();
    for (int index = 0; index < groups * 8; index++)
      if (index % 8 >= way_a[index / 8] && index % 8 != way_old[index / 8])
        push_single(members[(index / 8) * 9 + index % 8].data(0, 0));
    drain();
    while (cycle - start < PASS_PER_INTERVAL * 4 + 64 * 8 * 4 + 400)
      @(posedge clk_core);
    write_register(REG_SWEEP_INTERVAL, 32'd0);
    wait_cycles(100);
    model.age_all();
    for (int index = 0; index < groups * 8; index++)
      if (index % 8 < way_a[index / 8])
        push_single(members[(index / 8) * 9 + index % 8].data(0, 0));
    drain();

    // A rejected, then a new syn
    for (int group = 0; group < groups; group++)
      push_pair(members[group * 9 + way_a[group]].out_of_window(0), 1, members[group * 9 + 8].step(0), 1);
    drain();
    for (int group = 0; group < groups; group++)
      if (model.way_of(members[group * 9 + 8].data(0, 0)) != way_old[group])
        board.error($sformatf("bench: the insert into set %0d did not take way %0d", group_set[group], way_old[group]));
  endtask

  // live evictions in every partition
  task automatic phase_evictions_everywhere();
    int group_partition [$];
    int group_set [$];
    tcp_flow members [$];
    int groups;
    for (int index = 0; index < 48; index++) begin
      group_partition.push_back(index / 6);
      group_set.push_back(free_set(index / 6, 0, 255, group_partition, group_set));
    end
    groups = group_set.size();
    gather_members(groups, 9, group_partition, group_set, members);
    establish(members, groups, 9, 8);
    evict_ready_mode = READY_LOW;
    for (int group = 0; group < groups; group++)
      push_single(members[group * 9 + 8].step(0));
    wait_cycles(600);
    if (board.pending_evictions() < groups)
      board.error($sformatf("bench: %0d eviction records pending, expected %0d", board.pending_evictions(), groups));
    evict_ready_mode = READY_RANDOM;
    drain();
  endtask

  // capacity fill and probe
  task automatic phase_fill();
    segment_t inserts [$];
    segment_t probe;
    for (int index = 0; index < 16384; index++) begin
      segment_t segment;
      segment = random_segment(SYN, 0);
      segment.payload_len = 0;
      segment.wscale_valid = 0;
      inserts.push_back(segment);
    end
    for (int index = 0; index < 16384; index += 2) begin
      push_pair(inserts[index], 1, inserts[index + 1], 1);
      if (pair_queue.size() > 8)
        wait_queue_empty(4000);
    end
    drain();
    for (int index = 0; index < 16384; index += 2) begin
      segment_t probes [2];
      probes[0] = inserts[index];
      probes[1] = inserts[index + 1];
      probes[0].flags = ACK;
      probes[1].flags = ACK;
      probes[0].seq = probes[0].seq + 32'd1;
      probes[1].seq = probes[1].seq + 32'd1;
      push_pair(probes[0], 1, probes[1], 1);
      if (pair_queue.size() > 8)
        wait_queue_empty(4000);
    end
    drain();
  endtask

  // evictions under backpressure
  task automatic test_evict_stall();
    tcp_flow members [$];
    tcp_flow flow;
    int sets_partition [6];
    int sets_set [6];
    int member_next [6];
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd0, 0);
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 70;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 50;
    payload_max = 200;
    power_up();
    run_phase("victim ages");
    for (int index = 0; index < 6; index++) begin
      sets_partition[index] = index < 2 ? 0 : $urandom_range(1, 7);
      sets_set[index] = $urandom_range(0, 255);
      member_next[index] = 8;
      for (int member = 0; member < 18; member++) begin
        flow = flow_to(sets_partition[index], sets_set[index], 0, 0);
        members.push_back(flow);
      end
    end

    // full sets
    for (int step = 0; step < 3; step++)
      for (int index = 0; index < 6; index++)
        for (int member = 0; member < 8; member++)
          push_single(members[index * 18 + member].step(0));
    drain();

    // churn
    syn_guard = 1;
    traffic_kind = TRAFFIC_MIX;
    bubble_percent = 30;
    traffic_enable = 1;
    for (int round = 0; round < 10; round++) begin
      evict_ready_mode = (round % 3 == 2) ? READY_RANDOM : READY_LOW;
      for (int index = 0; index < 6; index++) begin
        if (member_next[index] < 18) begin
          flow = members[index * 18 + member_next[index]];
          member_next[index]++;
          push_single(flow.step(0));
          push_single(flow.step(0));
          push_single(flow.step(0));
          if ($urandom_range(0, 1))
            push_single(flow.fin($urandom_range(0, 1)));
        end
        for (int member = 1; member < 8; member++)
          if ($urandom_range(0, 3) == 0)
            push_single(members[index * 18 + member].data($urandom_range(0, 1), 16'($urandom_range(0, 200))));
      end
      wait_cycles(round % 3 == 2 ? 500 : 1500);
    end
    traffic_enable = 0;
    evict_ready_mode = READY_RANDOM;
    drain();
    syn_guard = 0;
    run_phase("evictions everywhere");
    run_phase("fill");
    check_count_registers("evict_stall");
    if (board.evict_total < 20)
      board.error($sformatf("bench: only %0d eviction records", board.evict_total));
  endtask

  // power sequence
  task automatic test_power();
    tcp_flow flow;
    tcp_flow fills [$];
    bit [31:0] value;
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd0, 0);
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 70;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 60;
    payload_max = 400;
    syn_guard = 1;
    traffic_kind = TRAFFIC_MIX;
    bubble_percent = 20;
    traffic_enable = 1;

    // power cycles in traffic
    wait_cycles(200);
    for (int cycle_count = 0; cycle_count < 2; cycle_count++) begin
      power_up();
      wait_cycles(1200);
      power_down();
      wait_cycles(200);
    end
    power_up();
    wait_cycles(400);

    // stale power-good
    supply.fall_steps = 2500;
    power_down();
    wait_neutral();
    model.clear();
    pool.delete();
    phase = PHASE_UP;
    void'(new_group(GROUP_UP));
    write_register(REG_CTRL, 32'h1);
    wait_cycles(300);
    read_status(value);
    if (!pwr_trk_good)
      board.error("bench: power-good fell too early");
    if (value[2:0] != SEQ_OFF || pwr_trk_en)
      board.error($sformatf("sequencer left OFF (state %0d) while the old power-good was still high", value[2:0]));
    wait_power_up("power-up after a slow power-good fall");
    supply.fall_steps = 8;
    wait_cycles(800);

    // power-good lost in mid-traffic
    lose_power();
    wait_cycles(300);
    regulator_fault = 0;
    drain();
    expect_register(REG_STATUS, 32'h0000_0030, "STATUS after power loss");
    check_count_registers("power loss");
    if (board.lost_since_reset == 0)
      $display("note: no verdict was lost at the power loss");
    write_register(REG_CTRL, 32'h0);
    wait_cycles(100);
    traffic_enable = 1;
    power_up();
    wait_cycles(800);
    traffic_enable = 0;
    drain();

    // descriptor in flight at power-down
    for (int offset = 0; offset < 16; offset++) begin
      segment_t segment;
      drain();
      wait_cycles(20);
      flow = new_flow();
      segment = flow.step(0);
      phase = PHASE_DOWN;
      void'(new_group(GROUP_DOWN));
      fork
        write_register(REG_CTRL, 32'h0);
        begin
          wait_cycles(offset);
          push_single(segment);
        end
      join
      wait_state(SEQ_OFF, 20000, "power-down with a descriptor in flight");
      phase = PHASE_OFF;
      current_group = 0;
      drain();
      power_up();
      push_pair(flow.step(0), 1, random_segment(ACK, 0), 1);
    end
    drain();
    run_phase("evictions at the stop");

    // power-down while evict_ready is low
    // Three free sets each get one evicting SYN. The eviction output buffer takes two records, so the
    // third is left in its eviction queue and holds the drain.
    begin
      int held_partition [$];
      int held_set [$];
      for (int index = 0; index < 3; index++) begin
        held_partition.push_back($urandom_range(0, 7));
        held_set.push_back(free_set(held_partition[index], 0, 255, held_partition, held_set));
        for (int member = 0; member < 9; member++) begin
          flow = flow_to(held_partition[index], held_set[index], 0, 0);
          fills.push_back(flow);
        end
      end
    end
    for (int step = 0; step < 3; step++)
      for (int index = 0; index < 3; index++)
        for (int member = 0; member < 8; member++)
          push_single(fills[index * 9 + member].step(0));
    drain();
    evict_ready_mode = READY_LOW;
    for (int index = 0; index < 3; index++)
      push_single(fills[index * 9 + 8].step(0));
    wait_queue_empty(2000);
    wait_cycles(100);
    if (board.pending_evictions() < 3)
      board.error($sformatf("bench: %0d eviction records pending before the power-down, expected 3", board.pending_evictions()));
    fork
      power_down();
      begin
        wait_cycles(1500);
        read_status(value);
        if (value[2:0] != SEQ_DRAIN)
          board.error($sformatf("power-down finished (state %0d) while %0d eviction records were still held", value[2:0],
                                board.pending_evictions()));
        evict_ready_mode = READY_RANDOM;
      end
    join
    drain();

    // power-down while a partition holds records for want of credits
    begin
      int partition;
      int base_set;
      power_up();
      fills.delete();
      partition = $urandom_range(0, 7);
      base_set = $urandom_range(0, 255);
      for (int index = 0; index < 6; index++)
        for (int member = 0; member < 9; member++)
          fills.push_back(flow_to(partition, (base_set + 37 * index) % 256, 0, 0));
      for (int step = 0; step < 3; step++)
        for (int index = 0; index < 6; index++)
          for (int member = 0; member < 8; member++)
            push_single(fills[index * 9 + member].step(0));
      drain();
      evict_ready_mode = READY_LOW;
      for (int index = 0; index < 6; index++)
        push_single(fills[index * 9 + 8].step(0));
      wait_queue_empty(2000);
      wait_cycles(100);
      if (board.pending_evictions() < 5)
        board.error($sformatf("bench: %0d eviction records pending before the power-down, expected 6", board.pending_evictions()));
      fork
        power_down();
        begin
          wait_cycles(1500);
          read_status(value);
          if (value[2:0] != SEQ_DRAIN)
            board.error($sformatf("power-down finished (state %0d) while partition %0d held records", value[2:0], partition));
          evict_ready_mode = READY_RANDOM;
        end
      join
      drain();
    end
    run_phase("order at the switch");
    run_phase("key change");
    check_count_registers("power");
  endtask

  // power-good falls until the sequencer reports the fault in OFF
  task automatic lose_power();
    int loss_group;
    bit [31:0] value;
    longint start;
    phase = PHASE_LOSS;
    loss_group = new_group(GROUP_LOSS);
    board.power_lost(loss_group);
    board.undispatched(loss_group);
    regulator_fault = 1;
    start = cycle;
    do begin
      read_status(value);
      if (cycle - start > 4000) begin
        board.error("power loss: the sequencer never reached OFF with FAULT");
        break;
      end
    end while (!(value[2:0] == SEQ_OFF && value[4]));
    wait_cycles(10);
    phase = PHASE_OFF;
    current_group = 0;
  endtask

  // one connection's descriptors arrive in OFF, through a power-up, in ON, through a power-down and
  // through a loss of power-good, while one verdict output is mostly low and the other is high, first
  // verdict0 held and then verdict1. Its verdicts must leave in acceptance order over both outputs. A
  // round counts only where one of its verdicts was seen waiting on the held output while a younger
  // one on the other side of the switch was owed.
  task automatic phase_switch_order();
    verdict_ready_mode = READY_HIGH;
    evict_ready_mode = READY_HIGH;
    payload_max = 200;
    bubble_percent = 30;
    switch_share = 40;
    traffic_kind = TRAFFIC_SWITCH;
    switch_order_rounds(0, 8, 4);
    switch_order_rounds(1, 12, 6);
    board.watching = 0;
    traffic_kind = TRAFFIC_NONE;
  endtask

  // output 0 takes a lone candidate, so a verdict reaches output 1 only beside another stream's or
  // while output 0 is full. A verdict held on verdict1 spans a power-up less often, so that half gets
  // more rounds, and each power-up is spanned on purpose by a catch.
  task automatic switch_order_rounds(bit output_index, int power_rounds, int loss_rounds);
    int straddles [3];
    int rounds;
    string held;
    held = $sformatf("verdict%0d", output_index);
    held_output = output_index;
    verdict_held = 1;
    straddles = '{0, 0, 0};

    // power cycles
    rounds = 0;
    while (rounds < power_rounds && (straddles[0] == 0 || straddles[1] == 0)) begin
      start_switch_round();
      wait_cycles(300);
      fork
        power_up();
        catch_across_power_up();
      join
      wait_cycles(600);
      power_down();
      wait_cycles(300);
      finish_switch_round(held, rounds, straddles);
      rounds++;
    end
    if (straddles[0] == 0)
      board.error($sformatf("order at the switch: no verdict waited on %s across a power-up in %0d rounds", held, rounds));
    if (straddles[1] == 0)
      board.error($sformatf("order at the switch: no verdict waited on %s across a power-down in %0d rounds", held, rounds));

    // losses of power-good
    rounds = 0;
    while (rounds < loss_rounds && straddles[2] == 0) begin
      start_switch_round();
      power_up();
      wait_cycles(600);
      lose_power();
      wait_cycles(300);
      regulator_fault = 0;
      finish_switch_round(held, rounds, straddles);
      write_register(REG_CTRL, 32'h0);
      wait_cycles(100);
      rounds++;
    end
    if (straddles[2] == 0)
      board.error($sformatf("order at the switch: no verdict waited on %s across a power loss in %0d rounds", held, rounds));
    verdict_held = 0;
  endtask

  // A watched BYPASS verdict is kept on the held output from about 100 cycles before ON until 100
  // cycles after STATUS shows ON. Once one is kept, its stream is bound to that output, and so is the
  // stream of a verdict queued behind it. The traffic then turns to the watched connection alone and
  // thins, so that neither stream fills its tag FIFO and stops the input before a descriptor is
  // accepted in ON.
  task automatic catch_across_power_up();
    int bubbles;
    int share;
    longint last_rise;
    bubbles = bubble_percent;
    share = switch_share;
    last_rise = good_rise_cycle;
    wait (good_rise_cycle != last_rise);
    wait_cycles(300);
    catch_seen = 0;
    catch_armed = 1;
    wait (catch_seen || phase == PHASE_ON);
    bubble_percent = 97;
    switch_share = 100;
    wait (phase == PHASE_ON);
    wait_cycles(100);
    catch_armed = 0;
    bubble_percent = bubbles;
    switch_share = share;
  endtask

  task automatic start_switch_round();
    traffic_flow = new_flow();
    board.watch(flow_hash(traffic_flow).canonical);
    traffic_enable = 1;
  endtask

  // order of the watched connection, and which switches its held verdicts spanned
  task automatic finish_switch_round(string held_name, int round, ref int straddles [3]);
    bit [1:0] outcome_of [longint];
    int lane_count [2];
    int changes;
    int expected_index;
    int up;
    int down;
    int loss;
    watch_entry_t seen;
    bit [1:0] held;
    bit [1:0] younger;
    drain();
    lane_count = '{0, 0};
    changes = 0;
    expected_index = -1;
    foreach (board.watch_log[index]) begin
      seen = board.watch_log[index];
      if (expected_index >= 0 && seen.connection_index != expected_index)
        board.error($sformatf("order at the switch: descriptor %0d of the connection left on verdict%0d after descriptor %0d",
                              seen.connection_index, seen.lane, expected_index - 1));
      expected_index = seen.connection_index + 1;
      lane_count[seen.lane]++;
      if (index > 0 && seen.lane != board.watch_log[index - 1].lane)
        changes++;
      outcome_of[seen.accept_index] = seen.outcome;
    end
    up = 0;
    down = 0;
    loss = 0;
    foreach (board.hold_log[index]) begin
      held = outcome_of[board.hold_log[index].held_index];
      younger = outcome_of[board.hold_log[index].younger_index];
      if (held == OUTCOME_BYPASS && younger == OUTCOME_TABLE)
        up++;
      if (held == OUTCOME_TABLE && younger == OUTCOME_BYPASS)
        down++;
      if ((held == OUTCOME_TABLE && younger == OUTCOME_LOST) || (held == OUTCOME_LOST && younger == OUTCOME_BYPASS))
        loss++;
    end
    if (lane_count[0] == 0 || lane_count[1] == 0)
      board.error($sformatf("order at the switch: %s held, round %0d used only one output (%0d on verdict0, %0d on verdict1)",
                            held_name, round, lane_count[0], lane_count[1]));
    $display("order at the switch, %s held, round %0d: partition %0d, %0d verdicts, %0d on verdict0, %0d on verdict1, %0d changes of output, %0d cycles held, held across power-up %0d, power-down %0d, power loss %0d",
             held_name, round, flow_hash(traffic_flow).partition, board.watch_log.size(), lane_count[0], lane_count[1], changes,
             board.hold_cycles, up, down, loss);
    straddles[0] += up;
    straddles[1] += down;
    straddles[2] += loss;
  endtask

  // SYNs held in the input buffer and the hash stage while power-good is lost, the key changes in OFF
  // and the domain powers up with both verdict outputs still low. a held SYN that the new table
  // answers must have been hashed with the new key, so its retransmission is ACCEPT.
  task automatic phase_key_change();
    verdict_ready_mode = READY_HIGH;
    evict_ready_mode = READY_HIGH;
    traffic_kind = TRAFFIC_NONE;
    traffic_enable = 0;
    payload_max = 0;
    for (int round = 0; round < 3; round++)
      key_change_round(round);
  endtask

  task automatic key_change_round(int round);
    bit [63:0] key;
    tcp_flow flow;
    segment_t first;
    segment_t second;
    segment_t waiting;
    segment_t sent [bit [15:0]];
    bit [15:0] held_tags [$];
    bit [15:0] again_tags [$];
    observed_t held_seen [$];
    observed_t seen;
    longint accepted_before;
    longint filled;
    longint start;
    int low_cycles;
    int group;
    int inserts;
    int bypasses;
    int accepts;
    int reinserts;

    // first session
    key = {$urandom(), $urandom()};
    write_register(REG_HASH_KEY_LO, key[31:0]);
    write_register(REG_HASH_KEY_HI, key[63:32]);
    model.key = key;
    power_up();

    // new connections on both lanes until the input stalls
    verdict_ready_mode = READY_LOW;
    accepted_before = board.accepted_total;
    start = cycle;
    low_cycles = 0;
    while (low_cycles < 64 && cycle - start < 4000) begin
      while (pair_queue.size() < 2) begin
        flow = new_flow();
        first = flow.syn();
        flow = new_flow();
        second = flow.syn();
        push_pair(first, 1, second, 1);
        sent[last_tag[0]] = first;
        sent[last_tag[1]] = second;
      end
      @(posedge clk_core);
      low_cycles = desc0_ready ? 0 : low_cycles + 1;
    end
    if (low_cycles < 64)
      board.error($sformatf("key change, round %0d: desc_ready still high after %0d cycles with both verdict outputs low",
                            round, cycle - start));

    // the presented pair stays valid, the queued ones are never sent
    foreach (pair_queue[index]) begin
      waiting = pair_queue[index].data0;
      tag_queued[waiting.tag] = 0;
      waiting = pair_queue[index].data1;
      tag_queued[waiting.tag] = 0;
    end
    pair_queue.delete();

    // loss of power-good with the outputs held
    lose_power();
    filled = board.accepted_total - accepted_before;
    held_tags = board.recent_tag;
    if (held_tags.size() != 8)
      board.error($sformatf("bench: key change, round %0d: %0d descriptors in the last four pairs, expected 8", round,
                            held_tags.size()));

    // a held descriptor had no tag in flight at the flush, so it cannot be answered as lost
    foreach (held_tags[index])
      board.expectation[held_tags[index]].allow_lost = 0;

    // new key in OFF and a power-up with the outputs still low
    key = {$urandom(), $urandom()};
    write_register(REG_HASH_KEY_LO, key[31:0]);
    write_register(REG_HASH_KEY_HI, key[63:32]);
    write_register(REG_CTRL, 32'h0);
    regulator_fault = 0;
    model.clear();
    model.key = key;
    phase = PHASE_UP;
    group = new_group(GROUP_UP);
    foreach (held_tags[index])
      board.expectation[held_tags[index]].group = group;
    write_register(REG_CTRL, 32'h1);
    wait_power_up("power-up after a key change");
    wait_cycles(100);

    // release and drain
    verdict_ready_mode = READY_HIGH;
    drain();

    // the model's table takes the held SYNs that the new table answered INSERT
    inserts = 0;
    bypasses = 0;
    foreach (held_tags[index]) begin
      seen = board.observed[held_tags[index]];
      held_seen.push_back(seen);
      if (!sent.exists(held_tags[index])) begin
        board.error($sformatf("bench: key change, round %0d: held tag %04h was not sent in the fill", round,
                              held_tags[index]));
        continue;
      end
      if (seen.resolved && seen.outcome == OUTCOME_TABLE && seen.code == V_INSERT) begin
        void'(model.process(sent[held_tags[index]]));
        inserts++;
      end
      if (seen.resolved && seen.outcome == OUTCOME_BYPASS)
        bypasses++;
    end

    // retransmissions, same tuple and sequence
    foreach (held_tags[index]) begin
      push_single(sent[held_tags[index]]);
      again_tags.push_back(last_tag[0]);
    end
    drain();
    accepts = 0;
    reinserts = 0;
    foreach (held_tags[index]) begin
      seen = board.observed[again_tags[index]];
      if (seen.resolved && seen.code == V_ACCEPT)
        accepts++;
      if (seen.resolved && seen.code == V_INSERT)
        reinserts++;
      if (!held_seen[index].resolved || !seen.resolved)
        continue;
      if (held_seen[index].code == V_INSERT && seen.code == V_INSERT)
        board.error($sformatf("key change, round %0d: held SYN %04h and its retransmission %04h both answered INSERT in one session",
                              round, held_tags[index], again_tags[index]));
      else if (held_seen[index].code == V_INSERT && seen.code != V_ACCEPT)
        board.error($sformatf("key change, round %0d: retransmission %04h of held SYN %04h got %s, expected ACCEPT", round,
                              again_tags[index], held_tags[index], code_name(seen.code)));
      else if (held_seen[index].code == V_BYPASS && seen.code != V_INSERT)
        board.error($sformatf("key change, round %0d: retransmission %04h of bypassed SYN %04h got %s, expected INSERT",
                              round, again_tags[index], held_tags[index], code_name(seen.code)));
    end
    $display("key change, round %0d: %0d SYNs accepted with the verdict outputs low, %0d held, %0d answered INSERT and %0d BYPASS, retransmissions %0d ACCEPT and %0d INSERT",
             round, filled, held_tags.size(), inserts, bypasses, accepts, reinserts);
    power_down();
  endtask

  // evict_ready across a stop
  localparam int STOP_READY_HIGH = 0;
  localparam int STOP_READY_HELD = 1;
  localparam int STOP_READY_TOGGLE = 2;
  localparam int STOP_RETRIES = 24;

  // CTRL.ENABLE is cleared while eviction records of partitions 0 and 1, the farthest from the east end, and
  // of up to two others are on their way to evict_*. The drain is aimed to start 0 to 30 cycles after the
  // last evicting pair is accepted, with evict_ready high, held low across the stop, and toggling. The pairs
  // of the last four cycles before the drain may be bypassed, so the last evicting SYN that reaches the
  // table is at least about four cycles ahead of the drain. The write's delay to the drain varies over
  // about 16 cycles with the phase of the configuration handshake, so a six-cycle band of offset missed
  // by the 31 aimed stops gets further stops aimed at its centre, each after a random wait.
  task automatic phase_evictions_at_stop();
    string variant_name [3];
    int group_partition [$];
    int group_set [$];
    tcp_flow members [$];
    tcp_flow chosen [$];
    int settle_sum;
    int settle_count;
    int reached;
    int in_flight;
    int late_records;
    int late_verdicts;
    int error_sum;
    int error_count;
    longint records_before;
    bit reached_band [4];
    variant_name = '{"high", "held low", "toggling"};
    if (phase == PHASE_ON)
      power_down();

    // two sets in every partition, eight members and one evicting SYN each
    for (int index = 0; index < 16; index++) begin
      group_partition.push_back(index / 2);
      group_set.push_back(free_set(index / 2, 0, 255, group_partition, group_set));
    end
    gather_members(16, 9, group_partition, group_set, members);

    traffic_enable = 0;
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 70;
    settle_sum = 0;
    settle_count = 0;
    for (int variant = 0; variant < 3; variant++) begin
      string offsets;
      int caught;
      int most_records;
      int most_verdicts;
      int retries;
      offsets = "";
      caught = 0;
      most_records = 0;
      most_verdicts = 0;
      retries = 0;
      error_sum = 0;
      error_count = 0;
      reached_band = '{default: 0};
      for (int round = 0; round < 31 + STOP_RETRIES; round++) begin
        int target;
        int shift;
        int band;
        target = round;
        shift = 0;

        // retry aimed at the first band missed
        if (round > 30) begin
          band = 0;
          while (band < 4 && reached_band[band])
            band++;
          if (band == 4)
            break;
          target = 6 + 6 * band - (error_count > 0 ? error_sum / error_count : 0);
          if (target < 0)
            target = 0;
          shift = $urandom_range(0, 19);
          retries++;
        end

        stop_round(members, variant, variant_name[variant], target, shift, (variant * 31 + round) % 6, settle_sum,
                   settle_count, reached, in_flight, late_records, late_verdicts);
        offsets = {offsets, $sformatf(" %0d", reached)};
        if (reached >= 0) begin
          error_sum += reached - target;
          error_count++;
        end
        if (reached >= 4 && reached < 28)
          reached_band[(reached - 4) / 6] = 1;
        caught += in_flight;
        if (late_records > most_records)
          most_records = late_records;
        if (late_verdicts > most_verdicts)
          most_verdicts = late_verdicts;
      end
      $display("evictions at the stop, evict_ready %s: drain started%s cycles after the last evicting SYN (%0d stops aimed again at a band missed); %0d records still to leave at the start of the drain; at most %0d records and %0d table verdicts left after the drain ended",
               variant_name[variant], offsets, retries, caught, most_records, most_verdicts);
      foreach (reached_band[band])
        if (!reached_band[band])
          board.error($sformatf("bench: evictions at the stop, evict_ready %s: no drain began %0d to %0d cycles after the last evicting SYN in %0d stops",
                                variant_name[variant], 4 + 6 * band, 9 + 6 * band, 31 + retries));
      if (caught == 0)
        board.error($sformatf("bench: evictions at the stop, evict_ready %s: no record was in flight at a stop",
                              variant_name[variant]));
    end

    // traffic and evictions after the stops
    for (int index = 0; index < 4; index++)
      for (int member = 0; member < 9; member++) begin
        members[(index < 2 ? index : 12 + index) * 9 + member].restart();
        chosen.push_back(members[(index < 2 ? index : 12 + index) * 9 + member]);
      end
    power_up();
    establish(chosen, 4, 9, 8);
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 50;
    traffic_kind = TRAFFIC_MIX;
    bubble_percent = 30;
    traffic_enable = 1;
    records_before = board.evict_total;
    wait_cycles(100);
    for (int index = 0; index < 4; index++)
      push_single(chosen[index * 9 + 8].step(0));
    wait_cycles(600);
    drain();
    if (board.evict_total - records_before != 4)
      board.error($sformatf("evictions after the stops: %0d eviction records, expected 4", board.evict_total - records_before));
    evict_ready_percent = 60;
  endtask

  // one stop: fill, an evicting burst of one to four pairs and the clear of CTRL.ENABLE. The write reaches
  // the core within 16 hclk cycles, so its delay to the drain is learnt from the rounds before, and the
  // offset reached is measured.
  task automatic stop_round(tcp_flow members [$], int variant, string name, int target, int shift, int rotation,
                            ref int settle_sum, ref int settle_count, output int reached, output int in_flight,
                            output int late_records, output int late_verdicts);
    int partitions [4];
    tcp_flow chosen [$];
    bit [15:0] tags [$];
    bit evicting [$];
    int lead;
    int burst_pairs;
    int waited;
    int arrival_start;
    int records;
    int distinct;
    longint write_cycle;
    longint last_syn;
    longint recent_limit;
    longint previous;
    longint bound;
    string where;
    partitions = '{0, 1, 2 + rotation, 2 + (rotation + 3) % 6};
    foreach (partitions[slot])
      for (int set = 0; set < 2; set++)
        for (int member = 0; member < 9; member++) begin
          members[(partitions[slot] * 2 + set) * 9 + member].restart();
          chosen.push_back(members[(partitions[slot] * 2 + set) * 9 + member]);
        end
    power_up();
    establish(chosen, 8, 9, 8);

    // burst and stop
    wait_cycles(shift);
    where = $sformatf("evictions at the stop, evict_ready %s, aimed offset %0d", name, target);
    burst_pairs = 4 - target % 4;
    lead = target + 1 + burst_pairs - (settle_count > 0 ? settle_sum / settle_count : 16);
    phase = PHASE_DOWN;
    void'(new_group(GROUP_DOWN));
    arrival_start = board.evict_arrival.size();
    drain_start_cycle = -1;
    enable_fall_cycle = -1;
    ready_low_length = 0;
    stop_armed = 1;
    case (variant)
      STOP_READY_HELD: evict_ready_mode = READY_LOW;
      STOP_READY_TOGGLE: evict_ready_mode = READY_TOGGLE;
      default: evict_ready_mode = READY_HIGH;
    endcase
    write_cycle = -1;
    fork
      begin
        if (lead > 0)
          wait_cycles(lead);
        write_cycle = cycle;
        write_register(REG_CTRL, 32'h0);
      end
      begin
        if (lead < 0)
          wait_cycles(-lead);
        push_pair(neutral_segment(), 1, neutral_segment(), 1);
        tags.push_back(last_tag[0]);
        tags.push_back(last_tag[1]);
        evicting.push_back(0);
        evicting.push_back(0);

        // the other two partitions first, partitions 0 and 1 in the last two pairs
        for (int step = 4 - burst_pairs; step < 4; step++) begin
          push_pair(chosen[((step < 2 ? 4 : 0) + step % 2) * 9 + 8].step(0), 1,
                    chosen[((step < 2 ? 6 : 2) + step % 2) * 9 + 8].step(0), 1);
          tags.push_back(last_tag[0]);
          tags.push_back(last_tag[1]);
          evicting.push_back(1);
          evicting.push_back(1);
        end
      end
    join
    if (variant == STOP_READY_HELD) begin
      while (cycle < write_cycle + 300)
        @(posedge clk_core);
      evict_ready_mode = READY_HIGH;
    end
    waited = 0;
    while (enable_fall_cycle < 0 && waited < 8000) begin
      @(posedge clk_core);
      waited++;
    end
    if (enable_fall_cycle < 0)
      board.error($sformatf("%s: pwr_trk_en still high 8000 cycles after the stop", where));
    wait_state(SEQ_OFF, 8000, where);
    stop_armed = 0;
    phase = PHASE_OFF;
    current_group = 0;
    evict_ready_mode = READY_HIGH;
    drain();
    reached = -1;
    in_flight = 0;
    late_records = 0;
    late_verdicts = 0;
    if (drain_start_cycle < 0) begin
      board.error($sformatf("%s: desc*_ready never held low for 8 cycles", where));
      return;
    end

    // the pairs of the last four acceptance cycles before the drain may get either mode
    distinct = 0;
    previous = -1;
    recent_limit = -1;
    for (int index = tags.size() - 1; index >= 0; index--) begin
      longint accepted;
      accepted = board.expectation[tags[index]].accept_cycle;
      if (accepted < drain_start_cycle && accepted != previous) begin
        distinct++;
        previous = accepted;
        if (distinct == 4)
          recent_limit = accepted;
      end
    end

    // ISOLATE is at least five cycles ahead of OFF, and pwr_trk_en is seen low an edge later. The drain
    // ends on a datapath seen empty before ISOLATE, so after that edge only the records in the eviction
    // output buffer and the verdicts in the two verdict output buffers may still leave.
    bound = enable_fall_cycle - 7;
    records = 0;
    late_verdicts = 0;
    last_syn = -1;
    foreach (tags[index]) begin
      observed_t seen;
      longint accepted;
      seen = board.observed[tags[index]];
      accepted = board.expectation[tags[index]].accept_cycle;
      if (!seen.resolved)
        continue;
      if (accepted >= drain_start_cycle && seen.outcome != OUTCOME_BYPASS)
        board.error($sformatf("%s: tag %04h accepted in cycle %0d, after the drain began in cycle %0d, got a table verdict",
                              where, tags[index], accepted, drain_start_cycle));
      if (accepted < recent_limit && seen.outcome != OUTCOME_TABLE)
        board.error($sformatf("%s: tag %04h accepted %0d cycles before the drain was not answered by the table",
                              where, tags[index], drain_start_cycle - accepted));
      if (seen.outcome == OUTCOME_TABLE) begin
        if (seen.cycle >= bound)
          late_verdicts++;
        if (evicting[index]) begin
          records++;
          if (accepted > last_syn)
            last_syn = accepted;
        end
      end
    end
    late_records = 0;
    for (int index = arrival_start; index < board.evict_arrival.size(); index++) begin
      if (board.evict_arrival[index] >= bound)
        late_records++;
      if (board.evict_arrival[index] >= drain_start_cycle)
        in_flight++;
    end
    if (board.evict_arrival.size() - arrival_start != records)
      board.error($sformatf("%s: %0d eviction records for %0d evicting SYNs answered by the table", where,
                            board.evict_arrival.size() - arrival_start, records));
    if (late_records > 2)
      board.error($sformatf("%s: the sequencer left DRAIN with %0d eviction records still to leave evict_*, expected at most 2",
                            where, late_records));
    if (late_verdicts > 4)
      board.error($sformatf("%s: the sequencer left DRAIN with %0d table verdicts still to leave, expected at most 4",
                            where, late_verdicts));
    if (last_syn >= 0)
      reached = int'(drain_start_cycle - last_syn);
    settle_sum += int'(drain_start_cycle - write_cycle);
    settle_count++;
  endtask

  // alarm probe
  task automatic probe_threshold();
    tcp_flow flow;
    flow = new_flow();
    for (int index = 0; index < 4; index++)
      push_single(flow.make(0, PSH, flow.next_seq[0], 0, 0));
    drain();
  endtask

  // status read across a core reset
  task automatic read_status_any(string what, output bit [31:0] value, output int status);
    ahb.read(REG_STATUS, value, status);
    if (status == 2)
      board.error($sformatf("%s: status read never completed", what));
  endtask

  task automatic wait_on_after_reset(string what);
    wait_power_up(what);
  endtask

  // resets
  task automatic test_resets();
    bit [31:0] value;
    bit [63:0] key;
    int status;
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd3, 1);
    key = model.key;
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 80;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 60;
    payload_max = 200;
    syn_guard = 1;
    traffic_kind = TRAFFIC_MIX;
    bubble_percent = 20;
    traffic_enable = 1;
    power_up();

    // core reset alone in traffic
    for (int round = 0; round < 2; round++) begin
      wait_cycles($urandom_range(200, 900));
      pulse_core_reset(16);
      read_status_any("first read after a core reset", value, status);
      if (status == 0 && (value[4] != 0 || value[2:0] == SEQ_ON || value[2:0] == SEQ_DRAIN))
        board.error($sformatf("STATUS %08h right after a core reset", value));
      wait_on_after_reset("power-up after a core reset");
      expect_register(REG_HASH_KEY_LO, key[31:0], "key kept by a core reset");
      expect_register(REG_ALARM_THRESHOLD, 32'd3, "threshold kept by a core reset");
      expect_register(REG_CTRL, 32'd1, "CTRL kept by a core reset");
      wait_cycles(300);
    end
    traffic_enable = 0;
    check_count_registers("after core resets");
    traffic_enable = 1;

    // the traffic turns uncounted before hresetn, so that no new alarm sets ALARM_PENDING
    // again while the core still runs on its old copies.
    wait_cycles($urandom_range(200, 900));
    wait_neutral();
    wait_cycles(40);
    phase = PHASE_DOWN;
    void'(new_group(GROUP_DOWN));
    pulse_hclk_reset(8);
    wait_hclk(2);
    write_register(REG_IRQ_ENABLE, 32'd1);
    expect_register(REG_IRQ_ENABLE, 32'd1, "write in the first cycle after hresetn");
    expect_register(REG_CTRL, 32'd0, "CTRL after hresetn");
    expect_register(REG_HASH_KEY_LO, 32'd0, "key after hresetn");
    expect_register(REG_ALARM_THRESHOLD, 32'd0, "threshold after hresetn");
    expect_register(REG_ALARM_PENDING, 32'd0, "ALARM_PENDING after hresetn");
    wait_state(SEQ_OFF, 40000, "power-down after hresetn");
    phase = PHASE_OFF;
    current_group = 0;
    traffic_enable = 0;
    check_count_registers("after hresetn");
    configure(key, 24'd0, 8'd0, 32'd3, 1);
    traffic_enable = 1;
    power_up();
    wait_cycles(500);

    // both resets
    wait_neutral();
    board.core_reset();
    phase = PHASE_RESET;
    apply_resets(16, 8);
    shadow_enable = 0;
    shadow_threshold = 0;
    alarm_expected = 0;
    model.clear();
    pool.delete();
    phase = PHASE_OFF;
    expect_register(REG_CTRL, 32'd0, "CTRL after both resets");
    wait_refreshed("both resets");
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h0000_0020, "STATUS after both resets");
    traffic_enable = 0;
    check_count_registers("after both resets");
    configure(key, 24'd0, 8'd0, 32'd3, 1);

    // core reset across a write
    traffic_enable = 1;
    power_up();
    for (int offset = 0; offset < 14; offset++) begin
      bit [31:0] threshold;
      threshold = 32'd2 + 32'(offset % 3);
      wait_neutral();
      fork
        write_register(REG_ALARM_THRESHOLD, threshold);
        begin
          wait_cycles(offset);
          pulse_core_reset(16);
        end
      join
      model.threshold = threshold;
      wait_on_after_reset("power-up after a core reset during a write");
      expect_register(REG_ALARM_THRESHOLD, threshold, "threshold written across a core reset");
      probe_threshold();
    end

    // hresetn across a write
    for (int offset = 0; offset < 8; offset++) begin
      phase = PHASE_DOWN;
      void'(new_group(GROUP_DOWN));
      fork
        ahb.write(REG_ALARM_THRESHOLD, 32'd5, status);
        begin
          repeat (offset) @(negedge hclk);
          pulse_hclk_reset(8);
        end
      join
      wait_hclk(2);
      expect_register(REG_ALARM_THRESHOLD, 32'd0, "threshold after hresetn during its write");
      wait_state(SEQ_OFF, 40000, "power-down after hresetn during a write");
      phase = PHASE_OFF;
      current_group = 0;
      // core copy back to 0
      model.threshold = 0;
      write_register(REG_HASH_KEY_LO, key[31:0]);
      write_register(REG_HASH_KEY_HI, key[63:32]);
      power_up();
      probe_threshold();
    end
    traffic_enable = 0;
    drain();
    write_register(REG_ALARM_THRESHOLD, 32'd3);
    model.threshold = 3;
    power_down();

    // core reset across a status read
    for (int offset = 0; offset < 14; offset++) begin
      fork
        read_status_any("status read cut by a core reset", value, status);
        begin
          wait_cycles(offset);
          pulse_core_reset(16);
        end
      join
      wait_refreshed("core reset during a status read");
      expect_register(REG_STATUS, 32'h0000_0020, "STATUS after a core reset during a status read");
      check_count_registers("core reset during a status read");
    end

    // hresetn across a status read
    traffic_enable = 1;
    wait_cycles(50);
    traffic_enable = 0;
    drain();
    for (int offset = 0; offset < 10; offset++) begin
      fork
        ahb.read(REG_DESC_COUNT, value, status);
        begin
          repeat (offset) @(negedge hclk);
          pulse_hclk_reset(8);
        end
      join
      wait_hclk(2);
      expect_register(REG_DESC_COUNT, 32'(board.accepted_since_reset), "DESC_COUNT in the first read after hresetn");
      wait_refreshed("hresetn during a status read");
      expect_register(REG_STATUS, 32'h0000_0020, "STATUS after hresetn during a status read");
    end
    check_count_registers("resets");
  endtask

  // register access
  task automatic test_registers();
    bit [11:0] rw_address [7];
    bit [31:0] rw_mask [7];
    bit [31:0] patterns [4];
    bit [31:0] value;
    bit [11:0] unmapped [5];
    bit [11:0] read_only [7];
    int status;
    tcp_flow flows [$];
    tcp_flow flow;
    bit [63:0] first_key;
    bit [63:0] second_key;
    int partition;
    int set;

    rw_address = '{REG_CTRL, REG_HASH_KEY_LO, REG_HASH_KEY_HI, REG_SWEEP_INTERVAL, REG_AGE_LIMIT,
                   REG_ALARM_THRESHOLD, REG_IRQ_ENABLE};
    rw_mask = '{32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'hFF, 32'hFFFF_FFFF, 32'h1};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0};
    unmapped = '{12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    read_only = '{REG_STATUS, REG_ALARM_BUCKET_LO, REG_ALARM_BUCKET_HI, REG_DESC_COUNT, REG_BYPASS_COUNT,
                  REG_LOST_COUNT, REG_EVICT_COUNT};

    // reset values
    wait_refreshed("reset");
    foreach (rw_address[index])
      expect_register(rw_address[index], 32'h0, "reset value");
    expect_register(REG_STATUS, 32'h0000_0020, "STATUS reset value");
    expect_register(REG_ALARM_PENDING, 32'h0, "ALARM_PENDING reset value");
    expect_register(REG_ALARM_BUCKET_LO, 32'h0, "ALARM_BUCKET_LO reset value");
    expect_register(REG_ALARM_BUCKET_HI, 32'h0, "ALARM_BUCKET_HI reset value");
    expect_register(REG_DESC_COUNT, 32'h0, "DESC_COUNT reset value");
    expect_register(REG_BYPASS_COUNT, 32'h0, "BYPASS_COUNT reset value");
    expect_register(REG_LOST_COUNT, 32'h0, "LOST_COUNT reset value");
    expect_register(REG_EVICT_COUNT, 32'h0, "EVICT_COUNT reset value");
    if (irq_alarm || pwr_trk_en)
      board.error("irq_alarm or pwr_trk_en high after reset");

    // write and read back
    foreach (patterns[pattern]) begin
      for (int index = 1; index < 7; index++)
        write_register(rw_address[index], patterns[pattern] ^ 32'(index));
      for (int index = 1; index < 7; index++)
        expect_register(rw_address[index], (patterns[pattern] ^ 32'(index)) & rw_mask[index], "read-back");
    end
    for (int index = 1; index < 7; index++)
      write_register(rw_address[index], 32'h0);

    // read-only and unmapped
    foreach (read_only[index])
      write_register(read_only[index], 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0000_0020, "STATUS after a write");
    expect_register(REG_DESC_COUNT, 32'h0, "DESC_COUNT after a write");
    expect_register(REG_EVICT_COUNT, 32'h0, "EVICT_COUNT after a write");
    expect_register(REG_ALARM_BUCKET_LO, 32'h0, "ALARM_BUCKET_LO after a write");
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hDEAD_BEEF);
      expect_register(unmapped[index], 32'h0, "unmapped address");
    end
    write_register(REG_ALARM_PENDING, 32'hFF);
    expect_register(REG_ALARM_PENDING, 32'h0, "ALARM_PENDING cannot be set by a write");

    // other sizes
    for (int size = 0; size < 8; size++) begin
      bit [31:0] unused;
      if (size == 2)
        continue;
      ahb.transfer(1, REG_ALARM_THRESHOLD, 32'h1234_5678, 3'(size), unused, status);
      if (status != 1)
        board.error($sformatf("write of size %0d got status %0d, expected ERROR", size, status));
      ahb.transfer(0, REG_ALARM_THRESHOLD, 32'h0, 3'(size), unused, status);
      if (status != 1)
        board.error($sformatf("read of size %0d got status %0d, expected ERROR", size, status));
    end
    expect_register(REG_ALARM_THRESHOLD, 32'h0, "threshold after writes of other sizes");

    // pipelined transfers
    begin
      bit write_flag [8];
      bit [11:0] address [8];
      bit [31:0] write_data [8];
      bit [31:0] read_data [8];
      int statuses [8];
      write_flag = '{1, 1, 0, 0, 1, 0, 0, 0};
      address = '{REG_ALARM_THRESHOLD, REG_AGE_LIMIT, REG_ALARM_THRESHOLD, REG_STATUS, REG_SWEEP_INTERVAL,
                  REG_DESC_COUNT, REG_AGE_LIMIT, REG_SWEEP_INTERVAL};
      write_data = '{32'h0000_BEEF, 32'h0000_01A5, 0, 0, 32'h0012_3456, 0, 0, 0};
      ahb.pipelined(8, write_flag, address, write_data, read_data, statuses);
      foreach (statuses[index])
        if (statuses[index] != 0)
          board.error($sformatf("pipelined transfer %0d ended with status %0d", index, statuses[index]));
      if (read_data[2] != 32'h0000_BEEF || read_data[3] != 32'h0000_0020 || read_data[5] != 32'h0 ||
          read_data[6] != 32'h0000_00A5 || read_data[7] != 32'h0012_3456)
        board.error($sformatf("pipelined reads %08h %08h %08h %08h %08h", read_data[2], read_data[3], read_data[5],
                              read_data[6], read_data[7]));
      write_register(REG_ALARM_THRESHOLD, 32'h0);
      write_register(REG_AGE_LIMIT, 32'h0);
      write_register(REG_SWEEP_INTERVAL, 32'h0);
    end

    // refresh before power-up
    first_key = {$urandom(), $urandom()};
    write_register(REG_HASH_KEY_LO, first_key[31:0]);
    write_register(REG_HASH_KEY_HI, first_key[63:32]);
    write_register(REG_ALARM_THRESHOLD, 32'd1);
    model.key = first_key;
    model.threshold = 1;
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 70;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 70;
    payload_max = 100;
    power_up();
    value = 0;
    read_status(value);
    if (value != 32'h0000_002C)
      board.error($sformatf("STATUS %08h while on, expected 0000002C", value));

    // one alarm per partition
    for (int target = 0; target < 8; target++) begin
      segment_t segment;
      flow = flow_to(target, -1, 0, 0);
      segment = flow.make(0, PSH, 0, 0, 0);
      push_single(segment);
    end
    drain();
    if (alarm_expected != 8'hFF)
      board.error($sformatf("bench: alarms expected in %02h only", alarm_expected));
    check_alarm_registers("one alarm per partition, irq disabled", 0);
    write_register(REG_IRQ_ENABLE, 32'h1);
    wait_hclk(3);
    check_alarm_registers("irq enabled", 1);
    clear_alarms(8'h00);
    check_alarm_registers("RW1C write of 0", 1);
    clear_alarms(8'h5A);
    check_alarm_registers("RW1C write of 5A", 1);
    clear_alarms(8'hA5);
    check_alarm_registers("RW1C write of A5", 1);

    // eviction under the key
    partition = $urandom_range(0, 7);
    set = $urandom_range(0, 255);
    for (int member = 0; member < 10; member++) begin
      flow = flow_to(partition, set, 0, 0);
      flows.push_back(flow);
    end
    for (int step = 0; step < 3; step++)
      for (int member = 0; member < 8; member++)
        push_single(flows[member].step(0));
    push_single(flows[8].step(0));
    drain();

    // key written while on
    second_key = {$urandom(), $urandom()};
    write_register(REG_HASH_KEY_LO, second_key[31:0]);
    write_register(REG_HASH_KEY_HI, second_key[63:32]);
    expect_register(REG_HASH_KEY_LO, second_key[31:0], "key written while on");
    wait_cycles(100);
    for (int step = 0; step < 2; step++)
      push_single(flows[8].step(0));
    push_single(flows[9].step(0));
    for (int member = 1; member < 8; member++)
      push_single(flows[member].data(0, 10));
    drain();
    clear_alarms(alarm_expected);
    power_down();
    model.key = second_key;
    power_up();
    flows.delete();
    partition = $urandom_range(0, 7);
    set = $urandom_range(0, 255);
    for (int member = 0; member < 9; member++) begin
      flow = flow_to(partition, set, 0, 0);
      flows.push_back(flow);
    end
    for (int step = 0; step < 3; step++)
      for (int member = 0; member < 8; member++)
        push_single(flows[member].step(0));
    push_single(flows[8].step(0));
    drain();
    if (board.evict_total < 3)
      board.error($sformatf("bench: %0d eviction records, expected 3", board.evict_total));
    clear_alarms(alarm_expected);

    // clear during power-up
    expect_register(REG_CTRL, 32'h1, "CTRL while on");
    power_down();
    expect_register(REG_CTRL, 32'h0, "CTRL after power-down");
    write_register(REG_CTRL, 32'h1);
    wait_cycles(20);
    write_register(REG_CTRL, 32'h0);
    wait_state(SEQ_OFF, 20000, "clear during power-up");
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h0000_0020, "STATUS off");

    // clear in POWER_UP, RESET and CLEAR
    for (int delay = 0; delay <= 180; delay += 12) begin
      write_register(REG_CTRL, 32'h1);
      wait_cycles(delay);
      write_register(REG_CTRL, 32'h0);
      wait_state(SEQ_OFF, 20000, "clear during power-up");
      while (pwr_trk_good)
        @(posedge clk_core);
      wait_cycles(20);
      if (pwr_trk_en)
        board.error($sformatf("pwr_trk_en high after a clear %0d cycles into the power-up", delay));
      expect_register(REG_STATUS, 32'h0000_0020, "STATUS after a clear during power-up");
    end
    check_count_registers("registers");
    run_phase("other slave waits");
  endtask

  // register access behind another slave's wait states, in random order with IDLE transfers. The
  // domain is off and quiet, and the expected values start from a plain read of every word.
  task automatic phase_other_slave_waits();
    bit [31:0] mask [16];
    bit [31:0] image [16];
    bit [31:0] saved [16];
    bit [31:0] other_image [16];
    bit [31:0] expected [$];
    int kinds [$];
    ahb_transfer_t slots [$];
    ahb_transfer_t slot;
    int choice;
    int index;
    int kind;
    string access_name [4];

    mask = '{default: 32'h0};
    mask[2] = 32'hFFFF_FFFF;
    mask[3] = 32'hFFFF_FFFF;
    mask[4] = 32'h00FF_FFFF;
    mask[5] = 32'h0000_00FF;
    mask[6] = 32'hFFFF_FFFF;
    mask[7] = 32'h0000_0001;
    for (int word = 0; word < 16; word++)
      read_register(12'(4 * word), image[word]);
    saved = image;

    // every word of the other slave written first
    slot = '{default: 0};
    slot.size = 3'd2;
    slot.write = 1;
    for (int word = 0; word < 16; word++) begin
      slot.address = AHB_OTHER_BASE + 16'(4 * word);
      slot.write_data = $urandom();
      other_image[word] = slot.write_data;
      slots.push_back(slot);
      kinds.push_back(ACCESS_OTHER);
      expected.push_back(0);
    end

    for (int count = 0; count < 400; count++) begin
      slot = '{default: 0};
      slot.size = 3'd2;
      slot.write_data = $urandom();
      choice = $urandom_range(0, 99);
      if (choice < 30) begin
        // other slave
        index = $urandom_range(0, 15);
        slot.address = AHB_OTHER_BASE + 16'(4 * index);
        slot.write = $urandom_range(0, 1);
        kind = ACCESS_OTHER;
        expected.push_back(other_image[index]);
        if (slot.write)
          other_image[index] = slot.write_data;
      end
      else if (choice < 40) begin
        // idle, at either slave
        slot.idle = 1;
        slot.write = $urandom_range(0, 1);
        slot.address = $urandom_range(0, 1) ? 16'(4 * $urandom_range(0, 15)) : AHB_OTHER_BASE;
        kind = ACCESS_IDLE;
        expected.push_back(0);
      end
      else begin
        choice = $urandom_range(0, 99);

        // register read, unmapped words included
        if (choice < 30) begin
          index = $urandom_range(0, 13);
          index = index == 1 ? 0 : index;
          slot.address = index > 11 ? 16'(12'h040 + 4 * $urandom_range(0, 1007)) : 16'(4 * index);
        end

        // core read
        else if (choice < 60) begin
          index = $urandom_range(11, 15);
          index = index == 11 ? 1 : index;
          slot.address = 16'(4 * index);
        end

        // write to any word but CTRL
        else if (choice < 90) begin
          slot.write = 1;
          index = $urandom_range(1, 17);
          slot.address = index > 15 ? 16'(12'h040 + 4 * $urandom_range(0, 1007)) : 16'(4 * index);
        end

        // another size
        else begin
          slot.write = $urandom_range(0, 1);
          slot.size = 3'($urandom_range(3, 9));
          slot.address = 16'(4 * $urandom_range(0, 15));
        end

        kind = access_kind(slot.write, slot.address[11:0], slot.size);
        index = slot.address[11:6] == 0 ? int'(slot.address[5:2]) : -1;
        expected.push_back(index < 0 ? 32'h0 : image[index]);
        if (kind == ACCESS_WRITE && index >= 0) begin
          if (index == 8)
            image[index] = image[index] & ~slot.write_data;
          else
            image[index] = (image[index] & ~mask[index]) | (slot.write_data & mask[index]);
        end
      end
      slots.push_back(slot);
      kinds.push_back(kind);
    end

    ahb.issue(slots);

    // every transfer's response, data and wait states
    foreach (slots[number]) begin
      string what;
      int status;
      int waits;
      what = $sformatf("other slave waits, transfer %0d at %04h", number, slots[number].address);
      status = kinds[number] == ACCESS_SIZE ? 1 : 0;
      waits = kinds[number] == ACCESS_SIZE ? 1 : 0;
      if (kinds[number] == ACCESS_OTHER)
        waits = slots[number].address[5:2];
      if (slots[number].status != status)
        board.error($sformatf("%s: status %0d, expected %0d", what, slots[number].status, status));
      if ((kinds[number] == ACCESS_REGISTER || kinds[number] == ACCESS_CORE || kinds[number] == ACCESS_OTHER)
          && !slots[number].write && slots[number].read_data !== expected[number])
        board.error($sformatf("%s: read %08h, expected %08h", what, slots[number].read_data, expected[number]));
      if (kinds[number] == ACCESS_CORE) begin
        if (slots[number].waits < 1 || slots[number].waits > 20)
          board.error($sformatf("%s: core read with %0d wait states", what, slots[number].waits));
      end
      else if (slots[number].waits != waits)
        board.error($sformatf("%s: %0d wait states, expected %0d", what, slots[number].waits, waits));
    end

    // each case seen on the bus
    access_name = '{"register read", "core read", "write", "transfer of another size"};
    if (held_idle == 0)
      board.error("bench: HREADY never low while this block is idle");
    if (held_after_transfer == 0)
      board.error("bench: HREADY never low right after a transfer of this block");
    foreach (held_address[access])
      if (held_address[access] == 0)
        board.error($sformatf("bench: HREADY never low in the address phase of a %s", access_name[access]));

    for (int word = 2; word < 8; word++)
      write_register(12'(4 * word), saved[word]);
  endtask

  // parked descriptor
  task automatic test_starvation();
    tcp_flow targets [$];
    tcp_flow others [8][$];
    tcp_flow flow;
    bit [15:0] parked_tags [$];
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd0, 0);
    verdict_ready_mode = READY_HIGH;
    evict_ready_mode = READY_HIGH;
    payload_max = 0;
    power_up();
    for (int partition = 0; partition < 8; partition++)
      for (int index = 0; index < 12; index++) begin
        flow = flow_to(partition, -1, 0, 0);
        others[partition].push_back(flow);
      end
    for (int round = 0; round < 8; round++) begin
      int target;
      int first;
      int second;
      target = round;
      drain();
      parked_tags.delete();

      // burst to one partition
      for (int index = 0; index < 8; index++) begin
        push_pair(others[target][index % 12].data(0, 0), 1, others[target][(index + 5) % 12].data(1, 0), 1);
        parked_tags.push_back(last_tag[0]);
        parked_tags.push_back(last_tag[1]);
      end

      // pairs to the others
      for (int index = 0; index < 120; index++) begin
        do
          first = $urandom_range(0, 7);
        while (first == target);
        do
          second = $urandom_range(0, 7);
        while (second == target);
        push_pair(others[first][$urandom_range(0, 11)].data(0, 0), 1, others[second][$urandom_range(0, 11)].data(1, 0), 1);
      end
      drain();
      foreach (parked_tags[index]) begin
        if (board.observed[parked_tags[index]].latency > 64)
          board.error($sformatf("starvation: tag %04h of partition %0d waited %0d cycles", parked_tags[index], target,
                                board.observed[parked_tags[index]].latency));
      end
    end
    $display("starvation: largest latency of a burst partition %0d cycles", board.latency_max);

    // output 1 alone. Two verdicts of partition 0 fill verdict0, which then stays low, so every
    // other verdict leaves on verdict1, whose round-robin must reach a burst partition among five
    // busy ones. A fair choice sends the burst's 8 verdicts within about 60 cycles; one that skips
    // partition 5 holds them until the busy partitions' 240 verdicts have left.
    verdict_held = 1;
    held_output = 0;
    held_high = 0;
    held_left = 1000000;
    push_pair(others[0][0].data(0, 0), 1, others[0][1].data(1, 0), 1);
    wait_cycles(40);
    parked_tags.delete();
    for (int index = 0; index < 4; index++) begin
      push_pair(others[5][index].data(0, 0), 1, others[5][index + 6].data(1, 0), 1);
      parked_tags.push_back(last_tag[0]);
      parked_tags.push_back(last_tag[1]);
    end
    for (int index = 0; index < 120; index++) begin
      int first;
      int second;
      do
        first = $urandom_range(1, 7);
      while (first == 5);
      do
        second = $urandom_range(1, 7);
      while (second == 5);
      push_pair(others[first][$urandom_range(0, 11)].data(0, 0), 1, others[second][$urandom_range(0, 11)].data(1, 0), 1);
    end
    wait_cycles(600);
    verdict_held = 0;
    drain();
    begin
      longint waited_most;
      waited_most = 0;
      foreach (parked_tags[index]) begin
        if (!board.observed[parked_tags[index]].resolved)
          board.error($sformatf("starvation: tag %04h of partition 5 got no verdict with verdict0 stopped", parked_tags[index]));
        else if (board.observed[parked_tags[index]].latency > waited_most)
          waited_most = board.observed[parked_tags[index]].latency;
      end
      if (waited_most > 150)
        board.error($sformatf("starvation: with verdict0 stopped a tag of burst partition 5 waited %0d cycles", waited_most));
      $display("starvation: with verdict0 stopped, largest latency of burst partition 5 %0d cycles", waited_most);
    end
    check_count_registers("starvation");
  endtask

  // test mode
  task automatic test_test_mode();
    bit [31:0] value;
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd0, 0);
    verdict_ready_mode = READY_RANDOM;
    verdict_ready_percent = 70;
    evict_ready_mode = READY_RANDOM;
    evict_ready_percent = 70;
    payload_max = 100;
    syn_guard = 1;
    traffic_kind = TRAFFIC_MIX;
    bubble_percent = 20;

    // bypass while off
    traffic_enable = 1;
    wait_cycles(400);
    traffic_enable = 0;
    drain();
    if (pwr_trk_en)
      board.error("pwr_trk_en high while off");

    // forced enable
    monitor_enable = 0;
    verdict_ready_mode = READY_LOW;
    evict_ready_mode = READY_LOW;
    wait_cycles(4);
    test_mode = 1;
    wait_cycles(3);
    for (int index = 0; index < 50; index++) begin
      if (!pwr_trk_en)
        board.error("pwr_trk_en low in test mode");
      @(posedge clk_core);
    end
    test_mode = 0;
    wait_cycles(3);
    if (pwr_trk_en)
      board.error("pwr_trk_en still high after test mode while off");

    // both resets
    board.core_reset();
    apply_resets(16, 8);
    verdict_ready_mode = READY_RANDOM;
    evict_ready_mode = READY_RANDOM;
    monitor_enable = 1;
    wait_cycles(20);
    configure({$urandom(), $urandom()}, 24'd0, 8'd0, 32'd0, 0);
    traffic_enable = 1;
    power_up();
    wait_cycles(1500);
    traffic_enable = 0;
    drain();
    check_count_registers("test_mode");
    power_down();
  endtask



  // the directed phases run as processes of their own, because one process that holds every run
  // makes a C++ function too large to compile in reasonable time.
  string phase_name;
  event  phase_start;
  event  phase_done;

  task automatic run_phase(string name);
    phase_name = name;
    -> phase_start;
    @(phase_done);
  endtask

  initial forever begin
    @(phase_start);
    if (phase_name == "protocol cases") begin
      phase_protocol_cases();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "bucket windows") begin
      phase_bucket_windows();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "threshold bits") begin
      phase_threshold_bits();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "mark order") begin
      phase_mark_order();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "victim ages") begin
      phase_victim_ages();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "evictions everywhere") begin
      phase_evictions_everywhere();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "fill") begin
      phase_fill();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "order at the switch") begin
      phase_switch_order();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "key change") begin
      phase_key_change();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "evictions at the stop") begin
      phase_evictions_at_stop();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "sweep visits") begin
      phase_sweep_visits();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "sweep floods") begin
      phase_sweep_floods();
      -> phase_done;
    end
  end

  initial forever begin
    @(phase_start);
    if (phase_name == "other slave waits") begin
      phase_other_slave_waits();
      -> phase_done;
    end
  end

  initial begin
    int seed;
    rst_core_n = 0;
    hresetn = 0;
    desc0_valid = 0;
    desc1_valid = 0;
    desc0_data = '0;
    desc1_data = '0;
    verdict0_ready = 0;
    verdict1_ready = 0;
    evict_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    regulator_fault = 0;
    cycle = 0;
    hclk_cycle = 0;
    phase = PHASE_OFF;
    current_group = 0;
    group_count = 0;
    neutral_request = 0;
    presented_neutral = 1;
    monitor_enable = 1;
    traffic_kind = TRAFFIC_NONE;
    bubble_percent = 0;
    payload_max = 0;
    verdict_ready_mode = READY_HIGH;
    verdict_ready_percent = 100;
    verdict_held = 0;
    held_output = 0;
    held_high = 0;
    held_left = 0;
    switch_share = 0;
    evict_ready_mode = READY_HIGH;
    evict_ready_percent = 100;
    ready_toggle = 0;
    stop_armed = 0;
    drain_start_cycle = -1;
    enable_fall_cycle = -1;
    ready_low_start = 0;
    ready_low_length = 0;
    window_open = 0;
    window_cycles = 0;
    window_accepted = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_was_reset = 0;
    core_reset_acted = 0;
    hclk_low_edges = 0;
    hclk_high_edges = 0;
    hclk_was_reset = 0;
    hold_check0 = 0;
    hold_check1 = 0;
    hold_check_evict = 0;
    alarm_expected = 0;
    shadow_threshold = 0;
    shadow_enable = 0;
    syn_guard = 0;
    core_release_cycle = 0;
    reset_reported = 0;
    good_rise_cycle = -1;
    good_seen = 0;
    next_tag = 0;
    for (int partition = 0; partition < 8; partition++) begin
      alarm_expected_bucket[partition] = 0;
      alarm_event_count[partition] = 0;
    end
    for (int tag = 0; tag < 65536; tag++)
      tag_queued[tag] = 0;
    model = new();
    board = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_tag=%h", trace_tag))
      trace_tag = -1;
    trace_all = $test$plusargs("trace_all");
    void'($urandom(seed));
    case (test_name)
      "aging": watchdog_ns = 120000;
      "resets": watchdog_ns = 200000;
      "power": watchdog_ns = 400000;
      default: watchdog_ns = 80000;
    endcase
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    startup();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "partition": test_partition();
      "races": test_races();
      "flood": test_flood();
      "aging": test_aging();
      "evict_stall": test_evict_stall();
      "power": test_power();
      "resets": test_resets();
      "registers": test_registers();
      "starvation": test_starvation();
      "test_mode": test_test_mode();
      default: board.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

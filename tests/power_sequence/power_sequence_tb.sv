`timescale 1ns/1ps

// The enable of one clamp group, forced open by +open_clamp. Synthesis
// flattens the top and keeps the RTL name as an escaped identifier.
`ifndef OPEN_CLAMP_ENABLE
`ifdef NETLIST
`define OPEN_CLAMP_ENABLE dut.\u_return_slice_3.clamp_enable
`else
`define OPEN_CLAMP_ENABLE dut.u_return_slice_3.clamp_enable
`endif
`endif

// Every output port of one partition is unknown while its rail is not up.
`define ISOLATE_PARTITION(k) \
  initial begin \
    forever begin \
      if (!rail_on) begin \
        force dut.u_partition_``k.req_credit = 1'bx; \
        force dut.u_partition_``k.verdict_valid = 1'bx; \
        force dut.u_partition_``k.verdict_data = 'x; \
        force dut.u_partition_``k.evict_valid = 1'bx; \
        force dut.u_partition_``k.evict_data = 'x; \
        force dut.u_partition_``k.alarm_valid = 1'bx; \
        force dut.u_partition_``k.alarm_bucket = 'x; \
        force dut.u_partition_``k.idle = 1'bx; \
        force dut.u_partition_``k.scan_out = 1'bx; \
      end else begin \
        release dut.u_partition_``k.req_credit; \
        release dut.u_partition_``k.verdict_valid; \
        release dut.u_partition_``k.verdict_data; \
        release dut.u_partition_``k.evict_valid; \
        release dut.u_partition_``k.evict_data; \
        release dut.u_partition_``k.alarm_valid; \
        release dut.u_partition_``k.alarm_bucket; \
        release dut.u_partition_``k.idle; \
        release dut.u_partition_``k.scan_out; \
      end \
      @(rail_on); \
    end \
  end

// The clamp outputs of one partition are 0 while its rail is not up, and
// after reset their valid and status bits are never unknown, nor the data
// that a valid bit qualifies. RTL names, so netlist runs leave this out.
`define CHECK_CLAMPS(k) \
  always @(negedge clk_core) begin \
    #(SAMPLE_NS); \
    clamped[k] = {dut.u_request_slice_``k.credit_clamped, \
                  dut.u_return_slice_``k.verdict_valid_clamped, \
                  dut.u_return_slice_``k.verdict_data_clamped, \
                  dut.u_return_slice_``k.evict_valid_clamped, \
                  dut.u_return_slice_``k.evict_data_clamped, \
                  dut.u_return_slice_``k.alarm_valid_clamped, \
                  dut.u_return_slice_``k.alarm_bucket_clamped, \
                  dut.u_return_slice_``k.idle_clamped, \
                  dut.u_return_slice_``k.scan_out_clamped}; \
    if (checking \
        && ((!rail_on && clamped[k] !== '0) \
            || unknown({dut.u_request_slice_``k.credit_clamped, \
                        dut.u_return_slice_``k.verdict_valid_clamped, \
                        dut.u_return_slice_``k.evict_valid_clamped, \
                        dut.u_return_slice_``k.alarm_valid_clamped, \
                        dut.u_return_slice_``k.idle_clamped}) \
            || (dut.u_return_slice_``k.verdict_valid_clamped === 1'b1 \
                && unknown(dut.u_return_slice_``k.verdict_data_clamped)) \
            || (dut.u_return_slice_``k.evict_valid_clamped === 1'b1 \
                && unknown(dut.u_return_slice_``k.evict_data_clamped)) \
            || (dut.u_return_slice_``k.alarm_valid_clamped === 1'b1 \
                && unknown(dut.u_return_slice_``k.alarm_bucket_clamped)))) begin \
      clamp_errors++; \
      if (clamp_errors <= 5) \
        $display("ERROR %0t: clamps of partition %0d give %h with the rail %s", \
                 $time, k, clamped[k], rail_on ? "on" : "off"); \
    end \
  end

module power_sequence_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real SAMPLE_NS = 0.2;

  // regulator ramps
  localparam real REGULATOR_STEP_NS = 1.0;
  localparam int  RAMP_UP_STEPS = 120;
  localparam int  RAMP_DOWN_STEPS = 30;

  // phases of the run, by what the testbench has seen of the sequencer
  localparam int PHASE_OFF = 0;
  localparam int PHASE_POWER_UP = 1;
  localparam int PHASE_ON = 2;
  localparam int PHASE_POWER_DOWN = 3;

  // descriptor kinds
  localparam int KIND_SYN = 1;
  localparam int KIND_ACK_OUTSIDE = 2;
  localparam int KIND_ACK_INSIDE = 3;

  // verdict codes
  localparam logic [3:0] CODE_INSERT = 4'd1;
  localparam logic [3:0] CODE_MISS = 4'd3;
  localparam logic [3:0] CODE_BYPASS = 4'd8;
  localparam logic [3:0] CODE_MISS_INSIDE = 4'd9;

  // registers
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_HASH_KEY_LO = 12'h008;
  localparam logic [11:0] ADDRESS_HASH_KEY_HI = 12'h00C;
  localparam logic [11:0] ADDRESS_SWEEP_INTERVAL = 12'h010;
  localparam logic [11:0] ADDRESS_AGE_LIMIT = 12'h014;
  localparam logic [11:0] ADDRESS_ALARM_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] ADDRESS_ALARM_PENDING = 12'h020;
  localparam logic [11:0] ADDRESS_DESC_COUNT = 12'h030;
  localparam logic [11:0] ADDRESS_BYPASS_COUNT = 12'h034;
  localparam logic [11:0] ADDRESS_LOST_COUNT = 12'h038;

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_ON = 3'd4;

  // run lengths in clk_core cycles
  localparam int OFF_CYCLES = 400;
  localparam int ON_CYCLES = 1200;
  localparam int SEQUENCE_LIMIT = 4000;
  localparam int DRAIN_LIMIT = 1000;
  localparam int RUN_LIMIT = 20000;

  // wait states of one AHB transfer, in hclk cycles
  localparam int AHB_WAIT_LIMIT = 256;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n;
  logic         hresetn;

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
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq_alarm;

  logic         pwr_trk_en;
  logic         pwr_trk_good;
  logic [9:0]   scan_out;

  // run state
  logic         rail_on;
  logic         checking;
  logic         traffic;
  int           phase;
  int           seed;
  int           open_clamp;

  // descriptors in flight, by tag
  logic [15:0]  next_tag;
  logic [1:0]   tag_kind [0:65535];
  logic [1:0]   tag_phase [0:65535];
  logic         tag_open [0:65535];
  logic [1:0]   lane_kind [0:1];
  logic [1:0]   lane_taken;

  // tallies
  int           accepted;
  int           outstanding;
  int           verdicts;
  int           bypass_verdicts;
  int           lost_verdicts;
  int           off_bypass_verdicts;
  int           on_table_verdicts;
  int           evictions;
  int           unknown_core;
  int           unknown_ahb;
  int           clamp_errors;
  logic [143:0] clamped [0:7];
  int           errors;
  int           core_cycles;

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(HCLK_HALF_NS) hclk = ~hclk;

  initial core_cycles = 0;
  always @(posedge clk_core) core_cycles++;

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
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq_alarm      (irq_alarm),
    .pwr_trk_en     (pwr_trk_en),
    .pwr_trk_good   (pwr_trk_good),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // regulator of VDD_TRK
  int ramp_up;
  int ramp_down;

  initial begin
    pwr_trk_good = 1'b0;
    ramp_up = 0;
    ramp_down = 0;
    forever begin
      #(REGULATOR_STEP_NS);
      if (pwr_trk_en === 1'b1) begin
        ramp_down = 0;
        if (ramp_up < RAMP_UP_STEPS)
          ramp_up++;
        else
          pwr_trk_good = 1'b1;
      end else begin
        ramp_up = 0;
        if (pwr_trk_good && ramp_down < RAMP_DOWN_STEPS)
          ramp_down++;
        else
          pwr_trk_good = 1'b0;
      end
    end
  end

  // The rail is taken as lost from the moment the enable falls, before
  // power-good follows, so the clamps must already be closed by then.
  assign rail_on = (pwr_trk_en === 1'b1) && (pwr_trk_good === 1'b1);

  `ISOLATE_PARTITION(0)
  `ISOLATE_PARTITION(1)
  `ISOLATE_PARTITION(2)
  `ISOLATE_PARTITION(3)
  `ISOLATE_PARTITION(4)
  `ISOLATE_PARTITION(5)
  `ISOLATE_PARTITION(6)
  `ISOLATE_PARTITION(7)

`ifndef NETLIST
  `CHECK_CLAMPS(0)
  `CHECK_CLAMPS(1)
  `CHECK_CLAMPS(2)
  `CHECK_CLAMPS(3)
  `CHECK_CLAMPS(4)
  `CHECK_CLAMPS(5)
  `CHECK_CLAMPS(6)
  `CHECK_CLAMPS(7)
`endif

  // Icarus gives $isunknown of a concatenation as 1, so the bits are reduced
  function automatic logic unknown(input logic [255:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  // descriptor of a fresh connection
  function automatic logic [223:0] make_descriptor(input logic [15:0] tag, input int kind);
    logic [31:0] src_addr;
    logic [31:0] dst_addr;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  flags;
    logic        direction;
    src_addr = $urandom;
    src_port = $urandom;
    dst_port = 16'd443;
    // acknowledgments go to four destinations, so their buckets reach the alarm
    if (kind == KIND_SYN)
      dst_addr = $urandom;
    else
      dst_addr = 32'h0A00_0010 + $urandom_range(0, 3);
    flags = (kind == KIND_SYN) ? 8'h02 : 8'h10;
    direction = (kind == KIND_ACK_INSIDE);
    make_descriptor = '0;
    make_descriptor[31:0] = src_addr;
    make_descriptor[63:32] = dst_addr;
    make_descriptor[79:64] = src_port;
    make_descriptor[95:80] = dst_port;
    make_descriptor[127:96] = $urandom;
    make_descriptor[159:128] = $urandom;
    make_descriptor[175:160] = 16'd0;
    make_descriptor[191:176] = 16'hFFFF;
    make_descriptor[199:192] = flags;
    make_descriptor[200] = direction;
    make_descriptor[216:201] = tag;
    make_descriptor[220:217] = 4'd7;
    make_descriptor[221] = (kind == KIND_SYN);
  endfunction

  function automatic int pick_kind();
    int draw;
    draw = $urandom_range(0, 9);
    if (draw < 5)
      pick_kind = KIND_SYN;
    else if (draw < 8)
      pick_kind = KIND_ACK_OUTSIDE;
    else
      pick_kind = KIND_ACK_INSIDE;
  endfunction

  // next descriptor of one lane, or none
  task automatic load_lane(input int lane);
    int kind;
    logic [223:0] data;
    if (traffic && $urandom_range(0, 9) < 7) begin
      kind = pick_kind();
      data = make_descriptor(next_tag, kind);
      lane_kind[lane] = kind;
      next_tag = next_tag + 1'b1;
      if (lane == 0) begin
        desc0_valid = 1'b1;
        desc0_data = data;
      end else begin
        desc1_valid = 1'b1;
        desc1_data = data;
      end
    end else if (lane == 0) begin
      desc0_valid = 1'b0;
      desc0_data = 'x;
    end else begin
      desc1_valid = 1'b0;
      desc1_data = 'x;
    end
  endtask

  task automatic record_accept(input logic [223:0] data, input int kind);
    logic [15:0] tag;
    tag = data[216:201];
    if (tag_open[tag]) begin
      $display("ERROR %0t: tag %0d accepted twice", $time, tag);
      errors++;
    end
    tag_open[tag] = 1'b1;
    tag_kind[tag] = kind;
    tag_phase[tag] = phase;
    accepted++;
    outstanding++;
  endtask

  function automatic logic [3:0] table_code(input int kind);
    case (kind)
      KIND_SYN: table_code = CODE_INSERT;
      KIND_ACK_OUTSIDE: table_code = CODE_MISS;
      default: table_code = CODE_MISS_INSIDE;
    endcase
  endfunction

  task automatic record_verdict(input int output_index, input logic [23:0] data);
    logic [15:0] tag;
    logic [3:0]  code;
    logic        lost;
    logic [3:0]  expected;
    tag = data[15:0];
    code = data[19:16];
    lost = data[21];
    verdicts++;
    if (code == CODE_BYPASS)
      bypass_verdicts++;
    if (lost)
      lost_verdicts++;
    if (unknown(data)) begin
      // counted by the unknown monitor
    end else if (!tag_open[tag]) begin
      $display("ERROR %0t: verdict%0d for tag %0d, which is not in flight", $time, output_index, tag);
      errors++;
    end else begin
      tag_open[tag] = 1'b0;
      outstanding--;
      expected = table_code(tag_kind[tag]);
      if (lost || data[23:22] != 2'b00) begin
        $display("ERROR %0t: verdict%0d tag %0d has lost or reserved bits set: %h", $time, output_index, tag, data);
        errors++;
      end
      case (tag_phase[tag])
        PHASE_OFF: begin
          if (code == CODE_BYPASS) begin
            off_bypass_verdicts++;
          end else begin
            $display("ERROR %0t: tag %0d accepted while off got code %0d, not BYPASS", $time, tag, code);
            errors++;
          end
        end
        PHASE_ON: begin
          if (code == expected) begin
            on_table_verdicts++;
          end else begin
            $display("ERROR %0t: tag %0d accepted while on got code %0d, expected %0d", $time, tag, code, expected);
            errors++;
          end
        end
        default: begin
          if (code != CODE_BYPASS && code != expected) begin
            $display("ERROR %0t: tag %0d accepted in a transition got code %0d", $time, tag, code);
            errors++;
          end
        end
      endcase
    end
  endtask

  // Inputs are driven at the falling edge and the outputs sampled shortly
  // after, so each sample describes the transfers of the next rising edge.
  always @(negedge clk_core) begin
    if (lane_taken[0])
      load_lane(0);
    if (lane_taken[1])
      load_lane(1);
    verdict0_ready = $urandom_range(0, 9) < 9;
    verdict1_ready = $urandom_range(0, 9) < 9;
    evict_ready = $urandom_range(0, 9) < 8;

    #(SAMPLE_NS);
    lane_taken = 2'b00;
    if (checking) begin
      if (unknown({desc0_ready, desc1_ready, verdict0_valid, verdict1_valid, evict_valid, pwr_trk_en})
          || (verdict0_valid === 1'b1 && unknown(verdict0_data))
          || (verdict1_valid === 1'b1 && unknown(verdict1_data))
          || (evict_valid === 1'b1 && unknown(evict_data))) begin
        unknown_core++;
        if (unknown_core <= 5)
          $display("ERROR %0t: unknown core output: ready %b%b verdict %b %h %b %h evict %b en %b",
                   $time, desc0_ready, desc1_ready, verdict0_valid, verdict0_data,
                   verdict1_valid, verdict1_data, evict_valid, pwr_trk_en);
      end
      if (desc0_valid && desc0_ready === 1'b1) begin
        record_accept(desc0_data, lane_kind[0]);
        lane_taken[0] = 1'b1;
      end
      if (desc1_valid && desc1_ready === 1'b1) begin
        record_accept(desc1_data, lane_kind[1]);
        lane_taken[1] = 1'b1;
      end
      if (verdict0_valid === 1'b1 && verdict0_ready)
        record_verdict(0, verdict0_data);
      if (verdict1_valid === 1'b1 && verdict1_ready)
        record_verdict(1, verdict1_data);
      if (evict_valid === 1'b1 && evict_ready)
        evictions++;
    end
    if (!desc0_valid)
      lane_taken[0] = 1'b1;
    if (!desc1_valid)
      lane_taken[1] = 1'b1;
  end

  always @(negedge hclk) begin
    #(SAMPLE_NS);
    if (checking && unknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq_alarm})) begin
      unknown_ahb++;
      if (unknown_ahb <= 5)
        $display("ERROR %0t: unknown AHB output: hreadyout %b hresp %b hrdata %h irq %b",
                 $time, ahb_hreadyout, ahb_hresp, ahb_hrdata, irq_alarm);
    end
  end

  // bounded wait for HREADYOUT
  task automatic wait_ready(input logic [11:0] address);
    int waited;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      #(SAMPLE_NS);
      waited++;
    end
    if (waited >= AHB_WAIT_LIMIT) begin
      $display("ERROR %0t: HREADYOUT stayed %b for %0d cycles at 0x%03h", $time, ahb_hreadyout, waited, address);
      errors++;
    end
  endtask

  // one AHB-Lite single transfer, driven at the falling edge of hclk
  task automatic ahb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    #(SAMPLE_NS);
    wait_ready(address);

    // data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'd0;
    #(SAMPLE_NS);
    wait_ready(address);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $display("ERROR %0t: AHB %s of 0x%03h got an error response", $time, write ? "write" : "read", address);
      errors++;
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'd0, value);
  endtask

  // poll STATUS until the sequencer shows a state
  task automatic wait_state(input logic [2:0] state, output int waited);
    logic [31:0] status;
    int start;
    start = $time;
    status = '1;
    waited = 0;
    while (status[2:0] !== state && waited < SEQUENCE_LIMIT) begin
      ahb_read(ADDRESS_STATUS, status);
      waited = int'(($time - start) / (2.0 * CORE_HALF_NS));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  logic [31:0] read_value;
  int          up_cycles;
  int          down_cycles;
  int          drain_cycles;
  int          desc_count;
  int          bypass_count;
  int          lost_count;
  logic [31:0] alarm_pending;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    open_clamp = $test$plusargs("open_clamp");
    $timeformat(-9, 1, " ns", 0);

    rst_core_n = 1'b0;
    hresetn = 1'b0;
    desc0_valid = 1'b0;
    desc1_valid = 1'b0;
    desc0_data = 'x;
    desc1_data = 'x;
    verdict0_ready = 1'b1;
    verdict1_ready = 1'b1;
    evict_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    checking = 1'b0;
    traffic = 1'b0;
    phase = PHASE_OFF;
    next_tag = 16'd1;
    lane_taken = 2'b11;
    accepted = 0;
    outstanding = 0;
    verdicts = 0;
    bypass_verdicts = 0;
    lost_verdicts = 0;
    off_bypass_verdicts = 0;
    on_table_verdicts = 0;
    evictions = 0;
    unknown_core = 0;
    unknown_ahb = 0;
    clamp_errors = 0;
    errors = 0;
    for (int tag = 0; tag < 65536; tag++)
      tag_open[tag] = 1'b0;

    // both resets at the specification's minimum lengths
    wait_core(16);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    @(posedge hclk);
    wait_core(4);
    checking = 1'b1;

    if (open_clamp) begin
      $display("forcing the enable of one clamp group open while the domain is off");
      force `OPEN_CLAMP_ENABLE = 1'b1;
    end

    // configuration, written while off
    ahb_write(ADDRESS_HASH_KEY_LO, 32'h3C5A_96E1);
    ahb_write(ADDRESS_HASH_KEY_HI, 32'h7F10_2B84);
    ahb_write(ADDRESS_SWEEP_INTERVAL, 32'd64);
    ahb_write(ADDRESS_AGE_LIMIT, 32'd255);
    ahb_write(ADDRESS_ALARM_THRESHOLD, 32'd4);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'd1);

    // off, with traffic
    traffic = 1'b1;
    wait_core(OFF_CYCLES);
    if (open_clamp)
      release `OPEN_CLAMP_ENABLE ;

    // power-up
    $display("%0t: CTRL.ENABLE set, %0d descriptors accepted", $time, accepted);
    phase = PHASE_POWER_UP;
    ahb_write(ADDRESS_CTRL, 32'd1);
    wait_state(STATE_ON, up_cycles);
    if (up_cycles >= SEQUENCE_LIMIT) begin
      $display("ERROR %0t: the domain did not reach ON within %0d cycles", $time, SEQUENCE_LIMIT);
      errors++;
    end else begin
      $display("%0t: domain ON after about %0d cycles", $time, up_cycles);
    end
    phase = PHASE_ON;

    // on, with traffic
    wait_core(ON_CYCLES);

    // power-down
    $display("%0t: CTRL.ENABLE cleared, %0d descriptors accepted", $time, accepted);
    phase = PHASE_POWER_DOWN;
    ahb_write(ADDRESS_CTRL, 32'd0);
    wait_state(STATE_OFF, down_cycles);
    while ((pwr_trk_en !== 1'b0 || pwr_trk_good !== 1'b0) && down_cycles < SEQUENCE_LIMIT) begin
      @(posedge clk_core);
      down_cycles++;
    end
    if (down_cycles >= SEQUENCE_LIMIT) begin
      $display("ERROR %0t: the domain did not reach OFF within %0d cycles", $time, SEQUENCE_LIMIT);
      errors++;
    end else begin
      $display("%0t: domain OFF after about %0d cycles", $time, down_cycles);
    end
    phase = PHASE_OFF;

    // off again, with traffic
    wait_core(OFF_CYCLES);
    traffic = 1'b0;
    drain_cycles = 0;
    while ((outstanding > 0 || desc0_valid || desc1_valid) && drain_cycles < DRAIN_LIMIT) begin
      wait_core(1);
      drain_cycles++;
    end
    wait_core(8);

    // the core's counters against the testbench's tallies
    ahb_read(ADDRESS_DESC_COUNT, read_value);
    desc_count = read_value;
    ahb_read(ADDRESS_BYPASS_COUNT, read_value);
    bypass_count = read_value;
    ahb_read(ADDRESS_LOST_COUNT, read_value);
    lost_count = read_value;
    ahb_read(ADDRESS_ALARM_PENDING, alarm_pending);
    if (desc_count != accepted || bypass_count != bypass_verdicts || lost_count != lost_verdicts) begin
      $display("ERROR: counters DESC %0d BYPASS %0d LOST %0d, testbench %0d %0d %0d",
               desc_count, bypass_count, lost_count, accepted, bypass_verdicts, lost_verdicts);
      errors++;
    end
    if (irq_alarm !== (alarm_pending[7:0] != 8'd0)) begin
      $display("ERROR: irq_alarm %b with ALARM_PENDING %02h", irq_alarm, alarm_pending[7:0]);
      errors++;
    end

    if (outstanding != 0) begin
      $display("ERROR: %0d descriptors got no verdict", outstanding);
      errors++;
    end
    if (off_bypass_verdicts < 100) begin
      $display("ERROR: only %0d BYPASS verdicts while off", off_bypass_verdicts);
      errors++;
    end
    if (on_table_verdicts < 500) begin
      $display("ERROR: only %0d table verdicts while on", on_table_verdicts);
      errors++;
    end

    $display("accepted %0d, verdicts %0d (BYPASS %0d, off %0d, table while on %0d), evictions %0d, alarms pending %02h",
             accepted, verdicts, bypass_verdicts, off_bypass_verdicts, on_table_verdicts, evictions, alarm_pending[7:0]);
    report();
  end

  // A design that never finishes its sequence still gets a verdict.
  initial begin
    wait (core_cycles == RUN_LIMIT);
    $display("ERROR %0t: the run did not end within %0d cycles, %0d descriptors accepted, %0d in flight",
             $time, RUN_LIMIT, accepted, outstanding);
    errors++;
    report();
  end

  task automatic report();
    $display("unknown samples: core outputs %0d, AHB outputs %0d; clamp samples in error %0d",
             unknown_core, unknown_ahb, clamp_errors);
    $display("%0d clk_core cycles", core_cycles);
    if (errors == 0 && unknown_core == 0 && unknown_ahb == 0 && clamp_errors == 0)
      $display("POWER-SEQUENCE PASS");
    else
      $display("POWER-SEQUENCE FAIL: %0d errors, %0d unknown samples, %0d clamp samples in error",
               errors, unknown_core + unknown_ahb, clamp_errors);
    $finish;
  endtask

endmodule

Connection-tracking domain: interface
=====================================

The connection-tracking domain has two levels, ``conntrack_top`` and the
table partition ``conntrack_partition`` that it places eight times. This
document gives the ports of both levels, the register map, the AHB
transfers, the order of transfers and the outcome of every collision, the
power control and the resets. The function is given in *Connection-tracking
domain: specification*.

Top ports
---------

All ports on ``clk_core`` are sampled and driven on its rising edge. The
valid/ready interfaces transfer when valid and ready are both high at an edge.
A source never withdraws or changes a valid transfer before it is taken.
Either descriptor lane may be valid alone. When both are taken in one cycle,
lane 0 is the older.

================== ===== ======= ========= ======== =================================================
Port               Dir   Width   Clock     Edge     Function
================== ===== ======= ========= ======== =================================================
clk_core           in    1                 north    core clock, 850 MHz
rst_core_n         in    1       async     west     core reset, active low
hclk               in    1                 west     AHB clock, 400 MHz, asynchronous to clk_core
hresetn            in    1       async     west     AHB reset, active low
desc0_valid        in    1       clk_core  north    descriptor lane 0 valid
desc0_ready        out   1       clk_core  north    pair ready (equal to desc1_ready)
desc0_data         in    224     clk_core  north    descriptor, lane 0 (older of a pair)
desc1_valid        in    1       clk_core  north    descriptor lane 1 valid
desc1_ready        out   1       clk_core  north    pair ready (equal to desc0_ready)
desc1_data         in    224     clk_core  north    descriptor, lane 1
verdict0_valid     out   1       clk_core  south    verdict output 0 valid
verdict0_ready     in    1       clk_core  south    verdict output 0 ready
verdict0_data      out   24      clk_core  south    verdict
verdict1_valid     out   1       clk_core  south    verdict output 1 valid
verdict1_ready     in    1       clk_core  south    verdict output 1 ready
verdict1_data      out   24      clk_core  south    verdict
evict_valid        out   1       clk_core  east     eviction record valid
evict_ready        in    1       clk_core  east     eviction record ready
evict_data         out   128     clk_core  east     eviction record
ahb_hsel           in    1       hclk      west     AHB-Lite slave select
ahb_haddr          in    12      hclk      west     byte address
ahb_htrans         in    2       hclk      west     transfer type
ahb_hwrite         in    1       hclk      west     write
ahb_hsize          in    3       hclk      west     transfer size, only 32-bit (2) is supported
ahb_hburst         in    3       hclk      west     burst type, not used
ahb_hprot          in    4       hclk      west     protection, not used
ahb_hready         in    1       hclk      west     previous transfer done
ahb_hwdata         in    32      hclk      west     write data
ahb_hreadyout      out   1       hclk      west     slave ready
ahb_hresp          out   1       hclk      west     error response
ahb_hrdata         out   32      hclk      west     read data
irq_alarm          out   1       hclk      west     alarm interrupt, from a register
pwr_trk_en         out   1       clk_core  west     VDD_TRK regulator enable
pwr_trk_good       in    1       async     west     VDD_TRK power good
scan_en            in    1                 west     scan shift enable
test_mode          in    1                 west     test mode
scan_in            in    10                west     scan chain inputs
scan_out           out   10                west     scan chain outputs
================== ===== ======= ========= ======== =================================================

Scan chain 0 holds the top's ``clk_core`` registers, chain 1 its ``hclk``
registers, and chain 2 + k the registers of ``u_partition_k``.

Partition ports
---------------

Every port of ``conntrack_partition`` is sampled or driven on ``clk_core``,
and the scan ports are used only in shift. The request, verdict and eviction
formats are given in *Connection-tracking domain: specification*, section
Formats. The partition has no signal pin on its west or east edge. Each
credit port carries one pulse of one cycle for each credit.

==================== ===== ======= ====== ==========================================================
Port                 Dir   Width   Edge   Function
==================== ===== ======= ====== ==========================================================
clk_core             in    1       north  partition clock, gated in the top
rst_trk_n            in    1       north  partition reset from the sequencer, active low,
                                          synchronous, registered at the pin, so it acts one
                                          edge later
req0_valid           in    1       north  request lane 0 valid
req0_data            in    147     north  request, lane 0 (older in a cycle)
req1_valid           in    1       north  request lane 1 valid
req1_data            in    147     north  request, lane 1
req_credit           out   1       north  one request queue entry freed
cfg_sweep_interval   in    24      north  core copy of SWEEP_INTERVAL
cfg_age_limit        in    8       north  core copy of AGE_LIMIT
cfg_alarm_threshold  in    32      north  core copy of ALARM_THRESHOLD, effective two cycles later
scan_en              in    1       north  scan shift enable
test_mode            in    1       north  test mode
scan_in              in    1       north  scan chain input
verdict_valid        out   1       south  verdict valid
verdict_data         out   5       south  verdict code (3:0) and alarm flag (4)
verdict_credit       in    1       south  one verdict return queue slot freed in the top
evict_valid          out   1       south  eviction record valid
evict_data           out   125     south  eviction record without the partition field
evict_credit         in    1       south  one eviction queue slot freed in the top
alarm_valid          out   1       south  a bucket's count reached the threshold
alarm_bucket         out   8       south  bucket of that alarm
idle                 out   1       south  registered, low during the clear and while any queue or
                                          output register holds something
scan_out             out   1       south  scan chain output
==================== ===== ======= ====== ==========================================================

Either request lane may be valid alone. When both are valid in one cycle,
lane 0 is the older. The top sends a request only with a credit, so
``req0_valid`` and ``req1_valid`` never find the request queue full. The
partition sends a verdict or a record only with a credit of its own.
``rst_trk_n`` loads the verdict credits with 6 and the eviction credits with
2, the depths of the top's empty queues. The partition returns no request
credit at reset, because the top loads its counter with 12 when the clamps
open. ``req_credit`` pulses in the cycle after an entry leaves the request
queue.

Register map
------------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every register is 32 bits
wide, and only word transfers are supported. An unmapped address reads 0 and
ignores writes.

======= ================== ====== ============================================================
Offset  Name               Access Fields
======= ================== ====== ============================================================
0x000   CTRL               RW     [0] ENABLE: domain on request
0x004   STATUS             RO     [2:0] sequencer state (0 OFF, 1 POWER_UP, 2 RESET, 3 CLEAR,
                                  4 ON, 5 DRAIN, ISOLATE, HALT_RESET or HALT_CLOCK),
                                  [3] synchronized pwr_trk_good, [4] FAULT,
                                  [5] core configuration refreshed
0x008   HASH_KEY_LO        RW     key bits 31:0
0x00C   HASH_KEY_HI        RW     key bits 63:32
0x010   SWEEP_INTERVAL     RW     [23:0] cycles between sweep visits
0x014   AGE_LIMIT          RW     [7:0] passes before an idle entry is deleted
0x018   ALARM_THRESHOLD    RW     [31:0] invalid events per window that raise an alarm
0x01C   IRQ_ENABLE         RW     [0] enables irq_alarm
0x020   ALARM_PENDING      RW1C   [7:0] one bit per partition, set by its alarm
0x024   ALARM_BUCKET_LO    RO     last alarm bucket of partitions 0 to 3, a byte each
0x028   ALARM_BUCKET_HI    RO     last alarm bucket of partitions 4 to 7, a byte each
0x030   DESC_COUNT         RO     descriptors accepted
0x034   BYPASS_COUNT       RO     BYPASS verdicts, lost ones included, counted when taken at
                                  the port
0x038   LOST_COUNT         RO     lost verdicts, counted when taken at the port
0x03C   EVICT_COUNT        RO     eviction records, counted when taken at the port
======= ================== ====== ============================================================

Every RW register resets to 0, and ALARM_BUCKET_LO and ALARM_BUCKET_HI reset
to 0 with ``hresetn``. In CTRL, SWEEP_INTERVAL, AGE_LIMIT and IRQ_ENABLE, bits
outside the fields read 0 and ignore writes. ``irq_alarm`` is high while
``ALARM_PENDING`` is not 0 and IRQ_ENABLE[0] is 1. The four counters wrap
at 2^32.

AHB transfers
-------------

The slave decodes neither ``ahb_haddr[1:0]`` nor the difference between SEQ
and NONSEQ. A transfer of a size other than a word gets the two-cycle ERROR
response at any address and has no effect. The first address phase is
allowed on the third ``hclk`` edge after ``hresetn`` rises.

STATUS and the four counters live in the core domain, so a read of them (a
core read) waits for the core. A core read has 3 or 4 wait states, and up to
7 when its address phase comes less than 3 ``hclk`` cycles after the end of
another core read. Around a reset it has at most about 20. Every other
register answers without wait states. A core read gets the two-cycle ERROR
response when the core is unavailable at its address phase or in any wait
cycle before the answer.
The core is unavailable while the synchronized ``rst_core_n`` is low and for
4 ``hclk`` cycles after it rises.

The configuration registers are copied to the core continuously, and a write
reaches the core copies within 16 ``hclk`` cycles. STATUS bit 5 is 0 from
either reset until the first refresh after it. The key copy loads only while
the sequencer is in OFF, and a power-up uses the key of the last refresh
before it.

Alarms cross to ``hclk`` through a sticky pending bit and the last bucket of
each partition, held in the core domain, so no alarm is lost. An alarm that
is in flight when the core resets is lost.

Ordering and collisions
-----------------------

Descriptors are ordered by acceptance at the top ports. A pair is accepted in
one cycle, and lane 0 is the older. The table below gives the outcome
wherever two requests can meet on one address or resource. Where it says the
order is free, a testbench must accept every order.

Segments of one set are processed as if one at a time in acceptance order.
Every segment that reads a set between another segment's read and its
write-back gets the newer entry forwarded, so it sees the earlier segment's
result (insert, update or delete). A visit of the aging sweep is atomic, so
every segment sees an entry either before or after the visit. The cases below
follow from these rules.

=================== ======================== ================================================
Resource            Requests                 Outcome
=================== ======================== ================================================
One set             two SYNs of different    The later one sees the earlier one's new entry.
                    connections              In a full set it picks its victim by the rule
                                             of the specification, section Insertion and
                                             eviction, among the entries as the earlier one
                                             left them, which can be the earlier one's new
                                             entry.
One set             two SYNs of one          The later one hits the entry that the earlier
                    connection               one inserted and is treated as a
                                             retransmission.
One set             insert and delete        A RST after the SYN sees the new entry and
                                             deletes it if its sequence is in the window. A
                                             SYN after a delete sees no entry and inserts
                                             again.
One set             hit update and delete    A segment after the delete misses. A RST after
                                             an update checks its sequence against the
                                             updated entry.
One bucket          counted events in flight Counter values are forwarded by bucket, so no
                    from any sets            increment is lost.
One bucket          increments and the       The increment that makes the count equal to
                    threshold                the threshold raises the only alarm of the
                                             window. Later increments raise none.
One bucket          pending-zero mark and an An access that read its counter before the mark
                    access in flight         counts in the old window. The first access that
                                             reads after the mark counts from 0 and ignores
                                             values forwarded from earlier accesses.
One entry           aging sweep and a        The visit is atomic. The sweep's write is
                    segment                  abandoned and tried again when a segment writes
                                             the way in the same cycle or a segment of the
                                             set is read in the three read cycles around the
                                             visit. A segment read before the visit keeps
                                             its result, and a segment read after it sees the
                                             raised age (an aging delete gives a miss). After
                                             16 failed attempts the entry is skipped until the
                                             next pass. The sweep uses only way ports that no
                                             segment writes in that cycle, so it never takes
                                             or delays a segment's slot.
One partition       both lanes in one cycle  Both enter the request queue in that cycle,
                                             lane 0 first, and are processed in that order.
One pair            lane 0 and lane 1        Lane 0 is the older. A parked descriptor is
                                             sent before every later descriptor of its
                                             partition, and a pair with a descriptor for
                                             that partition waits until it is sent.
Verdict outputs     verdicts of one          They leave in acceptance order and never pass
                    connection               each other, also between ``verdict0`` and
                                             ``verdict1``, across the switch between bypass
                                             and table, and when answered as lost. Bypass,
                                             lost and table verdicts are ordered in the
                                             stream of the partition that the hash gives,
                                             and a stream stays on one output while one of
                                             its verdicts sits in that output's buffer.
Verdict outputs     verdicts of different    The order is free.
                    connections
Eviction output     records of one           They leave in the order that the partition made
                    partition                them.
Eviction output     records of different     The order is free.
                    partitions
Outputs             a verdict and an         The order between ``verdict*`` and ``evict_*``
                    eviction record          is free.
Hash key            a write of HASH_KEY_LO   The core copy of the key changes only while the
                    or HASH_KEY_HI and a     sequencer is in OFF, so a write in any other
                    power-up                 state takes effect at the next OFF.
                                             Configuration reaches the core in write order,
                                             so a key written before CTRL.ENABLE is set is
                                             used from that power-up on.
Hash key            a new key and            The hash takes the new key only when no
                    descriptors in flight    descriptor hashed with the old key waits for its
                                             verdict or sits in an output buffer. Until then
                                             the input buffer holds (``desc*_ready`` low).
Other configuration a write in any state     SWEEP_INTERVAL, AGE_LIMIT and ALARM_THRESHOLD
                                             take effect at their next refresh.
CTRL.ENABLE         a clear during a         The power-up is abandoned through ISOLATE,
                    power-up                 HALT_RESET and HALT_CLOCK. The clamps stay
                                             closed, ``rst_trk_n`` is asserted, the
                                             partition clocks stop, and ``pwr_trk_en``
                                             falls as the sequencer returns to OFF. A clear
                                             is acted on even when ENABLE is set again
                                             before the core copy shows it.
ALARM_PENDING       a write of 1 and a new   The bit stays set, and ALARM_BUCKET_LO or
                    alarm in one cycle       ALARM_BUCKET_HI holds the new bucket.
STATUS, counters    a read and a core reset  A read ends with the two-cycle ERROR response
                                             when the core is unavailable at its address
                                             phase or in any wait cycle before the answer.
=================== ======================== ================================================

Power control
-------------

``pwr_trk_en`` enables the VDD_TRK regulator, and ``pwr_trk_good`` reports
that VDD_TRK is in its operating range. The sequencer leaves OFF only while
the synchronized ``pwr_trk_good`` is low, so ``pwr_trk_good`` must fall after
``pwr_trk_en`` falls and before the next power-up is wanted.

A loss of ``pwr_trk_good`` closes the clamps 5 to 6 ``clk_core`` cycles after
the pin falls. ``pwr_trk_good`` must fall at least 8 ``clk_core`` cycles
before VDD_TRK leaves its operating range.

``pwr_trk_en`` falls in the cycle in which the sequencer returns to OFF, after
the partition clocks have stopped at the partitions' pins. The power sequence
is given in *Connection-tracking domain: specification*, section Power
sequence.

A descriptor takes its mode when dispatch takes it, so one still held in the
input buffer or hash stage when the domain comes on may be answered in either
mode. A table answer uses the key of that session.

The last four descriptor pairs accepted before a power-down or a loss of
``pwr_trk_good`` (the input buffer's two and the hash stage's two) may be
answered in either mode, bypass or table. Order within a connection is kept
either way. When a new key is written while they are held, the hash stage's
two pairs, hashed with the old key, are answered with BYPASS, and the input
buffer's two pairs are hashed after the key fence and can be answered in
either mode, by the new session's table with its key.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The ``hclk``
logic is in reset from the third ``hclk`` edge after ``hresetn`` falls until
the third edge after it rises, because the input passes a two-flop
synchronizer and a register. The core datapath is in reset from the fifth
``clk_core`` edge after ``rst_core_n`` falls until the fifth edge after it
rises, because its reset passes two more registers on the way to the centre of
the north strip. The minimum reset lengths are given in *Connection-tracking
domain: specification*, section Resets.

======================================== ==================================================
Port                                     While the logic behind it is in reset
======================================== ==================================================
``desc0_ready``, ``desc1_ready``         low while the core is in reset
``verdict*_valid``, ``evict_valid``      low while the core is in reset, and
                                         ``verdict*_ready`` and ``evict_ready`` are ignored
``pwr_trk_en``                           low while the core is in reset, unless
                                         ``test_mode`` is 1
``ahb_hreadyout``, ``ahb_hresp``         high and OKAY while the slave is in reset, and
                                         every transfer is ignored (reads return 0)
``irq_alarm``                            low while the slave is in reset
partition ``req*_valid``                 low while ``rst_trk_n`` is low and while the
                                         partition clears its tables
partition outputs                        valid low, and no ``req_credit``, from the second
                                         ``clk_core`` edge after ``rst_trk_n`` falls and
                                         during the clear, and clamped in the top while
                                         the domain is not ON
======================================== ==================================================

A master must not start an AHB transfer before the slave leaves reset, three
``hclk`` edges after ``hresetn`` rises. A transfer in the first cycle after
that completes normally. Descriptors are accepted from the first cycle after
the core leaves reset, and those that dispatch takes before the domain is on
get BYPASS verdicts.

``test_mode`` serves scan only. While it is 1, the partitions' outputs pass
the open clamps without a reset behind them. After it falls, the outputs are
undefined until both resets have acted, and ``verdict*_ready`` and
``evict_ready`` should be held low until then.

A reset of ``rst_core_n`` alone returns the core datapath and the sequencer
to OFF at once. The clamps close, ``pwr_trk_en`` falls and ``rst_trk_n`` is
asserted. Descriptors accepted before the reset get no verdict, and the core's
counters and STATUS.FAULT return to 0. The ``hclk`` registers keep their
values. An alarm in flight to the ``hclk`` domain is lost. Once both domains
are out of reset, the core copies of the configuration take one full refresh
(STATUS bit 5) before the sequencer may leave OFF. If CTRL.ENABLE is still
set, the domain then powers up again.

A reset of ``hresetn`` alone returns every register to its reset value and
clears ALARM_PENDING. The core keeps its copies, and the domain keeps running,
until the next refresh. That refresh carries the reset values. The domain
then powers down because CTRL.ENABLE is 0, and the key returns to 0 at OFF.

The handshakes between the domains are return-to-zero requests and
acknowledges. The core ignores requests during its own reset, while it sees
``hresetn`` low and for 8 ``clk_core`` cycles after. The ``hclk`` side
ignores them during its own reset, while it sees ``rst_core_n`` low and for 4
``hclk`` cycles after. A request is only delayed by a reset, never lost.

Connection-tracking domain: interface
=====================================

Top ports
---------

All ports on ``clk_core`` are sampled and driven on its rising edge. The
valid/ready interfaces transfer when valid and ready are both high at an edge.
A source never withdraws or changes a valid transfer before it is taken.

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

Register map
------------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every register is 32 bits,
and only word transfers are supported. A transfer of another size gets an
ERROR response. An unmapped address reads 0 and ignores writes.

======= ================== ====== ============================================================
Offset  Name               Access Fields
======= ================== ====== ============================================================
0x000   CTRL               RW     [0] ENABLE: domain on request
0x004   STATUS             RO     [2:0] sequencer state (0 OFF, 1 POWER_UP, 2 RESET, 3 CLEAR,
                                  4 ON, 5 DRAIN), [3] synchronized pwr_trk_good, [4] FAULT,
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
0x034   BYPASS_COUNT       RO     BYPASS verdicts sent, lost ones included
0x038   LOST_COUNT         RO     lost verdicts sent
0x03C   EVICT_COUNT        RO     eviction records sent
======= ================== ====== ============================================================

Every RW register resets to 0. STATUS and the four counters live in the core
domain and are read with wait states. ``irq_alarm`` is high while
``ALARM_PENDING`` is not 0 and IRQ_ENABLE[0] is 1.

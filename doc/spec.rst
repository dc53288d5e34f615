Connection-tracking domain: specification
=========================================

The connection-tracking domain checks TCP segments against a table of
connections for a DDoS-scrubbing line card. Two segment descriptors a cycle
arrive from the parser. Each is hashed on its 4-tuple, sent to one of eight
table partitions and answered with exactly one verdict. Live connections that
are displaced from the table leave on an eviction stream to the flow cache.
The partitions sit on the switched rail VDD_TRK. The top logic sits on the
always-on rail VDD and answers every descriptor with a bypass verdict while
the partitions are off.

The design has two levels. ``conntrack_partition`` is hardened once and placed
eight times (``u_partition_0`` to ``u_partition_7``, west to east).
``conntrack_top`` holds the always-on logic and the eight placements.

This document is the reference for the function. Ports, registers and the
outcome of every collision are in *Connection-tracking domain: interface*. The
process is ASAP7, and the clock is 850 MHz at SS, 0.63 V, 100 C.

Units
-----

Top
~~~

The top runs on ``clk_core``, except the AHB-Lite slave and the register
file, which run on ``hclk``. Its units are listed in the order in which a
descriptor meets them. The edges at which they act are given under
`Pipeline and latency`_.

================ ========================= ==================================================
Unit             Place                     Function
================ ========================= ==================================================
Ingress          north strip, centre       Accepts both lanes as a pair through a two-entry
                                           input buffer, so that the pair ready comes from a
                                           register. Lane 0 is the older of a pair.
Hash             north strip, centre       Forms the canonical 4-tuple and the keyed hash
                                           (partition, set, signature), the sender side and
                                           the destination bucket.
Dispatch         north strip, centre       Holds a request credit counter per partition,
                                           drives two broadcast lanes and pushes each
                                           descriptor's tag. Its lane registers are held
                                           twice, one copy in the middle of each half of
                                           the strip for its four partitions.
Distribution     north strip, beside each  Captures the lanes addressed to its partition, so
                 partition                 that every partition sees the same latency, and
                                           holds the partition's one-deep skid buffer.
Tag FIFOs        south strip, centre       Hold the tag of every descriptor in flight, one
                                           FIFO per partition.
Clamps           both strips, beside each  Hold every partition output at 0 while the clamps
                 partition                 are closed, one AND gate per bit.
Return           south strip, beside each  Registers the partition's verdict and eviction
                 partition                 outputs after the clamps.
Verdict merge    south strip, centre       Holds a return queue per partition with credits
                                           back to it, attaches the tag, and merges the eight
                                           streams round-robin onto ``verdict0`` and
                                           ``verdict1``, each with a two-entry output buffer.
Eviction merge   south strip, east end     Holds an eviction queue per partition and merges
                                           the streams round-robin into a two-entry output
                                           buffer that drives ``evict_*``.
Bypass           centre                    Turns each descriptor into a BYPASS verdict with
                                           its own tag while the domain is not ON.
Register file    west end                  AHB-Lite slave and registers on ``hclk``, with
                                           request and acknowledge handshakes to the core.
Sequencer        west end                  Runs the power sequence and drives the clamps, the
                                           partition clock gates and ``rst_trk_n``.
Clock gates      north strip, beside each  Stop each partition's clock while it is off.
                 partition
================ ========================= ==================================================

Dispatch moves a pair as a whole. A pair moves only when every partition
``p`` that it targets meets the three conditions below.

- ``p`` has no parked descriptor and no lost tags being answered.
- The tag FIFO of ``p`` holds at most ``TAG_DEPTH - 1`` tags, or
  ``TAG_DEPTH - 2`` when both lanes target ``p``.
- ``p`` has at least one request credit when both lanes target it.

Both lanes may carry requests to one partition in one cycle. Descriptor 0
is parked when its partition has no credit. Descriptor 1 is parked when its
partition has no credit, or exactly one credit while both lanes target it.
The skid buffer is the slot of the distribution register beside the
partition. A parked descriptor is released from there into its partition one
cycle after the partition has a credit. It needs no broadcast lane, so it
never waits behind new pairs. While it is parked, every pair with a
descriptor for its partition waits, so a descriptor never passes an older
one of its partition.

Request credits are held at 0 while the clamps are closed and are loaded with
``REQ_DEPTH`` (12) in the first cycle in which the clamps are open.

The verdict merge takes each partition's stream in the order of its tag FIFO.
A head that is marked bypass is answered at once with BYPASS. A head that
went to the table waits for the partition's verdict. While the partition is
being flushed after a loss of power-good, every table head is answered with
BYPASS and the lost flag. Bypass and lost verdicts are therefore ordered with
the table verdicts in the stream of the partition that the hash gives. A
stream is bound to one output while one of its verdicts sits in that
output's buffer, so verdicts of one partition never pass each other between
``verdict0`` and ``verdict1``.

The hash keeps a key fence. It takes a new key only when its own two pair
registers are empty and no descriptor waits for its verdict or sits in an
output buffer (every tag count 0 and both verdict output buffers empty). A
connection's verdicts therefore never sit in two streams at once.
``key_pending`` is high from the cycle after the core copy of the key changes
until the cycle after the hash has taken it. While it is high the hash takes
nothing from the input buffer, and dispatch treats it as ``bypass_enable`` in
every state of the sequencer.

``datapath_empty`` is high when every tag count is 0 and the eviction
path and eviction queues are empty.

Partition
~~~~~~~~~

================ ========================= ==================================================
Unit             Place                     Function
================ ========================= ==================================================
Request queue    north band                Twelve entries, written by both lanes in one
                                           cycle (lane 0 first). ``req_credit`` pulses in the
                                           cycle after an entry leaves.
Scheduler        north band                Alternates read and write cycles. A request
                                           enters in a read cycle, and only with a slot
                                           reserved in the verdict queue and one in the
                                           eviction queue.
Ways             macro row                 ``WAYS`` single-port ``fakeram_256x128`` macros,
                                           all read in a read cycle, at most one written in
                                           a write cycle.
Way compare      channels of the macro row Read register and signature compare beside each
                                           macro.
Selection        south band                AND-OR tree, merged pairwise towards the centre,
                                           that picks the hit way or the way for an insert.
Hazard unit      south band                Forwards the entries and counter values of the
                                           two segments ahead into selection (see
                                           `Forwarding and write-back`_).
Check and update south band                Segment class, state table and window checks.
                                           Gives the verdict, the new entry and the eviction
                                           record.
Counters         south band                One ``fakeram7_256x32`` with 256 counters, the
                                           threshold compare and the pending-zero flags.
Aging sweep      north band                Visits one entry at a time through way ports that
                                           no segment writes in that write cycle.
Outputs          south band                Verdict queue (4 entries) and eviction queue
                                           (2 entries) that wait for credits from the top,
                                           and the alarm and ``idle`` registers on the south
                                           edge.
================ ========================= ==================================================

After ``rst_trk_n`` rises the partition clears all nine macros, writing 0 to
one address of every macro each cycle (256 cycles). It takes no request
before the clear ends. ``idle`` is a register. It is low during the clear and
while any queue or output register of the partition holds something.

The partition registers ``cfg_alarm_threshold`` before it forms the compare
value, so a new threshold takes effect two cycles after it reaches the pins.

Formats
-------

All fields are packed with the first row of each table in the least
significant bits.

A descriptor has 224 bits and is carried on ``desc0_data`` and
``desc1_data``.

=============== ====== =========
Field           Bits   Position
=============== ====== =========
src_addr        32     31:0
dst_addr        32     63:32
src_port        16     79:64
dst_port        16     95:80
seq             32     127:96
ack             32     159:128
payload_len     16     175:160
window          16     191:176
flags           8      199:192
direction       1      200
tag             16     216:201
wscale          4      220:217
wscale_valid    1      221
reserved        2      223:222
=============== ====== =========

The flag bits are those of the TCP header, in the order FIN (bit 0), SYN (1),
RST (2), PSH (3), ACK (4), URG (5), ECE (6) and CWR (7). ``direction`` is 1
for a segment that arrives from the protected network and 0 for one from
outside. ``wscale`` is the window-scale option of a SYN or SYN-ACK, valid
when ``wscale_valid`` is 1. ``window`` and PSH, URG, ECE and CWR are not used
by the checks. The reserved bits are ignored.

A verdict has 24 bits and is carried on ``verdict0_data`` and
``verdict1_data``.

=========== ====== ========= ===================================================
Field       Bits   Position  Meaning
=========== ====== ========= ===================================================
tag         16     15:0      the descriptor's tag
code        4      19:16     verdict code (table below)
alarm       1      20        the destination bucket is in alarm, 0 in BYPASS
                             verdicts
lost        1      21        the partition was lost before it answered
reserved    2      23:22     always 0
=========== ====== ========= ===================================================

The verdict codes are listed below. A counted code adds to the bucket's
counter (see `Invalid-segment counters and alarms`_).

======= ============== ========= ===============================================
Code    Name           Counted   Meaning
======= ============== ========= ===============================================
0       ACCEPT         no        tracked connection, segment accepted
1       INSERT         no        SYN that inserted a new connection
2       DELETE         no        RST, or the ACK of the second FIN, deleted it
3       MISS           yes       non-SYN segment from outside with no entry
4       BAD_SEQ        yes       sequence outside the window
5       BAD_ACK        yes       acknowledgment outside the window
6       BAD_STATE      yes       segment class not expected in the state
7       BAD_FLAGS      yes       invalid flag combination
8       BYPASS         no        domain not on, so the segment was not checked
9       MISS_INSIDE    no        non-SYN segment from inside with no entry
======= ============== ========= ===============================================

A lost verdict has code BYPASS and ``lost`` set.

An eviction record has 128 bits and is carried on ``evict_data``.

================== ====== ==========
Field              Bits   Position
================== ====== ==========
signature          40     39:0
partition          3      42:40
set                8      50:43
state              4      54:51
next_seq_lower     32     86:55
next_seq_higher    32     118:87
wscale_lower       4      122:119
wscale_higher      4      126:123
initiator          1      127
================== ====== ==========

A request from the top to a partition has 147 bits and is carried on
``req0_data`` and ``req1_data``.

=============== ====== =========
Field           Bits   Position
=============== ====== =========
set             8      7:0
signature       40     47:8
side            1      48
bucket          8      56:49
seq             32     88:57
ack             32     120:89
payload_len     16     136:121
FIN             1      137
SYN             1      138
RST             1      139
ACK             1      140
direction       1      141
wscale          4      145:142
wscale_valid    1      146
=============== ====== =========

The tag, the window and the flags PSH, URG, ECE and CWR stay in the top. The
partition reduces the window scale to ``min(wscale, 14)``, or to 0 when
``wscale_valid`` is 0, as it queues the request. A partition verdict
(``verdict_data``, 5 bits) is the code in bits 3:0 and the alarm flag in
bit 4. A partition eviction record (``evict_data``, 125 bits)
is the eviction record above without the partition field.

A way entry has 128 bits and fills one word of a ``fakeram_256x128``.

================== ====== ==========
Field              Bits   Position
================== ====== ==========
valid              1      0
state              4      4:1
age                8      12:5
signature          40     52:13
next_seq_lower     32     84:53
next_seq_higher    32     116:85
wscale_lower       4      120:117
wscale_higher      4      124:121
initiator          1      125
spare              2      127:126
================== ====== ==========

``initiator`` is the side that sent the first SYN (0 lower, 1 higher). The
spare bits are written as 0.

Hash
----

The two endpoints of a descriptor are ``A = {src_addr, src_port}`` and
``B = {dst_addr, dst_port}``, each 48 bits with the address in the upper 32.
The sender side is ``side = (A > B)`` as unsigned numbers, so 0 means the
sender is the lower endpoint. The canonical tuple is
``x0 = {higher, lower}`` (96 bits, higher endpoint in bits 95:48), which is
the same for both directions of a connection.

The keyed hash has two rounds over 96 bits with the 64-bit key ``K``.

::

    k1 = {K[31:0], K[63:0]}
    k2 = rotl96(k1, 32)
    x1 = L(S(x0 ^ k1))
    x2 = L(S(x1 ^ k2))
    L(y) = y ^ rotl96(y, 17) ^ rotl96(y, 43)

``rotl96(y, n)`` rotates left within 96 bits. ``S`` replaces each 4-bit
nibble (bits 4j+3 to 4j) by the table
``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (hexadecimal, indexed by the nibble's
value). The result gives ``partition = x2[2:0]``, ``set = x2[10:3]`` and
``signature = x2[50:11]``.

The destination bucket is not keyed. It is the XOR of the four bytes of
``dst_addr``, so each destination address keeps one bucket in every partition.

The key resets to 0. A new key can be written by the AHB slave at any time.
The core copy loads it only while the sequencer is in OFF, and a power-up uses
the key of the last refresh before it. The hash takes the new key at the key
fence under `Units`_. The pairs that it hashed with the old key are answered
with BYPASS, and the pairs behind them in the input buffer are hashed with the
new key. Every descriptor that a session's table answers was therefore hashed
with that session's key, and entries in the table are never looked up with a
key other than the one that inserted them.

Connection table
----------------

Each partition holds 256 sets of ``WAYS`` ways (8 in this design), so it
tracks 2,048 connections and the domain 16,384. A connection is found by its
set and 40-bit signature. Two connections of one set with the same signature
are not told apart, which happens for about one lookup in 2^37.

Windows
-------

Sequence arithmetic is modulo 2^32. For a segment from side ``s`` to side
``r``, the window is ``W = 0xFFFF << min(wscale_r, 14)``, the largest window
that the receiver's scale allows. The checks below use the entry's next
expected sequences ``next_s`` and ``next_r``.

- The sequence is in the window when ``(seq - next_s + W) mod 2^32 <= 2W``.
- The acknowledgment is in the window when the ACK flag is clear, or when
  ``(next_r - ack) mod 2^32 <= W``.
- The segment length is ``payload_len`` plus 1 for SYN and plus 1 for FIN.
  After an accepted segment, ``next_s`` becomes ``seq + length`` when that
  lies ahead of ``next_s`` (a difference between 1 and 2^31 - 1), and is kept
  otherwise. Retransmissions and delayed acknowledgments are therefore
  accepted and change nothing.

Each side's window scale is taken from its own SYN or SYN-ACK
(``wscale_valid ? min(wscale, 14) : 0``). The tracker does not apply the rule
that scaling is off unless both sides send the option, so it is never stricter
than the endpoints.

Segment classes
---------------

The flags give exactly one class. The classes are tested in the order
below.

1. BAD, which is SYN with RST, SYN with FIN, or none of SYN, ACK, RST and
   FIN.
2. RST.
3. SYN (SYN without ACK).
4. SYN-ACK.
5. FIN (with or without ACK).
6. ACK (every other segment, with or without data).

State table
-----------

A valid entry has the states SYN_SENT (1), SYN_RECEIVED (2), ESTABLISHED
(3), FIN_LOWER (4) and FIN_HIGHER (5) after one side's FIN, and three closing
states after both FINs. CLOSING_BOTH (8) means that neither FIN has been
acknowledged. CLOSING_LOWER (6) and CLOSING_HIGHER (7) mean that only the
named side's FIN is still unacknowledged. "Initiator" means
``side == initiator``, and "responder" the other side. "Checks" means the
sequence check, then the acknowledgment check. The first to fail gives
BAD_SEQ or BAD_ACK, and the entry is not changed. "Acknowledges x" means that
the ACK flag is set and ``ack == next_x``.

The first table gives the outcome of a miss, in which no valid way holds the
segment's signature.

=========== ======================================================= ===========
Class       Outcome                                                 Verdict
=========== ======================================================= ===========
BAD         none                                                    BAD_FLAGS
SYN         insert: SYN_SENT, initiator = side, next_s = seq + 1 +  INSERT
            payload_len, next_r = 0, wscale_s from the option,
            wscale_r = 0, age 0
other       none. ``direction`` 1 gives MISS_INSIDE                 MISS
=========== ======================================================= ===========

The second table gives the outcome of a hit by state and class. Every
accepted segment also clears the age and updates ``next_s`` by the rule
above.

=================== ========== ============================================= ==========
State               Class      Outcome                                       Verdict
=================== ========== ============================================= ==========
any                 BAD        none                                          BAD_FLAGS
any                 RST        sequence in window: delete                    DELETE
                               otherwise: none                               BAD_SEQ
SYN_SENT            SYN        initiator, checks: none (retransmission)      ACCEPT
                               responder                                     BAD_STATE
SYN_SENT            SYN-ACK    responder, acknowledgment check only:         ACCEPT
                               SYN_RECEIVED, next_s = seq + 1 +
                               payload_len, wscale_s from the option
                               initiator                                     BAD_STATE
SYN_SENT            FIN, ACK   none                                          BAD_STATE
SYN_RECEIVED        SYN        initiator, checks: none (retransmission)      ACCEPT
                               responder                                     BAD_STATE
SYN_RECEIVED        ACK        initiator, checks: ESTABLISHED                ACCEPT
                               responder, checks: none                       ACCEPT
SYN_RECEIVED        FIN        initiator, checks: FIN of its side            ACCEPT
                               responder                                     BAD_STATE
SYN_RECEIVED,       SYN-ACK    responder, checks: none (retransmission)      ACCEPT
ESTABLISHED, FIN_x             initiator                                     BAD_STATE
ESTABLISHED         ACK        checks                                        ACCEPT
ESTABLISHED         FIN        checks: FIN_LOWER or FIN_HIGHER by side       ACCEPT
FIN_x               ACK        checks                                        ACCEPT
FIN_x               FIN        from side x, checks: none                     ACCEPT
                               from side s, the other, checks: CLOSING_s
                               if it acknowledges x, else CLOSING_BOTH
CLOSING_BOTH        ACK, FIN   checks. From side s acknowledging the other   ACCEPT
                               side: CLOSING_s, otherwise none
CLOSING_x           ACK, FIN   checks. From the other side acknowledging x:  DELETE
                               delete
                               otherwise none                                ACCEPT
ESTABLISHED and     SYN        none                                          BAD_STATE
later
CLOSING states      SYN-ACK    none                                          BAD_STATE
=================== ========== ============================================= ==========

Two cases are rejected on purpose. A simultaneous open (both sides send a
SYN) gets BAD_STATE for the second SYN, because scrubbed traffic almost never
contains one. A segment that arrives after the peers' own RST or close gets
MISS, because the entry is gone.

Insertion and eviction
----------------------

A SYN that misses takes the first invalid way of its set (lowest index). In a
full set it displaces the way with the highest age, the lowest index among
equals. A displaced entry in ESTABLISHED or a later state is live and leaves
as an eviction record. A displaced entry in SYN_SENT or SYN_RECEIVED is
dropped and counted as an invalid event on the inserting SYN's bucket, so a
SYN flood raises the alarm of its destination. The SYN's verdict is still
INSERT.

Invalid-segment counters and alarms
-----------------------------------

Each partition holds 256 counters of 32 bits, indexed by the bucket. A
segment with a counted verdict, and an insert that drops a half-open victim,
add 1 (saturating). Every segment reads its bucket's counter. A verdict's
alarm flag is set when the threshold is not 0 and the bucket's count after
this segment is at or above it. When an increment makes the count equal to
the threshold, the partition raises ``alarm_valid`` for one cycle with the
bucket, so each bucket raises at most one alarm in a counting window.

The counting window is one pass of the aging sweep. When the sweep moves
into set ``s`` it marks bucket ``s`` pending-zero, and the next access of that
bucket counts from 0 and clears the mark. Bucket 0 is not marked at the first
pass after reset. A counter is written only when its value changes or when a
pending-zero mark is taken.

A pass takes ``256 x WAYS x SWEEP_INTERVAL`` cycles (see `Aging`_), so at an
interval of 2^20 a count is a rate over 2.5 s. The window of bucket ``s``
starts when the sweep reaches set ``s``, so the windows of different buckets
are offset by up to one pass. A bucket that is not accessed keeps its old
count in the macro. Its next access counts from 0, so a stale count is
never seen. A partition counts at most one event every two cycles, which is
``1,024 x SWEEP_INTERVAL`` events in a pass. A counter can therefore saturate
within its window only at an interval of 2^22 or more. An interval of 0 stops
the sweep, and the counters then count until they saturate.

Aging
-----

The sweep visits every way entry in order (set 0 way 0, set 0 way 1, and so
on). It earns one visit every ``max(SWEEP_INTERVAL, 4)`` cycles and can owe
at most three, so a pass takes ``256 x WAYS x SWEEP_INTERVAL`` cycles at an
interval of 4 or more. An interval of 0 stops the sweep. After ``rst_trk_n``
the sweep starts at set 0 way 0, and it does not move while SWEEP_INTERVAL is
0.

A visit of set ``s``, way ``w`` reads the entry at a write-cycle edge ``t`` at
which no segment writes way ``w``. At ``t + 2`` it writes the entry back with
its age raised by 1 (saturating at 255). The entry is deleted when
``AGE_LIMIT`` is not 0 and its new age is at or above ``AGE_LIMIT``. The write
is abandoned when a segment writes way ``w`` at ``t + 2`` or when a segment of
set ``s`` was read at ``t - 3``, ``t - 1`` or ``t + 1``. The visit is then
tried again from ``t + 4``. Every segment therefore sees the entry either before
or after a visit (atomic visits). After 16 failed attempts the entry is
skipped until the next pass.

An ``AGE_LIMIT`` of 0 ages without deleting. An accepted segment clears the
age, so an idle connection is deleted between ``AGE_LIMIT - 1`` and
``AGE_LIMIT`` passes after its last accepted segment. An entry deleted by
aging leaves no eviction record.

With 8 ways a pass takes ``2,048 x SWEEP_INTERVAL`` cycles, which is 2.41 us
for each unit of the interval at 1.176 ns. The timeouts below are 255
passes.

================ ============= =================================
SWEEP_INTERVAL   One pass      Timeout at AGE_LIMIT = 255
================ ============= =================================
4                9.6 us        2.5 ms
2^16 - 1         158 ms        40 s
2^24 - 1         40.4 s        2.9 h
================ ============= =================================

A timeout of minutes needs an interval of about 2^20 (a pass of 2.5 s and
10.7 min at a limit of 255).

Pipeline and latency
--------------------

Cycles are counted from the edge that accepts a descriptor (edge 1) to the
edge that presents its verdict.

============================================ ==============
Stage                                        Edge
============================================ ==============
Input buffer                                 1
Hash register (key fence)                    2
Lane registers of dispatch                   3
Distribution register beside the partition   4
(also the skid buffer), tag written
Partition request queue                      5
SRAM samples the address (read cycle)        6 or 7
Read register and signature compare          7 or 8
Selection and forwarding                     8 or 9
Check, update and verdict register           9 or 10
Return register beside the partition         10 or 11
Verdict return queue and merge               11 or 12
Output buffer                                12 or 13
============================================ ==============

The latency without contention is at most 13 cycles against a limit of 14,
so one cycle is spare. The bench run latency measures 13. A stage added
anywhere on this path must be taken from that cycle. A bypassed descriptor's
tag is written with a bypass mark at edge 4, and its BYPASS verdict can enter
an output buffer at edge 5.

Inside the partition a segment's steps are counted from its read edge ``R``
(6 or 7 above). Read and write cycles alternate, so ``R + 2`` and ``R + 4``
are read edges and ``R + 1``, ``R + 3`` and ``R + 5`` are write edges.

========== ======================================================================
Edge       Step
========== ======================================================================
R          All nine macros sample the set address (ways) and the bucket
           (counters).
R + 1      Read registers and signature match beside each macro.
R + 2      Selection, with entries and counter values forwarded.
R + 3      Check and update. Verdict, eviction record and alarm pulse are
           registered.
R + 4      Write-back register.
R + 5      Write of at most one way and the counter.
========== ======================================================================

Forwarding and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~

A segment read at edge ``T`` finds every write up to ``T - 1`` in the macros.
The segments read at ``T - 2`` (A) and ``T - 4`` (Z) are still in flight and
are forwarded into its selection way by way. For each way, A's entry is used
when A hit or inserted the same set and way, else Z's entry under the same
condition, else the macro data. Counter values are forwarded by bucket in the
same order. A taken pending-zero mark gives a count of 0.

The forwarded sequence update from A is a loop of two cycles (check at
``T + 1``, selection of the next segment at ``T + 2``), which must close at
SS.

Every segment that hits or inserts writes its way back. A rejected segment
also writes it back, with the content unchanged. A miss without an insert
writes nothing. A write-back is dropped when the next segment, read two
cycles later, hits or inserts the same set and way, because that segment
writes the newer entry two cycles later. The dropped write frees the way's
port for the sweep.

The sweep reads and writes in write cycles, through way ports that no
segment writes in that cycle (see `Aging`_).

Throughput
----------

The parser offers two descriptors a cycle, so the top must accept 2,000 per
kilocycle. A partition takes one segment every two cycles, including
back-to-back segments of one connection, because each segment needs one read
cycle and one write cycle of the single-port macros. Eight partitions serve
four segments a cycle, twice the offered rate. With connections spread evenly,
each partition receives one request every four cycles, half of its rate.

The distribution must still carry two requests a cycle to any two partitions,
or both to one. Two broadcast lanes do this with about 2 x 156 wires along the
north strip (request of 147 bits, a park bit and a select wire to each
partition). A lane for each partition and each input would need 16 x 148.
Each lane carries one request a cycle and the request queue takes both lanes
in one cycle, so two lanes give 2,000 per kilocycle. The queue depths below
make a stall of the pair rare.

Queue depths
------------

=================================== ======= ==================================
Queue                               Depth   Owner
=================================== ======= ==================================
Partition request queue             12      partition, with credits held by the top
Partition verdict queue             4       partition, with slots reserved at issue
Partition eviction queue            2       partition, with slots reserved at issue
Top verdict return queue            6       top, with credits held by the partition
Top eviction return queue           2       top, with credits held by the partition
Tag FIFO per partition              20      top
Skid buffer per partition           1       top
=================================== ======= ==================================

The request queue must cover the credit loop between dispatch and the
partition. A credit leaves the counter at dispatch and can be taken again six
cycles later.

========== ======================================================================
Edge       Step
========== ======================================================================
3          Dispatch takes a credit and loads the lane register.
4          Distribution register beside the partition.
5          Request queue.
6          Earliest read cycle. The entry leaves the queue.
7          ``req_credit`` pulses and is registered beside the partition.
8          The credit crosses up to 700 um to the centre and updates the counter.
9          Dispatch can take the credit again.
========== ======================================================================

At the partition's full rate of one request every two cycles, three credits
are in transit (6 / 2). The rest of the queue holds the bursts of random
traffic, in which two descriptors of one partition can arrive in one cycle
and in several cycles running. The tag FIFO holds the tag of every
descriptor between dispatch and the exit of its verdict from the merge, so
it must hold a burst to one partition as well. Random traffic brings bursts
of 19 to 21 descriptors to one partition within 40 cycles. The final depths
of 12 and 20 were set from the burst statistics and measured by the bench
run workload over seeds 1 to 8.

================ ============ ==================================================
Request queue    Tag FIFO     Descriptors per kilocycle, seeds 1 to 8
================ ============ ==================================================
10               16           1,998 or 1,999 on five seeds, 2,000 on three
12               16           no better than 10 and 16
10               20           1,999 on three seeds
12               20           2,000 on every seed
================ ============ ==================================================

A request takes a slot in the partition's verdict queue when it enters the
pipeline at ``R``, and the slot is freed when the verdict leaves the
partition, at ``R + 3`` at the earliest. At full rate two slots are in use.
The other two hold verdicts that wait for credits from the top.

A credit of the top's verdict return queue is taken when a verdict leaves
the partition. It comes back through the return register, the return queue,
the move to an output buffer, the credit register and the register beside
the partition, about seven cycles later. Four credits cover that loop at
full rate, and the two spare let verdicts wait at the merge before the
partition's verdict queue fills.

Every request also reserves a slot in the partition's eviction queue,
because its check decides whether it displaces a live entry. A request that
sends no record frees its slot at the check (``R + 3``), so such requests
hold at most two slots at full rate. A record's credit comes back from the
eviction merge at the east end over a loop of about 12 cycles (estimate).
Two credits per partition give each partition one record every 6 cycles.
Over eight partitions that is 1.3 records a cycle, above the one record a
cycle of the single eviction output.

Power sequence
--------------

The sequencer runs on ``clk_core`` in the always-on logic.

============ =================================================================
State        Action
============ =================================================================
OFF          ``pwr_trk_en`` low, partition clocks stopped, ``rst_trk_n`` low,
             clamps closed, every descriptor gets a BYPASS verdict
POWER_UP     ``pwr_trk_en`` high, then a wait for the synchronized
             ``pwr_trk_good`` and 64 more cycles
RESET        partition clocks run with ``rst_trk_n`` low for 16 cycles
CLEAR        ``rst_trk_n`` high while the partitions clear their tables (256
             cycles) and the sequencer waits 320 cycles
ON           clamps open, request credits loaded, descriptors go to the table
DRAIN        descriptors are held off (``desc*_ready`` low) for at least 8
             cycles and then until every ``idle`` is high and
             ``datapath_empty`` is high
ISOLATE      clamps close and descriptors get BYPASS verdicts (one cycle)
HALT_RESET   ``rst_trk_n`` falls while the partition clocks still run (one
             cycle)
HALT_CLOCK   partition clocks stopped with ``pwr_trk_en`` still high for 3
             cycles, so that the regulator enable falls only after the clock
             has stopped at the partitions' pins, followed by OFF
============ =================================================================

STATUS shows ISOLATE, HALT_RESET and HALT_CLOCK as DRAIN (5).

The sequence starts when CTRL.ENABLE is set, the configuration copies in the
core domain have had their first full refresh and the synchronized
``pwr_trk_good`` is low. The sequencer leaves OFF only while power-good is
low, so that a power-good left over from the last power-down is never taken
for a new one. ``pwr_trk_good`` must therefore fall after ``pwr_trk_en``
falls.

A clear of CTRL.ENABLE in ON starts DRAIN. A clear in POWER_UP, RESET or
CLEAR abandons the power-up through ISOLATE, HALT_RESET and HALT_CLOCK. In
these steps a control can only turn off, so an abandoned power-up never
starts a partition clock or releases ``rst_trk_n``. Every write of 0 to
CTRL.ENABLE powers the domain down, even when ENABLE is set again before the
core copy shows the 0.

A low ``verdict*_ready`` or ``evict_ready`` delays the power-down until the
verdicts and records behind the output buffers have moved into them. The
output buffers are in the always-on logic, and what they hold leaves after
the power-down. The drain waits for the return queues, so the verdict and
eviction credits that ``rst_trk_n`` loads at the next power-up match the
empty queues.

The drain ends on status that reaches the sequencer through registers, so
the sequencer sees each part of the datapath as it was some cycles (the age)
before the cycle in which it decides.

=================================== ================================================= ============
Status                              Registers on the way to the sequencer             Age (cycles)
=================================== ================================================= ============
partition queues and stages         ``idle`` in the partition, three in the return    5
                                    slice, one in the sequencer
return registers and path stages    one in each path stage of partitions 0 to 3 or    4
                                    beside each pair of partitions 4 to 7,
                                    ``evict_empty``, ``datapath_empty``, one in the
                                    sequencer
return queues of the eviction merge ``evict_empty``, ``datapath_empty``, one in the   3
                                    sequencer
tag counts                          ``datapath_empty``, one in the sequencer          2
=================================== ================================================= ============

A partition whose ``idle`` is high emits no record until a new request
reaches it. Records are pushed only by the check stage, which ``idle``
covers, and the aging sweep pushes none. Each part of the eviction path is
seen at the same age as the part before it or younger. A record moves at most
one part further in a cycle, so no record can pass between two snapshots
unseen. A record that leaves the partition's eviction queue in the
cycle after the partition's snapshot, for example, was still in the
partition at that snapshot. A request that reaches a partition after the
partition's snapshot takes at least five cycles to its return register. Its
tag is counted until its verdict leaves the return queue, so the tag counts,
three cycles younger, still hold it. The 8 cycles of DRAIN put every
snapshot after the last dispatch. When the sequencer leaves DRAIN, no
descriptor and no record is therefore left between a partition and the
return queues. An assertion in the top checks this at the end of every drain
in the testbench runs.

If the synchronized ``pwr_trk_good`` falls in any state but OFF, the
sequencer goes to ISOLATE at once. A flush pulse goes out with the closing of
the clamps, 3 to 4 cycles after the pin changes (5 to 6 cycles at the
clamps). The flush empties the top's return queues and credit counters, and
every tag still waiting for the table is answered with a lost BYPASS
verdict. The sequencer then takes HALT_RESET and HALT_CLOCK to OFF and sets
STATUS.FAULT. FAULT is cleared at the next power-up. After a loss the
sequencer leaves OFF only once the core copy of CTRL.ENABLE has shown 0 since
the loss (a write of 0 before or after it, or a reset of ``hresetn``) and
ENABLE is set.

Descriptors held in the input buffer and the hash stage through OFF (behind a
low ``verdict*_ready``, for example) take their mode when dispatch takes them.
When a new key was written in OFF, the hash stage's two pairs, hashed with the
old key, are answered with BYPASS. The input buffer's two pairs are hashed
after the key fence and can be answered in either mode, by the new session's
table with its key.

While ``test_mode`` is 1, ``pwr_trk_en``, the clamp enable, the partition
clock enables and ``rst_trk_n`` are forced on, and the core and ``hclk``
resets are forced inactive, so scan chains pass through the partitions in
every sequencer state. ``pwr_trk_good`` must be high before the first shift.

Resets
------

``rst_core_n`` and ``hresetn`` are asynchronous and active low. Each is
synchronized into its own domain and into the other. Every flip-flop uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

=============== ============================ ===================================
Reset           Minimum length               Clears
=============== ============================ ===================================
``rst_core_n``  16 ``clk_core`` cycles       core datapath, sequencer, core
                                             copies of the configuration, and the
                                             domain goes to OFF
``hresetn``     8 ``hclk`` cycles            AHB slave and register file
``rst_trk_n``   16 ``clk_core`` cycles       one partition (sequencer driven)
=============== ============================ ===================================

No port accepts a transfer while the logic behind it is in reset.
``desc0_ready``, ``desc1_ready``, ``verdict*_valid`` and ``evict_valid`` are
low while the core is in reset. The effect of a reset of
one domain alone is given in *Connection-tracking domain: interface*, section
Resets.

Size
----

Both levels are counted in cells after synthesis, the top without its
partitions. The partition is built with ``WAYS`` = 8.

========================== ============ ============= ===========
Level                      Cells        Logic cells   Flip-flops
========================== ============ ============= ===========
``conntrack_partition``    22,174       19,788        4,371
``conntrack_top`` (own)    40,571       38,510        12,231
========================== ============ ============= ===========

The partition at 8 ways is the nearest to the estimate of 22,000 cells and
holds 2,048 connections, so ``WAYS`` stays 8. Builds with 6 and 7 ways pass
lint and were not synthesized.

The top is well above the first estimate of 14,000 instances and
inside the specification's ceiling of 42,000 logic cells at synthesis (1.5 x
28,000). The estimate left out the storage, about 12,000 flip-flops in the
input buffer (896), the distribution registers (2,352), the tag FIFOs and the
eviction queues. Every flip-flop maps to a ``DFFHQNx1`` and an inverter,
because the ASAP7 scan flip-flops have only a QN output. The top figure was
taken with request queues of 10 and tag FIFOs of 16 entries, so it is to be
measured again at the depths above. The control unit (``domain_control``)
alone has 4,159 cells, 891 of them flip-flops.

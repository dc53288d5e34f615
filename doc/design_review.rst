Connection-tracking domain: design review
=========================================

The architecture of the connection-tracking domain was reviewed against the
requirements before any design work. Each finding was worked through a
concrete case, step by step, and shown to fail. The architecture was then
changed as stated below. Each finding names the testbench run (by its
``+test=`` value), model check or script that checks it.

The connection model is a Murphi model of the connection state machine
against every segment class. The pipeline model is a Murphi model of the
partition's read-modify-write pipeline, cycle by cycle, at one set, two ways
and two connections. Both are described in *Connection-tracking domain:
protocol models*.

First reading
-------------

The first reading of the architecture against the requirements found the
cases below.

==== ======================================== ========= ======================================== ==========================
No.  Failing case                             Severity  Fix                                      Covered by
==== ======================================== ========= ======================================== ==========================
R1   The partition returns its first request  serious   The top loads each request credit        bench run power (two power
     credits during the clear, while the                counter with the full depth when the     cycles under traffic, loss
     clamps are still closed. The top's                 clamps open and clears it when they      of power-good in
     counters stay at 0 and dispatch stalls             close. The partition sends no initial    mid-traffic)
     for good after the first power-up. After           credits, and rst_trk_n loads its verdict
     a loss of power-good, the credits of               and eviction credits with the depths of
     requests in flight never come back.                the top's empty queues.
R2   The kit's SRAM models OR each write into serious   Both macros are simulated with the       bench run partition
     the old word. A clear writes 0 OR X,               project's own models, which overwrite    (update across a carry,
     which is X, so the first lookup puts X             the word and otherwise match the kit's.  delete and insert again)
     on verdict*_data. From a known start, a            Every simulation and the sign-off use    and the four-state reset
     delete cannot clear the valid bit, and             them.                                    simulation
     an update from 0x0FFF to 0x1000 is
     stored as 0x1FFF.
R3   Without pacing, a pass of 2,048 entries  serious   SWEEP_INTERVAL paces the visits. The     bench run aging (short
     at about four cycles each lasts 9.6 us,            timeout is AGE_LIMIT passes and reaches  programmed interval)
     so an age limit of 255 deletes a                   minutes, and the counting window is the
     connection idle for 2.5 ms. A handshake            same pass.
     over a 20 ms round trip is lost and its
     ACK gets a miss verdict.
R4   Counted segments of one bucket from      serious   Counter values in flight are forwarded   bench run flood (exact
     different sets read the same count                 by bucket. The sweep sets a pending-zero count, one alarm) and the
     before either writes back, so increments           flag per bucket, and the next access     pipeline model
     are lost and the alarm comes late or               applies it.
     twice. At full rate every write cycle
     writes the counter, so a zeroing write
     never gets the port.
R5   hresetn alone clears the request toggle  serious   Each reset is synchronized into the      bench run resets (each
     while the core's last-seen toggle is 1,            other domain, and toggles are ignored    reset alone in
     so the core loads the reset values, the            during and just after the other side's   mid-traffic, register
     hash key among them, while the domain is           reset. The core copies take one full     read-back, access in the
     on. After rst_core_n alone with equal              refresh before the sequencer leaves OFF, first cycle after)
     toggles, the core runs on reset values             and the key copy changes only while the
     while the registers read back the                  domain is off.
     programmed ones.
R6   With only one-deep skid buffers, both    serious   Two broadcast lanes let both descriptors bench run workload
     lanes meet one partition in two cycles             of a pair enter one partition in one     (descriptors per
     running about once in 512 cycles, and a            cycle. The request queue takes two       kilocycle, random
     lane stalls. A 4,000-cycle window loses            writes a cycle and is twelve deep, the   4-tuples, seeds 1 to 8)
     8 to 124 transfers (1,969 to 1,998 per             tag FIFOs hold 20, and a skid buffer is
     kilocycle against 2,000).                          used only when its partition has no
                                                        credit.
R7   With independent lane stalls, a          serious   Lanes are accepted as a pair with one    bench run races (random
     connection's segment on lane 0 can be              ready, lane 0 the older, and no          verdict*_ready) and the
     sent before its older segment on lane 1.           descriptor passes an older one of its    order check of every run
     In the merge, a verdict waiting in the             partition. A partition's verdicts change
     verdict0 buffer can be passed by the               output only when none waits in the other
     next verdict of its connection on                  output's buffer.
     verdict1.
R8   Two SYNs to one set, read two cycles     serious   The hazard unit feeds the way, valid     bench run races and the
     apart, both see the old set and choose             bit, age and signature of every write in pipeline model
     the same free way or the same victim.              flight to the set into selection.
     One overwrites the other without seeing
     it, or one victim is evicted twice.
R9   A sequence window that looks only        moderate  The sequence is accepted within the      bench run partition
     forward rejects a retransmission, and an           largest window on either side of the     (retransmission, delayed
     ACK window above the next expected                 next expected sequence. The              ACK, wrap at 2^32)
     sequence rejects an ordinary delayed               acknowledgment is accepted from the
     ACK.                                               other side's next expected sequence less
                                                        that window, up to and including it,
                                                        modulo 2^32.
R10  256 sets of 8 ways hold 2,048            minor     Corrected to 2,048 per partition and     bench run evict_stall,
     connections per partition, not 16,384.             16,384 in all.                           phase fill (16,384
                                                                                                 inserts over the domain
                                                                                                 until inserts displace,
                                                                                                 then a probe of each)
R11  Counted edge by edge, the latency is 12  minor     Latency table corrected. One cycle is    bench run latency (maximum
     or 13 cycles, not 11 or 12, because the            spare.                                   latency without
     SRAM's own edge was left out.                                                               contention)
R12  190 x 160 um is 30,400 um2, not 31,000.  minor     Corrected. The outline is fixed from the floorplan check script on
                                                        first synthesis at 52%.                  the placed partition
==== ======================================== ========= ======================================== ==========================

The budgets below were recomputed in the same review and found to hold. Their
derivations are in *Connection-tracking domain: floorplan, clocking and
power*.

- The macro row of the partition, 181.8 um of 190 um.
- The macro pin positions and the read-data pins at the south mouths of the
  channels.
- The top outline, 1,604 um of 1,620 um at 6:1.
- The bump rows over the strips and the partitions.
- The wire to the far partitions, about 330 ps of repeated M6 and M7 wire at
  SS in a cycle of 1,176 ps.
- The SRAM clock-to-output delay of 218 ps, or 240 ps with a 10% derate.
- The port budgets after the clock uncertainty.
- The IR shares, 0.8% + 1.6% = 3% / 1.25.

Second reading
--------------

A second reading of the architecture against the requirements, through the
mode changes, the resets, scan and the limits of the top's queues, found the
cases below. The status gives the design as it stands.

==== ==================================== ============================== ================================== ====================== ============
No.  Failing case                         Assessment                     Fix                                Covered by             Status
==== ==================================== ============================== ================================== ====================== ============
S1   At power-down a descriptor can still Serious. Verdicts are attached The drain ends only when every     bench run power        fixed
     sit in a distribution register while to the wrong descriptors       idle is high and the top's skid    (power-down with a
     every idle is high. The drain ends,  without any error, and         buffers, lanes, distribution       descriptor injected at
     the descriptor is dropped, and its   eviction records can be        registers, tag FIFOs, return       offsets 0 to 15, with
     tag stays in the tag FIFO, so every  overwritten.                   queues and eviction path are       evict_ready low, and
     later verdict of that partition                                     empty. The partition idle is       with records held in
     carries the wrong tag after the next                                sampled one register later.        a partition), drain
     power-up. Records held by a low                                                                        assertion in the top
     evict_ready also stay in the
     eviction queue, so the eviction
     credits reloaded at the next
     power-up are too high.
S2   A parked descriptor waits without    Serious. Its verdict can be    A parked descriptor is released    bench run starvation   fixed
     limit while new pairs fill both      withheld for as long as the    from the slot of the distribution  (largest wait 45
     broadcast lanes with requests for    traffic avoids its partition,  register beside its partition as   cycles against a bound
     other partitions.                    so the latency has no bound.   soon as the partition has a        of 64)
                                                                         credit, without a broadcast lane.
S3   A core reset during an AHB read of   Serious. The AHB fabric locks  A core read gets the ERROR         bench run resets       fixed
     STATUS or a counter leaves the read  up, and only hresetn frees it. response when the core is          (core reset at every
     waiting for an answer that never                                    unavailable at its address phase   offset of the
     comes, so the transfer never                                        or in any wait cycle.              status-read handshake)
     completes.
S4   A flood on one connection writes the Serious. Stale entries stay    An older write-back made redundant bench run aging and    fixed
     same way in every write cycle, so    and counts are never zeroed    by the next segment to the same    the pipeline model
     the sweep never gets that way's      while the domain is under      entry is dropped, and its port     (every visit ends
     port. Aging and the zeroing of       attack.                        goes to the sweep. Sweep visits    within 6 write cycles,
     counters stop for the whole                                         are atomic, and an entry is        3 with the fixes)
     partition.                                                          skipped after 16 failed attempts.
S5   Scan shift passes through the        Serious. The partition chains  test_mode forces pwr_trk_en high,  bench run test_mode.   fixed
     register that drives pwr_trk_en and  lose power during test and the and pwr_trk_good must be high      The scan shift
     can switch VDD_TRK off in mid-shift. test fails.                    before the first shift.            simulation does not
                                                                                                            check pwr_trk_en.
S6   With verdict0_ready low and          Serious. Verdicts of one       Bypass and lost verdicts take the  bench run power, phase fixed
     verdict1_ready high, a BYPASS        connection pass each other,    stream of the partition that the   order at the switch
     verdict waits in the verdict0        which the interface forbids.   hash gives, in the order of its    (verdict0_ready, then
     buffer while the domain is off,                                     tag FIFO, and a stream stays on    verdict1_ready, low
     and the next verdict of its                                         one output while one of its        with short releases,
     connection, answered at once,                                       verdicts sits in that output's     one connection through
     leaves on verdict1 ahead of it.                                     buffer.                            OFF, power-up, ON,
     The same happens across the switch                                                                     power-down and a loss
     from bypass to table and back.                                                                         of power-good)
==== ==================================== ============================== ================================== ====================== ============

Protocol models
---------------

The connection model and the pipeline model found the cases below against the
specification and the architecture. The cases and their sequences are given in
*Connection-tracking domain: protocol models*, section Counterexamples. Each
case is replayed as a directed phase of the bench run named below. The phase
checks every verdict against the code that the same document gives, and the
scoreboard checks it against the reference model.

==== ======================================== ========= ======================================== ==========================
No.  Failing case                             Severity  Fix                                      Covered by
==== ======================================== ========= ======================================== ==========================
M1   A SYN retransmission in SYN_RECEIVED     serious   A SYN from the initiator in SYN_RECEIVED the connection model and
     gets BAD_STATE.                                    is checked and accepted unchanged.       bench run races, phase
                                                                                                 protocol cases (M1)
M2   A SYN-ACK retransmission after the       serious   A SYN-ACK from the responder in          the connection model and
     handshake gets BAD_STATE.                          SYN_RECEIVED, ESTABLISHED and FIN_x is   bench run races, phase
                                                        checked and accepted unchanged.          protocol cases (M2)
M3   A FIN from the initiator in              serious   It is checked and moves the entry to the the connection model and
     SYN_RECEIVED gets BAD_STATE.                       FIN state of the initiator's side.       bench run races, phase
                                                                                                 protocol cases (M3)
M4   The close deletes the entry before the   serious   State CLOSING_BOTH. The entry is deleted the connection model and
     first FIN is acknowledged.                         only after an ACK of each FIN.           bench run races, phase
                                                                                                 protocol cases (M4), and
                                                                                                 the simultaneous closes
                                                                                                 of runs workload and
                                                                                                 races
M5   A simultaneous open gets BAD_STATE.      minor     None. Real peers rarely open             the connection model and
                                                        simultaneously, and the tracker does not bench run races, phase
                                                        follow it.                               protocol cases (M5)
M6   Segments after the peers' own delete     minor     None. The entry is gone, so later        the connection model and
     get MISS.                                          segments are misses.                     bench run races, phase
                                                                                                 protocol cases (M6)
M7   A sweep write is not seen by a segment   serious   Sweep visits are atomic. The sweep's     the pipeline model and
     in flight, so an aging delete is undone            write is abandoned and retried when a    bench run aging, phase
     by the segment's write-back.                       segment of the set is in flight.         sweep visits (M7)
M8   One connection's write-backs hold the    serious   The older write-back is dropped when the the pipeline model and
     sweep off its way port for good.                   next segment hits or inserts the same    bench run aging, phase
                                                        set and way.                             flood on one connection
                                                                                                 (M8)
M9   With the drop of M8, the older update    serious   Every hit or insert writes its way back, the pipeline model and
     is lost when the younger segment is                also when it is rejected (unchanged      bench run races, phase
     rejected and writes nothing.                       content).                                protocol cases (M9)
==== ======================================== ========= ======================================== ==========================

Top: alarm handshake, verdict merge and slice registers (top-16 to top-18)
==========================================================================

Top-15's worst paths at global route were read for the first time (one
OpenROAD session on its global-route database, paths on placement
estimates, grouped by start and end register). The worst ran from the
return slices' alarm bucket registers to the alarm sender's last buckets in
the control region at the west end, 1,100 ps of wire and repeaters for up to
1,500 um::

    -188.6  alarm_bucket -> u_domain_control.u_alarm_sender.last_bucket (21 endpoints)
    -155.9  u_verdict_merge.g_stream -> u_verdict_merge.g_stream (142)
    -145.1  req_valid -> u_partition_0/req0_valid
     -79.1  u_dispatch_unit.credits_loaded -> east_evict_data (122)
     -69.4  lane_partition -> _57615__clone_30

Three causes stood behind them. The alarm sender captures every slice's
alarm in one cycle from the west end. Every slice's ``alarm_valid_q`` lay in
the north strip, up to 1,400 um from its partition's pin, pulled towards
its loads in the sender, and the request valid registers of partitions 0
and 7 lay at the centre, 700 um from theirs. A third of the verdict merge
(946 cells) lay in the centre channel and 319 cells in the north strip, and
its worst path crossed the partition row four times.

Three trials followed, each from synthesis on partition-11's views, on
8 threads, in scratch builds. Their flow is on branches ``top16`` to
``top18`` and was not taken into the main flow.

- Top-16 (4b72cf4, f844815) put the core side of the alarm handshake in a
  region at the foot of the centre channel and fixed each slice's nine
  alarm registers in a row under its pins. The placement's repair first
  stopped on the scan enable's 13,572 loads (``RSZ-2008``, wire step options
  empty), so the net is kept out of the timing-driven passes and left to
  the repair of the detailed placement. The held copies then missed their
  crossing to hclk by 49.4 ps at detailed placement (260 ps of the
  register file's logic follow them), and the verdict merge lost 40 ps. The
  run was stopped in its clock tree stage.
- Top-17 (38df7e6 to 44cb78e) moved that region to the channel's north end,
  gave the verdict merge a region at the south centre and fixed the request
  valid registers beside their pins. Its clock tree stage failed its
  bound: a clock gate of a tag FIFO stayed 17.2 ps early after five rounds,
  as pads went in beside it on its net, while the fifth round still padded
  five groups. The bound is eight rounds there, and the sixth padded one
  group and the seventh none. Global routing took 49 minutes and the
  repair left ``flush`` to ``flush_q`` at -442.9 ps.
- Top-18 (42ca5d9) fixed only the sender's 72 flags and buckets, in four
  rows in the north strip at the centre, and put the rest of the handshake
  back in the control region.

=========================== =========== =========== =========== ===========
Stage (WNS, TNS)            top-15      top-16      top-17      top-18
=========================== =========== =========== =========== ===========
detailed placement          -12.0 ps    -49.4 ps    -21.2 ps    -31.9 ps
clock tree, setup           -156.9 ps   not run     -138.2 ps   -233.8 ps
clock tree, hold            -91.4 ps    not run     -111.4 ps   -78.2 ps
global route, first setup   -308.0 ps   not run     -1,207.1 ps -988.0 ps
global route, setup         -190.7 ps   not run     -442.9 ps   -337.6 ps
global route, setup TNS     -21,125 ps  not run     -16,884 ps  -12,291 ps
global route, hold          -66.6 ps    not run     -68.5 ps    -65.7 ps
global routing time         13 min      not run     49 min      6 min
=========================== =========== =========== =========== ===========

On top-18 the alarm paths and the slices' own paths no longer fail, and TNS
at global route fell from -21.1 to -12.3 ns. On placement estimates its
worst paths are::

    -137.4  lane_partition -> _57585__clone_8
    -125.1  u_verdict_merge.g_stream -> u_verdict_merge.g_stream (136 endpoints)
    -105.8  lane_partition -> req_valid
     -83.5  flush -> flush_q$_DFF_P_

On the global routes, though, ``flush`` to ``flush_q`` is the worst at
-337.6 ps. ``flush_q`` is fixed in the centre channel at mid-height, and the
placement's repair laid its wire on the straight line over the partitions.
The legalizer then put each repeater in the nearest channel at mid-height
or in the south strip, so the wire runs up and down the channels at x = 5,
199, 401 and 603 um on its way from (18, 226) to (810, 135). The request
valid registers fixed beside their pins moved their miss to the capture
logic from ``lane_partition`` (-105.8 ps against -145.1), and the clock
gates of the request slices, enabled from ``lane_partition`` at the centre
and cloned per cluster of registers across the strip, are now the worst
class at the clock tree (-233.8 ps).

Not done: none of the three was routed, and their clock check, IR drop and
flat timing were not run. The next change must keep repair buffers of nets
into the centre registers out of the channels, and take the request
slices' capture enables into a register at each slice.

Top-20: select registers for the distribution registers
--------------------------------------------------------

Top-20 (branch ``top20``, commit e3902b3) is top-18's flow with two
changes, built from synthesis on partition-13's views on 6 threads beside
other runs. The dispatch unit now gives each partition and lane a select
register, decoded from the pair before the lane register, and each request
slice takes its capture enable from its own two select bits instead of
comparing the lane's partition number. The select registers hold exactly
what the compare gave one cycle later, so the slices capture in the same
cycles. The latency stays at 13 cycles and the top's bench passes
(``signoff run --only lock,design,bench``, 16 of 16 items), and so do its
mutants (``--only design,bench,mutants``, 2 of 2 items, 13 min on 4
cores). Equivalence was not rerun, since nothing was built past global
route. ``flush_q`` is fixed in the north strip at the
centre, above the alarm sender's rows, in line with its source in the
control region.

The first start of run top-19, the main flow of commit 424183e on the same
views, is the reference (``runs/top_partition13.rst``).

=========================== =========== ===========
Stage (WNS, TNS)            top-19      top-20
=========================== =========== ===========
detailed placement          -10.7 ps    -27.4 ps
clock tree, setup           -164.6 ps   -171.1 ps
clock tree, hold            -90.3 ps    -83.4 ps
global route, first setup   -284.5 ps   -266.6 ps
global route, setup         -218.1 ps   -144.3 ps
global route, setup TNS     -20,167 ps  -12,656 ps
global route, hold          -75.5 ps    -67.3 ps
global routing time         8 min       11 min
=========================== =========== ===========

Grouped by start and end register on placement estimates (one OpenROAD
session on each global-route database), top-19's worst classes are the
alarm buckets to the alarm sender (-186.7 ps, 22 endpoints), the verdict
merge's tag FIFO read pointers (-149.2 ps) and a request valid register to
partition 7's pin (-121.4 ps). On top-20 none of the three fails by more than
115 ps, the request slices' capture logic and clock gates no longer appear,
and ``flush`` to ``flush_q`` passes. Its worst path on the global routes is
new::

    -144.3  u_evict_stage_2_0.in_valid -> evict_empty
     -90.7  u_verdict_merge.g_stream[4].u_tag_fifo.read_pointer[0] -> g_stream[3].u_return_queue.count[1]
     -80.4  reset -> req_valid[0]
     -79.6  lane_request[43] -> u_request_slice_7.req_data_n[43]
     -79.5  u_ingress_buffer.spare_valid[0] -> u_hash_stage.input_request_n[4]

``evict_empty`` takes the valid bits of 13 return and path registers spread
along the south strip in one cycle. Its register lies free at (871, 30), but
the AND tree between the stages is strung out along the strip, and 11
repeaters of 65 to 157 ps each carry the path (1,160 ps of data path).

Top-21 (commit 7cdc294, reverted in 5a5edab) put ``evict_empty`` with the
dispatch unit in the unit assignment, on the reading that it lay in the
eviction region. It did not: the register was already free, and the run
repeated top-20 byte for byte to global route. The fix belongs in the RTL,
in a reduction of the valid bits by region, which changes when the drain
status falls and needs the drain argument of the power sequencer made again.
That was not done.

Not done: neither run was routed, and the trunk rule's double width that
stopped top-19's first detailed route is also in their flow. Top-20's RTL
change is kept on its branch; the main RTL is unchanged.

Top-22a: head registers in the verdict merge's queues
-----------------------------------------------------

On run top-22a (commit 9b629ee) at global route, the worst setup classes
after the eviction status all lie in the verdict merge and all start at a
tag FIFO's read pointer. Grouped by start and end register on placement
estimates (slack in ps, then endpoints)::

    -96.1  32  u_verdict_merge.u_tag_fifo.read_pointer[] -> u_verdict_merge.u_tag_fifo.read_pointer[]
    -93.5  31  u_verdict_merge.u_tag_fifo.read_pointer[] -> u_verdict_merge.u_return_queue.count[]
    -91.7   4  u_verdict_merge.u_tag_fifo.read_pointer[] -> u_verdict_merge.u_output_buffer.write_pointer[]
    -86.6  15  u_verdict_merge.u_tag_fifo.read_pointer[] -> u_verdict_merge.priority_mask[]
    -78.1  46  u_verdict_merge.u_tag_fifo.read_pointer[] -> u_verdict_merge.u_tag_fifo.count[]
    -74.2  24  u_verdict_merge.u_tag_fifo.read_pointer[] -> u_verdict_merge.u_return_queue.read_pointer[]
    -64.1   7  u_verdict_merge.u_tag_fifo.read_pointer[] -> tag_pop[]
    -24.9  22  u_verdict_merge.u_tag_fifo.read_pointer[] -> u_verdict_merge.entry_data[]

The head of each tag FIFO is a 20-to-1 multiplexer on the read pointer, and
its output passes the head test, the four arbiters and the grant before it
returns to the pointers and counts as the pop. The return queues have the
same structure on six entries.

The tag FIFO and the verdict return queue now hold their head and
``not_empty`` in registers, which show exactly what ``entries[read_pointer]``
and ``count != 0`` showed. The head register stands for the entry at the
read pointer, so only the entry after it is multiplexed, from registers, and
a write in the same cycle bypasses to the next head where it loads that
entry (empty queue, reset and flush). The pop then only picks one of two
candidates. The eviction queues keep their multiplexer (``HEAD_REGISTER``
off), because it selects from two entries on a grant from registers and a
head register would add 125 flops to each. A first version multiplexed both
``entries[read_pointer]`` and ``entries[read_pointer + 1]`` and synthesized
to 46,505 cells, above the size bar.

``make equivalence`` proves with Yosys that both modules, with the
parameters of all three instances, show the same ports in every cycle as at
9b629ee (6 s). ``make equivalence-bad`` passes only when the proof fails on
two wrong copies. The top's bench passes (16 of 16 items, latency 13
cycles, 2,000 descriptors and 500 partition segments per kilocycle) and so
do its mutants (27 of 30 and 16 of 20 caught, 16 min on 3 cores). No
survivor lies in the queues. ``make coverage`` reaches every line and
branch of the top after one more exclusion: the second write of a pair
never loads the entry at the read pointer, because dispatch sends a pair to
one tag FIFO only while it holds at most ``TAG_DEPTH - 2`` tags.

Synthesis of the top (``make top-synth``) and OpenSTA on the synthesized
netlists at SS with ideal clocks and no wires, worst arrival from each
class of start register in the verdict merge:

================================== =============== ===============
Figure                             top-22a         head registers
================================== =============== ===============
cells                              39,302          42,443
flip-flops                         13,285          13,477
logic cells (sign-off size check)  not run         39,841 of 42,000
tag FIFO read pointers             749.3 ps, 21    665.5 ps, 15
tag FIFO counts                    738.2 ps, 19    299.2 ps, 6
return queue counts                688.6 ps, 21    287.3 ps, 6
tag FIFO head registers            none            693.5 ps, 22
output buffer registers            737.3 ps, 20    733.7 ps, 23
priority masks                     646.6 ps, 17    621.1 ps, 20
================================== =============== ===============

Arrivals are given with the number of logic cells on the path. The output
buffers' read pointers, through the bound streams and the arbiters, now
lead in the verdict merge on the synthesized netlist, 3.6 ps below their
figure before.

Not done: the change was not placed or routed, so its classes on placement
estimates are not known. Gate-level simulation and the sign-off
equivalence of netlists were not run on it.

Top-22b: registers for the bound streams and a shallower choice
---------------------------------------------------------------

After the head registers, the longest arrival in the verdict merge on the
synthesized netlist ran from an output buffer's read pointer through the
entry compares that found the bound streams, the four arbiters, the
fallback and the grant to the pop, and on into the next heads and pointers
(733.7 ps, 23 cells). OpenSTA on that netlist showed about 280 ps from the
read pointer to ``bound`` alone, and the tag FIFO heads reached the same
arbiters through the head test about 55 ps later.

The merge now counts the verdicts of each stream in each output buffer in
2-bit registers, loaded by the grant and counted off by the buffer's
registered ``sent``. A stream is bound while its count, less the entry taken
at the last edge, is not zero, so the binding is exactly as before and the
ready inputs still load only the read pointers. The buffer entries carry
their stream one-hot, and ``sent`` is the low bit of the read pointer
against its copy from the last edge. Output 1's first and second choices
come from one pass over the requests (``round_robin_pair``), the arbiters
use prefix ORs instead of increments, output 0 turns to a bound stream
whenever output 1 has one candidate at most, and the next priority mask is
an OR of the grant's lower bits. A one-off Yosys SAT miter, not kept in
the repository, proves these grants and masks equal to top-22a's for all
inputs of the choice, and fails on two wrong copies. The tag FIFO
addresses the entry after its head from a register of its own, and the
queues' counts are loaded by the pop from values made ahead.
``make equivalence`` still proves both queues against their versions
without head registers.

The top's bench passes with 16 of 16 items, latency 13 cycles, 2,000
descriptors and 500 partition segments per kilocycle. In the first
mutants run (27 of 30 and 16 of 20 caught) mutant 0 survived, a stuck mask
bit in output 1's choice. The run starvation now stops ``verdict0`` behind
two verdicts of partition 0 and bounds the latency of a burst to partition
5 on ``verdict1`` at 150 cycles. The design gives 53 cycles and that mutant
606. With this test the mutants check passes with 28 of 30 and 16 of 20
caught (17 min on 3 cores), mutant 0 caught by the run starvation, and no
survivor lies in the verdict merge or its queues. ``make coverage``
reaches every line and branch of the top with no new exclusion.

Worst arrival from each class of start register in the verdict merge, from
``make top-synth`` and OpenSTA at SS with ideal clocks and no wires. The
last row is the merge alone, mapped with the same ABC script at a delay
target of 300 ps:

================================== ================ ================
Figure                             head registers   bound registers
================================== ================ ================
cells                              42,443           42,600
flip-flops                         13,477           13,573
logic cells (sign-off size check)  39,841 of 42,000 39,962 of 42,000
tag FIFO read pointers             665.5 ps, 15     430.8 ps, 9
tag FIFO next-entry pointers       none             494.2 ps, 12
tag FIFO counts                    299.2 ps, 6      376.8 ps, 9
return queue counts                287.3 ps, 6      310.6 ps, 6
tag FIFO head registers            693.5 ps, 22     710.4 ps, 20
output buffer registers            733.7 ps, 23     730.4 ps, 21
held counts                        none             678.6 ps, 20
priority masks                     621.1 ps, 20     657.8 ps, 18
merge alone, worst arrival         652.7 ps         607.0 ps
================================== ================ ================

Arrivals are given with the number of logic cells on the path. The aim of
100 ps less on the top's netlist was not met. The worst class moved by
3.3 ps, and the heads and masks lost 17 to 37 ps. Paths outside the merge
reach 773.8 ps on the same netlist (``u_return_slice_7`` valid registers)
and 752.6 ps (``u_hash_stage.input_request_n``), and 772.9 ps and 754.0 ps
on the head registers' netlist. This suggests that ABC's area recovery
lets the merge's paths grow towards the top's worst cone, so that the
measurement follows that cone more than the merge's own depth. The merge
alone, mapped for delay, is 45.7 ps shorter, and its worst path now starts
at an output buffer's write pointer (the space test) instead of the read
pointer.

Not done: the change was not placed or routed, so its classes on placement
estimates are not known, and whether they gain more than the synthesized
netlist shows is open. Gate-level simulation and the sign-off equivalence
of netlists were not run on it.

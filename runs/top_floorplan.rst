Top: alarm handshake, verdict merge and slice registers (top-16 to top-22)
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
Top-22 below makes it.

Neither run was routed, and the trunk rule's double width that stopped
top-19's first detailed route is also in their flow.

Top-22a: top-20 on the main flow
--------------------------------

Run top-22a (commit 9b629ee) is the main flow of commit 6590d7d with
top-20's RTL and floorplan taken in: the request slices' select registers,
the alarm sender's rows at the centre, the slice registers beside their
pins, the verdict merge's region and ``flush_q`` in the north strip. The
trunk rule keeps double spacing at the default width, as on top-19's second
start. It was built from synthesis to global route on partition-13's views
on 4 threads, beside top-19's repair.

Its clock tree stage repeats top-20's (setup -171.1 ps, hold -83.4 ps). At
global route setup is -153.7 ps (TNS -13.4 ns) and hold -78.7 ps, with no
overflow, against -144.3 ps on top-20. The difference is the trunk rule's
width. The worst path is again the eviction status::

    -153.71 max u_evict_stage_2_0.in_valid -> evict_empty
     -93.35 max u_verdict_merge.g_stream[4].u_tag_fifo.read_pointer[0] -> u_verdict_merge.g_stream[3].u_return_queue.count[1]
     -92.91 max reset -> req_valid[0]
     -92.34 max lane_request[43] -> u_request_slice_7.req_data_n[43]

Eviction status by region
-------------------------

``evict_empty`` no longer takes 13 valid bits in one cycle. Each eviction
path stage keeps a status register of its own, set when neither the stage
nor the register ahead of it holds a record, and one register beside each
pair of partitions 4 and 5, and 6 and 7, does the same for their return
registers. The eviction merge combines these seven registers and its
queues into ``evict_empty`` a cycle later. The drain therefore sees the path
one cycle older than before. The power sequence section of doc/spec.rst
gives the age of each status at the sequencer's decision and the argument
that no record passes between two of them unseen: the partitions' status is
the oldest, at 5 cycles, and each later part of the path is seen at the same
age or younger.

An assertion at the end of the top's RTL fires when the clamps close
without a flush while a return register, a path stage or an eviction queue
holds a record. Run power has two new cases: a drain with one partition's
records held back by its credits (``evict_ready`` low for 1,500 cycles),
and the phase evictions at the stop, which clears CTRL.ENABLE 4 to 37
cycles after the last evicting pair, with ``evict_ready`` high, held low
across the stop and toggling (93 stops), and checks that every record
arrives once and in its partition's order. The phase was written from the
specification first. On the RTL of 9b629ee it failed 6 stops, each with two
records in the eviction output buffer when the drain ended. The
specification still named one output register there, while the port
registers' change had given the eviction output a two-entry buffer like the
verdict outputs (``runs/top_port_registers.rst``). That text and the
integration notes now name the buffer, the phase allows its two records,
and the interface states the order of eviction records. Shown failing on
purpose: with ``drained`` made to ignore ``empty_q`` the assertion fires and
the phase fails 35 stops, and with ``drained`` made to ignore the partitions'
idle bits, which the bench before this change did not catch, the new drain
case fails on the assertion. A partition status two cycles younger, which
breaks the argument above, passed the bench, so that corner rests on the
argument alone.

The top's bench passes 16 of 16 items (latency 13 cycles), its mutants
27 of 30 and 16 of 20, ``make four-state`` passes, and ``make coverage``
reaches every line and branch of both levels.

Run power was also run on seeds 1 to 60 with the bench of commit 724cd68
(the RTL of top-22e). It passed on 53 of them and failed on 7, each on a
bench check, with no assertion of the RTL firing:

- Seeds 24, 32, 40, 42 and 60: the phase evictions at the stop did not
  reach one of its six-cycle bands of stop offset (for example "no drain
  began 16 to 21 cycles after the last evicting SYN"). Its learning of the
  write's delay misses a band on these seeds.
- Seed 14: the phase for verdict order at the switch found no verdict
  waiting on ``verdict1`` across a power-up in its 12 rounds.
- Seed 4: the older power-down case with ``evict_ready`` low expects the
  drain still running 1,500 cycles later because records are held, but
  the drain had ended ("power-down finished (state 0) while eviction
  records were still held"). The drain assertion did not fire, so no
  record was left in a return queue or on the path, and the held records
  were in the eviction output buffer. The case was written when that
  output was one register. It needs at least three records pending to
  hold the drain.

The bench of commit a5a1d4a reaches these conditions on purpose. The RTL
and the checks' bounds are unchanged.

- The core copy of CTRL follows each round of the configuration
  handshake, so the delay from the write to the drain varied from 11 to 27
  cycles over the 60 seeds. A band that the 31 aimed stops miss now gets
  up to 24 more stops. Each is aimed at the band's centre less the mean
  error of the offsets reached so far, and starts after a random wait of 0
  to 19 cycles. A band still missed fails the run, and the message gives
  the number of stops.
- In each power cycle of the phase order at the switch, the held output
  keeps back a verdict of the watched connection from 300 cycles after
  power-good rises (about 100 cycles before ON) until 100 cycles after
  STATUS shows ON, and lets other verdicts pass. Once one is kept, the
  traffic is thinned to the watched connection alone, on each lane in 3%
  of cycles. A kept verdict binds its stream to the held output, and so
  does a verdict of another stream queued behind it, and a full tag FIFO
  in either would stop the input before ON.
- The older case fills three free sets, one evicting SYN each, and fails
  when fewer than three records are pending before the power-down. It
  asked for one before. Seed 4 had drawn one set twice.

=============================================== =========== ===========
Run power, seeds 1 to 60                        724cd68     a5a1d4a
=============================================== =========== ===========
seeds passed                                    53          60
failed on a band of stop offset                 5           0
failed on order at the switch                   1           0
failed on the held drain                        1           0
variants that needed stops aimed again          (none)      5 of 180
most stops aimed again in one variant           (none)      5
first power cycle spans a power-up, verdict1    20          60
simulated time                                  127-153 us  127-140 us
=============================================== =========== ===========

The first 31 stops of each variant are the same as before, so seeds 24,
32, 40, 42 and 60 repeat their misses and reach the band on the stops aimed
again. Seed 40's ``evict_ready`` held low needed five::

    drain started 5 5 -1 -1 -1 15 4 -1 4 6 8 8 8 8 25 13 24 23 26 29 26 25 26 27 32 27 35 26 25 28 24 26 11 22 23 20 cycles after the last evicting SYN (5 stops aimed again at a band missed)

Seeds 61 to 180 pass as well with the same bench. There 21 of 360
variants needed stops aimed again, at most 7 in one, the first power cycle
of the ``verdict1`` half spanned a power-up on all 120 seeds, and the runs
ended at 127 to 145 us of the watchdog's 400 us.

``make bench`` passes all 12 runs at a5a1d4a (13.65 s in all, run power
4.84 s on seed 1), and seed 1 is the sign-off seed.

Each changed check was seen to fail on a temporary edit of the sources,
built in a folder of its own and reverted before the commit:

- With the stops aimed again 40 cycles past the band, seeds 24, 32 and 40
  fail, for example "no drain began 22 to 27 cycles after the last
  evicting SYN in 55 stops".
- With a register added after the eviction output buffer, so that three
  records can wait outside the queues, seeds 1 and 4 fail on "power-down
  finished (state 0) while 3 eviction records were still held" and on
  nothing else.
- With the third set drawn equal to the second, every seed tried (1, 4,
  14, 24) fails on "2 eviction records pending before the power-down,
  expected 3" and then on the held drain.
- The fault of the sign-off configuration (bypass and lost verdicts that
  ignore their stream's binding) still fails run power on seeds 1, 4, 14
  and 24.

The check for a span of a power-up was not changed, and it failed on seed
14 at 724cd68. Two copies of the RTL that take no descriptor in ON while a
verdict waits, one at dispatch and one at the input, did not make it fail
with the catch, presumably because pairs accepted before ON take the table
at dispatch. With the one at the input, the span of a power-down failed on
seeds 1, 4, 14 and 24, and the span of a power loss on seeds 1 and 4. The
mutants and the sign-off command's bench and fault checks were not run
again on this bench, and the other 11 runs were run on seed 1 only.

Top-22b: head registers in the verdict merge's queues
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

Run top-22b (commit a02ed8b) is top-22a with the eviction status by region
and these head registers, from synthesis on 4 threads. The verdict merge's
region grew from 191.4 to 217.6 um at the same 30% fill. At the clock tree
setup is -98.1 ps (TNS -3.7 ns) against -171.1 ps (TNS -11.1 ns) on
top-22a, and hold -89.0 ps. Grouped on placement estimates after the
clock tree::

    top-22a                                                            top-22b
    -183.0  u_evict_stage_N_0.in_valid -> evict_empty                  gone
    -175.3  tag_fifo.read_pointer[] -> tag_fifo.read_pointer[]         -100.3 from the head registers
    -155.6  tag_fifo.read_pointer[] -> tag_fifo.count[]                -134.7 from the head registers
    -152.0  tag_fifo.read_pointer[] -> output_buffer.write_pointer[]   -147.9 from the head registers
    -135.6  tag_fifo.read_pointer[] -> return_queue.count[]            -128.9 from the head registers

The worst class of top-22b is a single path from an output buffer entry to
``count_lost`` (-158.6 ps). Global routing did not finish: its first pass
needed 59 min of congestion rounds, took the trunk rule off two leaf nets
(``clkspine_north_leaf_7_1_net``, ``clkspine_south_leaf_6_1_net``) to end
without overflow at -235.7 ps (top-22a: -276.1 ps), and the stage then ran
out of its hour in the repair. The south leaf's driver stands at the verdict
merge's west edge (709, 28 um), and the merge's queues grew at 30% fill,
so the merge's region is now filled to 25%. That reading rests on the leaf
net's place, not on a
congestion map, which the stage writes only when overflow is left, and it
does not explain the north leaf.

Gate-level simulation and the sign-off equivalence of netlists were not run
on it.

Top-22c: registers for the bound streams and a shallower choice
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

Placed, the change lost. Run top-22c (commit 462d9ee, this RTL with the
merge's region at 25%) and run top-22d (commit c1aaf3f, at 30%) were built
from synthesis to the clock tree, and top-22c on to global route, against
top-22b's RTL:

=========================== ========== ========== ========== ==========
Run (clock tree)            Setup WNS  Setup TNS  Hold WNS   Fill
=========================== ========== ========== ========== ==========
top-22b, head registers     -98.1 ps   -3.7 ns    -89.0 ps   30%
top-22c, bound registers    -180.9 ps  -27.7 ns   -76.6 ps   25%
top-22d, bound registers    -210.4 ps  -21.6 ns   -84.3 ps   30%
=========================== ========== ========== ========== ==========

Top-22c's global routing ended without overflow after 13 congestion rounds
(6 min), at -170.2 ps and TNS -30.5 ns. The worst paths of both runs are a
select register to a request slice's clock gate (-234.2 and -210.4 ps) and
an output buffer's read pointer to ``count_lost`` (-199.1 and -194.2 ps):
``sent`` now comes from the read pointer against its copy, so the count
registers, which the placer put by their loads at the west end (x = 5 to
18 um on top-22d, 800 um from the merge), see the pointer logic in their
cycle. On top-22b too an output buffer entry to ``count_lost`` is the worst
class at the clock tree (-158.6 ps); the counts need a relay at the centre,
as the eviction count has. The RTL of the verdict merge, its output buffers,
queues and arbiter went back to top-22b's. The starvation test stays, and
the bench passes on top-22b's RTL with it (16 of 16 items).

Top-22e: head registers with the merge's region at 25%
------------------------------------------------------

Run top-22e (commit da4279b on branch ``trial22e``) is top-22b's RTL with
the verdict merge's region filled to 25% (264.0 by 36.7 um), from synthesis
to global route on 4 threads. Its RTL and stages up to global route are
those of the main flow at the commit that takes top-22 in; the flows differ
only in the repair stages. At the clock tree setup is -101.3 ps (TNS
-4.1 ns) and hold -85.1 ps, as on top-22b at 30%. Global routing ended
without overflow after 19 congestion rounds in 8.5 min, with the trunk rule
kept on every net, and after its repair setup is -111.5 ps (TNS -9.7 ns)
and hold -80.1 ps, the best of the main flow's tops at this stage
(top-22a: -153.7 ps, top-19: -229.1 ps).

Its worst classes on placement estimates at global route::

    -69.2    4  u_verdict_merge.fifo_head[] -> u_verdict_merge.u_output_buffer.write_pointer[]
    -68.6   95  u_ingress_buffer.spare_valid[] -> u_hash_stage.input_request_n[]
    -64.4   28  u_verdict_merge.fifo_head[] -> u_verdict_merge.fifo_head[]
    -60.4   15  u_verdict_merge.fifo_head[] -> u_verdict_merge.priority_mask[]
    -47.9    5  u_ingress_buffer.spare_valid[] -> u_hash_stage.input_partition[]
    -27.7    1  u_domain_control.u_alarm_sender.pending[] -> _N_

On global-route parasitics the worst setup path is the ingress buffer's
spare valid bit to the hash stage's input registers (-111.5 ps), and the
worst hold path a hash stage tag to a verdict merge head register
(-112.0 ps), through the head's bypass of the tag FIFO's write data.

Top-22e's detailed route (``make top-route``, 14 threads) needs the
machine's memory to itself (about 27 GB), so it started only when top-19's
last repair was stopped. It routed clean in 57 min (24,417, 3,018, 1,918, 30
and 0 markers after its five iterations, peak 28.5 GB). On the kit's
extraction setup is -138.4 ps (TNS -10.3 ns) and hold -84.9 ps, against
-178.0 ps (TNS -18.3 ns) and -79.3 ps on top-19 before its repair::

    -138.45 max lane_request[189] -> u_request_slice_7.req_data_n[189]
    -128.82 max lane_request[241] -> u_request_slice_7.req_data_n[241]
    -117.52 min u_verdict_merge.g_stream[4].u_tag_fifo.entries[133] -> u_verdict_merge.g_stream[0].u_tag_fifo.entries[48]

The worst paths are the request lanes from the centre to the slice of
partition 7 at the east end.

Top-22e: repair, last repair and final stage
--------------------------------------------

The repair on the routed database (``make top-final`` on 14 threads, from
the routed database above) stopped twice in its balance of the strips'
clock groups, each time after about six minutes. With four rounds of group
pads, the fourth still moved 6 pads and 4 groups lay off the target; with
six rounds, one clock gate's group was 28.5 ps late with no pad left, at a
measured step of 28.4 ps. The rounds were raised to six, and a group with
no pad left may now lie up to 1.5 pads late, since the step moved between
25.4 and 30.7 ps from round to round. Such groups are listed (11 on this
run, at 801.6 to 812.9 ps against a target of 784.4 ps). The third start
(flow of commit 0d003a9, which the flow at this commit equals) ran
through:

======================================= ============ =============== ==============
Stage (OpenROAD; setup at SS, hold FF)  Setup WNS    Hold WNS        Router markers
======================================= ============ =============== ==============
routed, on the extraction               -138.4 ps    -84.9 ps        0
repair, after the balance (estimates)   -116.9 ps    -93.5 ps        --
repair, routed, on the extraction       -106.6 ps    -59.9 ps        1,061
last repair, routed (final stage)       -22.1 ps     -39.4 ps        351
======================================= ============ =============== ==============

The repair took 2 h 20 min and the last repair 1 h, each with a peak of
about 35 GB. In the repair, setup repair ended at -69.3 ps on estimates
with 3 buffers and 868 threshold-voltage swaps. It works on the worst
endpoint alone (``-repair_tns 0``), and by its tenth iteration that was a
clock gate's enable. Hold repair inserted 860
buffers (-120.0 to -29.4 ps on estimates). Its detailed route met a pin
without access point once (DRT-1231, the scan input of a return queue
register), took out the wires of 150 nets within 2 um and ran again
(31,886, 3,122, 2,216, 1,108 markers), then held 1,061 markers until its
last iteration. The last repair sized 396 cells on the extraction (79 up,
317 to a faster threshold voltage), which took setup from -106.6 to
-21.8 ps, and needed only 2 hold buffers. Its route met DRT-1231 once more
(``east_evict_data[164]``), took out 121 nets and ended at 351 markers
(9,991, 792, 640, 366, 352, then 351 for the rest of its iterations). The
final stage took 4 min. At the final stage, on the extraction::

    6_final: setup slow wns -22.1 tns -118.9, hold fast wns -39.4 tns -57.5, 66620 cells, utilization 58.6%, SLVT 9.7%

    -43.18 min u_domain_control.u_alarm_sender.pending[6] -> u_domain_control.u_alarm_sender.last_bucket[25]
    -22.15 max lane_request[175] -> u_request_slice_7.req_data_n[175]
    -18.15 max u_ingress_buffer.spare_valid[0] -> u_hash_stage.input_request_n[20]

The 351 markers (170 shorts, 146 end-of-line keep-outs, 17 end-of-line
spacings, 15 metal spacings, 3 cut rules) lie in the north strip between
x = 550 and 650 um, mostly on M2 and M3. Of the 1,600 cells there, 578 are
the ingress buffer's and 456 the hash stage's, beside the lane registers and
the slices of partitions 2 and 3. This is the spot of the ingress buffer's
spare valid fan-out to the hash stage, the second setup class above, and
it needs a lower density there or registered copies of ``spare_full``.

The repair's hold came out worse than its estimates because of the order
of its steps. On the repair's extraction about 240 registers of the
eviction merge's return queues at the east end are clocked 100 to 140 ps
after the target (888 to 928 ps), and the hold misses from
``east_evict_data`` into them (-70.6 ps) led the list. The clock gate
``_62671_`` (ICGx1) above them takes 92 ps, against about 30 ps for its
neighbours. The repair splits clock nets over 50 ps of slew after the
balance, and on a clock gate's net it puts a BUFx12 behind the gate, which
loads the gate and delays both halves of its net. The next change moves the
split ahead of the balance, so that the balance measures the tree as it
stays, and splits a clock gate's net with a copy of the gate. It has not
run.

``make clock-check CLOCK_LEVELS=top`` on the final stage fails on clock
slew at TT in every mode (105.9 ps at ``clkdriver_25/A``, 24 pins over 60)
and gives a skew of 187.3 ps at SS, against 136.3 ps on top-19 before its
repair. The latest registers are the same return-queue group::

    clock_check: func_on slow: clk_core, 13087 registers latency min 743.3 mean 806.1 max 930.6 skew 187.3, 8 macros latency min 415.0 mean 432.5 max 441.3
    clock_check: func_on typical: FAIL slew 105.9 at clkdriver_25/A over the limit of 60 (24 pins over)

``make flat-timing`` on the final netlists and extractions of top-22e and
partition-13 fails on the same two paths and figures as the final stage's
report, which times the partitions by their views. Scan shift passes at
both corners::

    flat_timing: func_on slow: setup wns -22.1 tns -118.9 at u_request_slice_7.req_data_n[175]$_DFFE_PP_/D
    flat_timing: func_on slow: hold wns -43.2 tns -48.5 at u_domain_control.u_alarm_sender.last_bucket[25]$_DFFE_PP_/SI
    flat_timing: func_on fast: hold wns -39.4 tns -130.5 at u_domain_control.u_alarm_sender.last_bucket[25]$_DFFE_PP_/SI
    flat_timing: scan_shift fast: hold wns 10.4 tns 0.0 at slice_sweep_interval[104]$_DFF_P_/D

``make power-sequence-netlist NETLIST="build/top/6_final.v
build/partition/6_final.v"`` ran on top-22e's final netlist with
partition-13's in all eight placements and passed in 4 min 12 s. Through
off, on and off again, 3,631 descriptors were accepted and answered (1,918
bypass verdicts), with no unknown sample at the core or AHB outputs and no
clamp sample in error::

    unknown samples: core outputs 0, AHB outputs 0; clamp samples in error 0
    POWER-SEQUENCE PASS

Sign-off run of top-22e
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/conntrack_top.toml -j 4 --record --only ...`` ran on
top-22e's final layout with every check but the DRC deck, the bench, the
mutants and the faults (the bench and mutants passed on the bench of this
commit in a run of their own, 16 of 16 and 2 of 2 items). The DRC deck ran
beside it in a run of its own. Power, IR and levels ran again in a third
run, because the first had no sign-off run of the partition under its build
folder and counted the partitions with no power: its VDD_TRK map read
0.00 mV on 8 points. With partition-13's run there, each partition counts
with its own run's 55.34 mW.

================ ======= ===========================================================
Check            Verdict Figure or first miss
================ ======= ===========================================================
slack            open    setup -22.1 ps at SS (9 of 30,268 endpoints, TNS -0.12 ns),
                         ``lane_request[175]`` to ``u_request_slice_7``; hold
                         -43.2 ps at SS (2 endpoints) at the scan input of
                         ``u_alarm_sender.last_bucket[25]``
electrical       open    slew up to 383 ps at the scan enables of return-queue
                         registers, 82 pins over 320 ps at SS
levels           fail    partition-13's run predates comment-only RTL edits
drc              fail    M9.W.5, 145 markers of M9 wider than 2 um
clocks           pass    port registers from their mean and clock-pin slew pass
ir               pass    VSS 1.10%, VDD_TRK 0.74%, VDD 0.72% (limit 1.6%)
power            pass    474.7 mW, partitions at 55.34 mW each
routing          pass    no marker, no open or short
lvs              pass    metal and vias traced to the cells' pins
placement, grid, pass
macros, corners,
parasitics, sdc,
constrained,
exceptions,
crossings,
structure, size,
design, lock
================ ======= ===========================================================

The routing check found no marker, although the last repair's router ended
at 351 by its own count. The check refines the tiles where markers come up
and leaves out the false markers at tile edges; whether the router's 351
are of that kind was not looked at.

The DRC deck ran beside it in a run of its own (``--only drc -j 4``,
1 h 30 min) and fails on one judged rule, in the 875 of the die's 4,374
windows that the command draws::

    fail rule/M9.W.5: 145 of 'Max. width of M9 : 2000nm' at (785.00, 26.08) in conntrack_top, (885.00, 26.08) in conntrack_top, (835.00, 26.08) in conntrack_top and 142 more; stock blocks have none

The M9 pad straps of the grid drawn to the IR budget
(``runs/top_ir_grid.rst``) are as wide as the 16 um pads, and M9 allows
2 um at most. Top-11's DRC run, on the older grid, found no judged marker.
The straps have to be cut into straps of 2 um at most, with the drop
checked again.

The levels check fails because partition-13's sign-off run (SIGNOFF PASS)
was made before the comment-only edits of the partition's RTL in commits
8b77691 and 692e0bf, and the check finds the RTL changed since. The
partition's sign-off has to run again on this RTL. The goals check could
not judge the bench's figures, since the bench was not in this run.

The clock items pass for the first time at the top: top-11 had port
registers 115.2 ps from their mean against 58.8 and clock-pin slew of
66.6 ps. The IR drop passes for the first time too, with the grid of
``runs/top_ir_grid.rst`` (top-11: 6.44% on VDD_TRK). The pending rows for
clocks and IR are gone, since the command fails a row that nothing fails
under.

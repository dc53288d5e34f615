Top on partition-5 (top-12)
===========================

Run top-12 rebuilt the top from synthesis with ``make top-final
TOP_OUT=build/top12``, on partition-5's views and GDS, with three changes
against top-11:

- The clock network is held through the repairs on the global routes and on
  the routed database. On top-11 the repair on the global routes had put 45
  of the tree's buffers into SLVT, the root and the north spine among them,
  because the clock path to a port budget's reference pin counts as data
  path. Once routed, the north strip's registers were clocked 132 ps before
  the south's (port registers: north 1,022.9 ps, south 1,170.0 ps at SS).
  Cells whose inputs are all on clock nets are held (3,550); clock gates are
  watched (305) and get their own master back, since holding them stopped
  repair_design from buffering an enable (RSZ-3006 in the first start of
  the global route stage).
- The scan inputs are freed from the functional SDC's ties in the flow. They
  now get port buffers (473 input buffers against 463) and slew repair; on
  top-11, ``scan_in[0]`` reached its flop over 768 um of wire with 2.09 ns of
  slew.
- The repair on the routed database removes no buffers (GRT-0703 on the
  partition).

================= =========== ============ ========== ============ ============
Stage             Setup WNS   Setup TNS    Hold WNS   Hold TNS     Time
================= =========== ============ ========== ============ ============
placed            -124.8 ps   -1.1 ns      none       none         11 min
detailed place    -92.4 ps    -0.1 ns      none       none         1 min
clock tree        -367.2 ps   -10.9 ns     -110.7 ps  -115.4 ns    3 min
global route      -281.1 ps   -22.6 ns     -155.6 ps  -172.1 ns    11 min
routed, extracted -200.6 ps   -23.3 ns     -144.8 ps  -176.8 ns    47 min
================= =========== ============ ========== ============ ============

Rows are OpenROAD's (setup at SS, hold at FF), on placement estimates up to
the clock tree, on global routes, then on the kit's extraction. Global
routing left no overflow (11.4% of the resources used), and the detailed
router left 0 markers after 44 min on 14 threads (peak 26.0 GB), beside
other work for part of the time. Against top-11 the routed layout is
23.7 ps better in setup and 8.4 ps in hold; hold TNS is worse.

The repair on the global routes held every tree buffer: no gate changed
master, and SLVT rose from 6.3% to 7.6% of cells on data paths alone.

Clock arrival after routing
---------------------------

With the tree held, the routed north and south strips still differ. At SS on
the extracted routed database, the 1,058 clock_core port registers have
their mean at 1,148.3 ps, the north strip's 823 at 1,129.1 ps and the south
strip's 235 at 1,215.4 ps; 194 lie more than 58.8 ps from the mean (301 on
top-11's repaired layout). On the placement estimates of the clock tree
stage the two strips were 31 ps apart. The south strip hangs from a chain
down the channel at the centre of the partition row, whose routed delay
the estimates did not see.

A trial on this database (a script outside the flow) took delay buffers out
of the south strip's feed and put them into the north's until the two
strips' registers lay within half a buffer: two buffers out of the south
feed brought the south strip's mean from 1,194.9 to 1,141.2 ps against
1,129.6 ps in the north (all registers of each strip). The spread inside
each strip, from 973 to 1,192 ps in the north, is left by that; it needs
the groups balanced again on extracted parasitics. Neither is in the flow.

Where the run stopped
---------------------

The run did not finish. Its repair on the routed database had started from
``6_eco_rebalanced`` (setup -187.5 ps, hold -114.5 ps on extracted
parasitics; 10 delay pads taken out of the partitions' clock chains, which
brought the partitions' clock pins to 837 to 868 ps), resized 1,245 cells,
inserted 13 buffers, repaired hold and rerouted 21,400 and then 12,469
nets, and was in detailed routing when the machine it ran on was shut down.
Its databases were lost with the machine; the figures above were read from
its logs while it ran. Top-11 is still the top that was signed off, and
top-12 has to be run again from synthesis.

Balancing in the repair on the routed database
----------------------------------------------

The top's repair on the routed database (``flow/conntrack_top/eco.tcl``) now
balances the strips as well as the partitions, on the extracted parasitics.
After the partitions' chains lose pads to within half a pad of their median,
the target is the partitions' mean arrival at their registers (clock pin
plus the slow view's insertion delay). Each strip's feed gains or loses
pads by the median shortfall of its groups, one pad's step being measured
on the feed, and each register tap and clock gate then gains or loses its
own pads, in up to three rounds, until it lies within half a pad of the
target. Clock nets over 50 ps at a load at SS then get a second driver, as
in the partition's repair.

It has not run on a routed top. A trial of that part of the script on the
clock tree database of a top built on partition-6's views, with placement
estimates in place of extracted parasitics (a copy of the script outside the
flow, 4 threads), ran through:

- 23 pads came out of the partitions' chains (pins at 909.7 to 940.1 ps);
  target 1,285.4 ps.
- Before: north strip groups 1,259.6 to 1,328.3 ps (median 1,276.1), south
  1,315.4 to 1,391.4 ps (median 1,329.0). One pad moved the north strip by
  25.4 ps; the south feed lost 2 pads.
- 131 pads went in or out in the first round, 1 in each of the next two.
  Balanced: both strips' groups 1,272.7 to 1,298.1 ps.
- 66 clock nets were split (up to 115.6 ps on estimates, on the local trees'
  nets).
- On those estimates setup went from -394.1 ps (TNS -17.7 ns) to -346.8 ps
  (TNS -31.1 ns), and hold from -174.0 ps (TNS -258.2 ns) to -212.2 ps (TNS
  -222.6 ns). Why setup TNS grew was not traced; the routed top will tell
  whether the balance holds once extracted.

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

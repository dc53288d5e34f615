Partition: the alarm threshold path
===================================

The first placed partition (partition-1, 52% utilization) missed setup by
50.3 ps at SS. The ten worst endpoints were the bits of
``u_check.threshold_less_one``, fed from the input port
``cfg_alarm_threshold`` through a chain of OR gates that form the decrement::

    Startpoint: cfg_alarm_threshold[1] (input port clocked by clk_core)
    Endpoint: u_check.threshold_less_one[31]$_DFF_P_
                            570.50  570.50 v input external delay
    ...
                                   -192.63   slack (VIOLATED)

(the line above is from the global placement report; detailed placement
repaired it to -50.3 ps). The port budget of the partition gives every input
half a cycle, so the decrement had only the other half.

The request queue then grew from 10 to 12 entries (see the workload record).
The partition-2 run at that commit missed by 125.4 ps on the same endpoints.

The threshold is configuration and changes only through the register
handshake, so it is now registered inside the partition before the decrement
is formed, and the compare value takes effect two cycles after the input
changes. The bench runs flood and aging, which check alarms at the exact
segment, pass unchanged.

=========== ============= ============= ===========
Run         Commit        WNS (ps)      TNS (ps)
=========== ============= ============= ===========
partition-1 b269b42*      -50.3         -222.8
partition-2 b752ddb       -125.4        -780.4
partition-3 b416906       +1.2          0
=========== ============= ============= ===========

The run marked with * used flow scripts from the working tree that were
committed later. Not checked: hold, which needs the clock tree, and the same paths after
routing.

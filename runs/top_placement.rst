Top: first placements
=====================

The top was placed twice with the partition's abstract from its detailed
placement. Both runs miss setup at SS by more than the 59 ps that a placed
design may miss before the clock tree.

top-2 (commit b416906) ends at -176.8 ps with a TNS of -5,933 ps. Its worst
path runs from the ``evict_ready`` input to the enable of a clock gate in the
eviction merge::

    590.00  590.00 v input external delay
      2.18  592.18 v evict_ready (in)
     33.09  625.28 v input456/Y (BUFx5_ASAP7_75t_SL)
     67.29  692.56 v place37907/Y (BUFx6f_ASAP7_75t_SL)
     ...
     73.44  980.27 v place37903/Y (BUFx6f_ASAP7_75t_SL)
     ...
      0.09 1265.42 v _67851_/ENA (ICGx1_ASAP7_75t_R)
           -176.85   slack (VIOLATED)

Five repeaters carry the ready about 390 ps from the pin before the first
gate, so the merge that it enables was not placed beside the east edge where
the eviction pins are. The interface leaves the merge 550 ps after the 590 ps
input budget, which is enough only if the merge sits at the pin.

The next run must hold the eviction merge at the east edge and the ingress
and verdict merge at their edge centres by placement regions, and then read
the remaining paths. Whether the eviction output needs a registered ready
(a two-entry output buffer, as the verdict outputs have) is decided from that
run. The full path list of top-2 has not been read beyond the five worst
endpoints.

======= ============= ============ ============ ==================
Run     Commit        WNS (ps)     TNS (ps)     Area
======= ============= ============ ============ ==================
top-1   da7cddb*      -155.2       -5,544.2     251,594 um2, 58%
top-2   b416906       -176.8       -5,932.9     252,187 um2, 58%
======= ============= ============ ============ ==================

The run marked with * used flow scripts from the working tree that were
committed later.

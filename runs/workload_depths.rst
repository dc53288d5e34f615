Workload: queue depths for two descriptors a cycle
==================================================

The bench run ``workload`` offers two descriptors every cycle with random
4-tuples and counts accepted transfers over 5,000 cycles. With a request
queue of 10 and a tag FIFO of 16 entries per partition it printed::

    FIGURE descriptors_per_kcycle 1998

on seeds 2, 4, 5 and 8, and 1999 on seed 6, against the specification's
2,000. Each stall followed a burst of 19 to 21 descriptors to one partition
in 40 cycles (seed 2 near cycle 3,722 and cycles 4,712 to 4,717). The
partition serves one descriptor every two cycles, so such a burst leaves a
backlog, and the dispatch stalls the pair when the partition's tags in
flight reach the FIFO depth.

=============== ============ ========================================
Request queue   Tag FIFO     Seeds 1 to 8 (descriptors per kilocycle)
=============== ============ ========================================
10              16           2000, 1998, 2000, 1998, 1998, 1999, 2000, 1998
12              16           2000, 1998, 2000, 1998, 1998, 1999, 2000, 1998
10              20           2000, 1999, 2000, 1999, 2000, 1999, 2000, 2000
12              20           2000 on every seed
=============== ============ ========================================

The design takes 12 and 20. A tag FIFO of 20 also needed its pointers to
wrap at the depth rather than at a power of two, and the merge to size them
from the depth. The first trial at 20 hung three seeds because they did not.

Only seeds 1 to 8 were run. A longer burst than these seeds produce can still
stall the pair.

Bench: mutants that survive the regression
==========================================

The sign-off's mutant check draws mutants of the RTL and runs the bench
against each. At the bench of commit b4dfebb it left 3 of 30 and 4 of 20
control mutants alive at the top and 4 of 30 at the partition. The check
passes within its thresholds, but each survivor was worked through against
the specification.

Sweep floods
------------

Three survivors break the sweep under load, which no run exercised. Run
``aging`` gained a phase, *sweep floods* (commit ab65de3). It powers up with
the sweep stopped and an age limit of 1, places the sweep's visits from the
pending-zero mark after set 1, and runs 36 slots:

- In 32 miss slots two partitions take misses at their full rate, aimed at a
  set with 0 to 7 ways filled, so that every way of every partition is once
  the misses' candidate way. A miss writes nothing, so the sweep must keep
  its pace. An idle entry four sets ahead must then be gone (MISS_INSIDE)
  and one eight sets ahead must still be there (BAD_STATE).
- In 4 slots of the next pass one connection per partition is flooded, so
  that its set is read in every read cycle. Such an entry is skipped after
  16 failed attempts, so an idle entry three sets behind it must be deleted.

Each mutant was applied by hand to a copy of the RTL outside the tree, and
each made run ``aging`` end with ``BENCH FAIL``:

===== ================================================ ==========================================================
Top   Mutant                                           First failure
===== ================================================ ==========================================================
7     partition 2 sweep, bit 2 of ``position_set``     entry of set 23 in partition 2 deleted before the sweep
      inverted                                         reached it (tag 364e got MISS_INSIDE, expected BAD_STATE)
94    partition 5 sweep, ``failures + 1'b1`` adds 0    entry of set 32 in partition 5 not deleted behind a
                                                       flooded connection (tag 56b7 got BAD_STATE)
103   partition 5 way 5, ``segment_write`` with        entry of set 166 in partition 5 not deleted under misses
      ``stage5.write`` stuck at 1                      on way 5 (tag 4a51 got BAD_STATE)
===== ================================================ ==========================================================

The sign-off's mutant check on the bench of commit ab65de3 reports all three
caught by run ``aging``. The run grew from 41,552 to 52,285 cycles (1.8 s to
2.9 s under ``make bench``).

Survivors left
--------------

========== ================================================ ==============================================
Mutant     Change                                           Why no bench run can see it
========== ================================================ ==============================================
top 6      bit 78 of partition 1's eviction clamp never     The return register loads eviction data only
           closes                                           when the clamped valid bit is high, and that
                                                            bit has a clamp gate of its own. Open, the
                                                            mutant equals the design; closed, nothing loads.
top 30     ``EVICT_COUNT`` bit 28 stuck at 0                It needs 2^28 evictions (268 million cycles at
                                                            one a cycle). The counter is read-only and
                                                            resets to 0.
top 98     partition 5 sweep, ``interval < 4`` stuck at 0   A visit takes at least four cycles, so intervals
                                                            1 to 3 behave alike. The mutant changes only the
                                                            visits owed when the interval is raised to 4 or
                                                            more (3 against 1 or 2), and the configuration
                                                            handshake places that change only within 16
                                                            ``hclk`` cycles, about 8 visits.
top 107    partition 1, the ACK class loses ``~bad & ~rst`` The wrong class also marks RST and flagless
                                                            segments, but the check decides bad and RST
                                                            before it reads the state table, and a miss
                                                            reads only bad, SYN and direction.
part. 0    ``flags[151]`` of the pending-zero flags         The inverted flag also feeds its own hold path,
           inverted                                         so the register toggles every cycle and its
                                                            inverted copy equals the true flag in every
                                                            write cycle, where marks and their reads happen.
part. 1    count bit 17 stuck at 0 in the threshold compare It needs 2^17 counted events in one bucket of
                                                            one partition within one window, at least
                                                            262,144 cycles, about 13 s under ``make bench``
                                                            and several times that in sign-off.
part. 7    eviction queue entry 0 clocked on the falling    Entry 0 captures half a cycle early the same
           edge                                             data, which comes from rising-edge registers.
                                                            It is read in its load cycle only when the
                                                            queue is full, which slot reservation rules out.
part. 14   ``test_mode`` dropped from the check's reset     In test mode the top holds ``rst_trk_n`` high,
                                                            so only ``alarm_valid`` can differ at the first
                                                            edge after ``test_mode`` rises. The interface
                                                            leaves partition outputs undefined in test mode
                                                            until both resets have acted after it falls.
========== ================================================ ==============================================

Hand copies of top 30, top 98, top 107, partition 0, 1, 7 and 14 passed
the runs named for them (aging, races, flood, evict_stall, test_mode). A
hand copy of partition 0 that inverts the output without the hold path is
caught by run ``flood``, but that is not the drawn mutant.

Results
-------

================== ======================== ========================
Draw               Bench of commit b4dfebb  Bench of commit ab65de3
================== ======================== ========================
top, all           27 of 30 caught or hung  28 of 30 caught or hung
top, control       16 of 20 caught          18 of 20 caught
partition, all     26 of 30                 26 of 30
partition, control 20 of 20                 20 of 20
================== ======================== ========================

The partition's figures at commit ab65de3 are from its sign-off run
(``runs/partition_route.rst``). The CI run at commit 49223f0, from an empty
clone, gives the same counts at both levels (top 23 caught and 5 hung of
30 judged, with one more set aside, 16 caught and 2 hung of 20 control;
partition 24 caught and 2 hung of 30, 16 caught and 4 hung of 20 control).

Not done
--------

- The eight survivors above stay alive; none has a test.
- After a loss of power-good the partition's check stage can keep a valid
  segment through OFF, which could raise one alarm when test mode starts.
  The interface leaves outputs in test mode undefined, so it was not
  treated as a fault.
- The bench check took 178 s at the top and 227 s at the partition in that
  run, far over the sign-off's advice of 40 s for all runs together.

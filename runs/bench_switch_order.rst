Bench: verdict order at the switch between bypass and table
============================================================

The second reading of the design review found that verdicts of one
connection could leave out of order while ``verdict0_ready`` is low and
``verdict1_ready`` is high: a BYPASS verdict answered at once could pass an
older verdict of its connection that waits in the ``verdict0`` buffer, in
OFF and across the switch between bypass and table (case S6). The design
answers bypass and lost verdicts in the stream of the partition that the hash
gives and binds a stream to an output while one of its verdicts sits in that
output's buffer. Until now no bench run held one output low against the
other, so nothing checked that binding across a switch.

The phase order at the switch of the bench run ``power`` follows one
connection, which takes 40% of the descriptors among neutral segments of
random 4-tuples and 30% bubbles. ``verdict0_ready`` is low for 8 to 80
cycles at a time and high for 1 to 24, and ``verdict1_ready`` stays high. A
round runs OFF, a power-up, ON with the connection's handshake and data, a
power-down and OFF again. Rounds repeat, eight at most, until a verdict of
the connection has been seen waiting on ``verdict0`` while a younger one from
the other side of each switch was owed. Rounds with a loss of power-good
follow, four at most, on the same terms. The scoreboard checks every verdict
against the reference model and the connection's order over both outputs.
The phase checks the order again from its own log, and fails a round in
which the connection used only one output.

The first version of the phase failed on the bench itself. Descriptors
accepted in ON got BYPASS without the lost flag::

    ERROR 29124.228 ns: verdict0 tag 368b partition 2 accepted at cycle 24321: seen BYPASS alarm 0 lost 0, expected BAD_ACK alarm 0

The held ``verdict0`` filled the connection's tag FIFO, so the pair stalled
and a pair accepted in ON stayed in the input buffer through the drain. The
mode is taken when a pair leaves the hash register, so that pair was
bypassed, as the sequencer's states in the specification allow. The bench now
lets the last three pairs accepted before a power-down or a loss (the input
buffer's two and the hash register's one) be answered in either mode, and
still checks that the table's answers come first in acceptance order.

Results
-------

On the RTL at aef28a3 every bench run passes (``make bench``, 7.97 s in all).
Run ``power`` on seed 1 needed one round of each kind::

    order at the switch, round 0: partition 7, 462 verdicts, 198 on verdict0, 264 on verdict1, 29 changes of output, 659 cycles held, held across power-up 12, power-down 1, power loss 0
    order at the switch, round 0: partition 0, 310 verdicts, 149 on verdict0, 161 on verdict1, 18 changes of output, 507 cycles held, held across power-up 5, power-down 0, power loss 6
    run power: 15312 descriptors, 15312 verdicts, 3 eviction records, 24058 cycles, 0 errors

Seeds 1 to 60 of run ``power`` all pass, with 2 to 5 rounds in all and at
most 35 us of simulated time against the run's watchdog of 80 us.

Three faults of the verdict merge were built into copies of the RTL and run
with the bench before the phase (017a1ed) and with it (aef28a3):

=========================================== ===================== =====================
Fault in the verdict merge                  Bench at 017a1ed      Bench at aef28a3
=========================================== ===================== =====================
bypass and lost heads ignore the binding    12 of 12 runs pass    ``power`` fails
no binding at all                           8 runs fail           8 runs fail
binding sees the head entry, not the spare  5 runs fail           5 runs fail
=========================================== ===================== =====================

Only the phase catches the first fault, which is the review's case. Run
``power`` then ends with 182 errors. The first came in the phase's first
round, while the domain was still off::

    ERROR 24170.916 ns: verdict1 tag 344a passed 2 older descriptor(s) of its connection
    BENCH FAIL (182 errors)

That fault stands in the top's sign-off configuration as
``tests/cases/bench/verdict_bypass_unbound.patch``. ``signoff run
signoff/conntrack_top.toml --only bench,faults`` passed both checks (bench 16
of 16 items, faults 1 of 1).

``make signoff-fast`` at fc79eca passed on both levels (design, bench and
mutants; lock was not applicable in a checkout without the locked files
beside it). The mutants were caught 26 of 30 and 20 of 20 in control logic
at the partition, and 27 of 30 and 16 of 20 at the top.

Mirror case
-----------

The phase now runs its rounds twice. The first half holds ``verdict0_ready``
low as before, and the second holds ``verdict1_ready`` low for 8 to 80
cycles at a time and high for 1 to 24, with ``verdict0_ready`` high. Each
half has its own round bounds and fails when a switch was not spanned, and
its log lines name the held output. The ``verdict1`` half runs 12 power
cycles and 6 losses at most, against 8 and 4, because output 0 takes a lone
candidate, so a verdict reaches output 1 only beside another stream's or
while output 0 is full. Run ``power``'s watchdog went from 80 to 120 us.

The bench at 1c5c50a (RTL of 01f1804) passes every run of ``make bench``
(7.29 s in all). Run ``power`` on seed 1 ends at 37 us, against 28 us
with the bench at 01f1804::

    order at the switch, verdict0 held, round 0: partition 6, 421 verdicts, 253 on verdict0, 168 on verdict1, 28 changes of output, 911 cycles held, held across power-up 8, power-down 1, power loss 0
    order at the switch, verdict0 held, round 0: partition 3, 347 verdicts, 183 on verdict0, 164 on verdict1, 29 changes of output, 672 cycles held, held across power-up 9, power-down 3, power loss 11
    order at the switch, verdict1 held, round 0: partition 5, 517 verdicts, 339 on verdict0, 178 on verdict1, 42 changes of output, 537 cycles held, held across power-up 0, power-down 1, power loss 0
    order at the switch, verdict1 held, round 1: partition 7, 623 verdicts, 446 on verdict0, 177 on verdict1, 56 changes of output, 493 cycles held, held across power-up 0, power-down 0, power loss 0
    order at the switch, verdict1 held, round 2: partition 4, 566 verdicts, 407 on verdict0, 159 on verdict1, 36 changes of output, 760 cycles held, held across power-up 4, power-down 5, power loss 0
    order at the switch, verdict1 held, round 0: partition 0, 312 verdicts, 160 on verdict0, 152 on verdict1, 27 changes of output, 732 cycles held, held across power-up 11, power-down 3, power loss 19
    run power: 20178 descriptors, 20178 verdicts, 3 eviction records, 31475 cycles, 0 errors

Of seeds 1 to 30, run ``power`` passes on seed 1 alone (1 pass, 29
failures), and seeds 31 to 60 all fail. No seed shows an order error or an unmet round bound. Every
failure is a descriptor accepted in ON and answered with BYPASS at a
power-down or a loss of power-good (1 to 10 a seed), for example on seed 2::

    ERROR 27534.276 ns: verdict1 tag 3a4e partition 3 accepted at cycle 23299: seen BYPASS alarm 0 lost 0, expected BAD_ACK alarm 0 (alarm free)           or lost BYPASS
    ERROR 29719.284 ns: verdict0 tag 3fdc partition 0 accepted at cycle 25058: seen BYPASS alarm 0 lost 0, expected BAD_ACK alarm 0

These failures are older than the mirror case. The bench at 01f1804 fails
run ``power`` on 25 of seeds 1 to 30 in the same way. Since 7860f12 the hash
stage holds its pair in an input and a spare register, as the input buffer
does, so four pairs accepted before the switch can wait ahead of dispatch,
where the mode is taken, while the bench still allows only three. A copy of
the bench at 1c5c50a with the allowance at four pairs, in the build folder,
passes run ``power`` on all of seeds 1 to 60. There the ``verdict1`` half
needed 1 to 9 power cycles and 1 to 4 losses, and the runs ended at 32 to
52 us. The bench now allows four pairs, with the same check that the
table's answers come first in acceptance order. With it, ``make bench``
passes (7.03 s in all) and run ``power`` passes on all of seeds 1 to 60. With the ``verdict1`` half held to its full bounds (a copy in which
that half never counts a span), seeds 1 and 2 end at 66 us with all three
bound errors::

    ERROR 54543.468 ns: order at the switch: no verdict waited on verdict1 across a power-up in 12 rounds
    ERROR 54543.468 ns: order at the switch: no verdict waited on verdict1 across a power-down in 12 rounds
    ERROR 65788.380 ns: order at the switch: no verdict waited on verdict1 across a power loss in 6 rounds

A fault that only the mirror case can see was built into a copy of the RTL
in the build folder: bypass and lost heads ignore a binding to output 1 and
keep that to output 0 (``eligible[0]`` masks ``bound[1]`` only for table
heads). It was run with the bench at 01f1804, with the bench at 1c5c50a and
with the copy that allows four pairs:

=============================================== ======================= ======================= =======================
Fault in the verdict merge                      Bench at 01f1804        Bench at 1c5c50a        1c5c50a, four pairs
=============================================== ======================= ======================= =======================
bypass and lost heads ignore a binding to       12 of 12 runs pass;     ``power`` fails;        ``power`` fails;
output 1                                        ``power`` seeds 1 to    seeds 1 to 30 all fail  seeds 1 to 30 all fail
                                                30, no order error      with order errors       on order errors alone
=============================================== ======================= ======================= =======================

At 01f1804 run ``power`` passed 12 of seeds 1 to 30 with the fault, and the
other 18 failed only on the three-pair allowance. At 1c5c50a every seed
printed 34 to 40 order errors among its first 40, all after the last line of
the ``verdict0`` half. Seed 1 fails with 144 errors, the first two being::

    ERROR 30349.620 ns: verdict0 tag 3fbb passed 1 older descriptor(s) of its connection
    ERROR 30421.356 ns: verdict1 tag 3fb6 left after a younger descriptor of its connection

The faulty copy is not committed, and the top's sign-off configuration does
not carry it as a fault case.

At 1c5c50a ``make lint`` passes without a warning. ``signoff run
signoff/conntrack_top.toml --only bench`` and ``--only faults``, each with its
own output folder, ended::

    PASS  bench        16 of 16 items passed, 59 s
    SIGNOFF PARTIAL conntrack_top (not signed off): 1 passed; not run: lock, design, coverage, ...
    PASS  faults       1 of 1 items passed, 119 s

The sign-off bench runs each run once on seed 1, so it does not see the
failing seeds of run ``power``.

Not checked
-----------

The phase has not been run on a netlist. The bench prints its first 40
errors, so the phase's own order messages under the faults were counted but
not all printed. How often a round sees a verdict held across a switch
depends on the seed, and only seeds 1 to 60 were tried. The sign-off bench
and the fault row above ran before the allowance was widened to four pairs.

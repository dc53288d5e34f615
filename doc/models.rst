Connection-tracking domain: protocol models
===========================================

Two Murphi models check the connection protocol and the partition's
read-modify-write pipeline before the hazard unit's RTL is relied on. The
connection model (``formal/connection.m``) holds the state table of
*Connection-tracking domain: specification* against two TCP peers and an
attacker. The pipeline model (``formal/pipeline.m``) holds one set of the
partition cycle by cycle, with a sequential machine beside it as the
reference. Both are checked by rumur, and ``make model`` runs them outside
CI. The models follow the specification and the architecture, not the RTL.

Connection model
----------------

The tracker is the specification's hit and miss tables (section State
table), written as one procedure over the entry's state and the segment's
class. Any pair of state
and class without a rule is an error. Sequence numbers are taken modulo 8
with a window of 2, so a sequence lies ahead of another when the difference
is 1 to 3. The window scale is not modelled.

Each peer is a TCP endpoint with the states of RFC 9293. Either side opens.
The listener answers with a SYN-ACK or refuses with a reset (sequence 0, the
SYN acknowledged). Peers retransmit their oldest unacknowledged segment (SYN,
SYN-ACK, data or FIN), send one data unit each, acknowledge at any time
(delayed, duplicate and challenge ACKs), close from either or both sides,
abort with a reset, answer a stray segment with a reset after they have
closed, and leave TIME_WAIT. Each segment that a peer sends is lost before
the tracker, passes the tracker and is delivered, or passes the tracker and
is lost. Delivery is in order, through a queue of two segments per
direction.

The attacker run lets the attacker alone drive the entry. It sends every
segment that the fields allow (either side, every class, ACK flag set or
clear, every sequence and acknowledgment, length 0 or 1) from every entry
that it can reach, which includes every entry that the peers can reach.

The model checks the following properties.

- Every reachable entry has a rule for every segment class from either side.
- A rejected segment (any verdict other than ACCEPT, INSERT or DELETE)
  leaves the entry unchanged, so injected segments that the tracker rejects
  never disturb the peers.
- A segment from a real peer is never rejected. The only exception is MISS
  after the peers themselves deleted the entry by a reset or by the close.
- A reset from a real peer that hits deletes the entry.
- The close deletes the entry only after an ACK of each FIN has passed the
  tracker.
- Once each peer has received the acknowledgment of its own FIN, the entry is
  deleted.

Pipeline model
--------------

The model holds one set of two ways, two connections and the request queue,
and steps one clock cycle per rule. The cycles alternate between read and
write. A segment issued in read cycle t has its way data in the read register
at the end of t+1, is selected in t+2, checked in t+3 (a write cycle) and
written back in t+5. This matches the latency table of *Connection-tracking
domain: specification*, section Pipeline and latency (SRAM address at edge 6
or 7, check at edge 9 or 10), and its rule that the write-back follows the
check in the next write cycle.

=================== ==========================================================
Element             Model
=================== ==========================================================
way entry           valid, owner, value (modulo 2), age (0 or 1)
segments            SYN, data, reset and a rejected segment, from either
                    connection
request queue       one entry, written in write cycles, read in read cycles
selection           hit, else first invalid way, else highest age, with
                    forwarding from the check register (the write of the next
                    write cycle) and from the write of the last write cycle
counters            one or two buckets, saturating at 2, forwarded by bucket
                    from the same two writes. The pending-zero flag is read
                    and cleared at the check.
sweep               visits way 0, way 1 and so on. It reads and writes on way
                    ports that the write cycle leaves idle, and marks the
                    set's bucket pending-zero when it reads way 0.
reference           the same segments applied one at a time at their check,
                    and each sweep write applied at that write, after the
                    check of the same cycle
=================== ==========================================================

The model checks the following properties.

- Ownership. The forwarded view of the set never holds one connection in two
  ways, and every insert takes the way that the sequential machine takes, so
  two inserts in flight pick their ways as if they were made one at a time.
- Data. At every check the verdict, the selected way, the entry seen and the
  count equal the sequential machine's. Whenever the pipeline is empty, the
  ways and counters equal the sequential machine's.
- Order. Segments of one connection are checked in arrival order (a tag per
  connection).
- Deadlock. From every state the pipeline can drain (liveness, in the drain
  run). Every sweep visit ends within 6 write cycles (an invariant, in every
  run). With the fixes below the longest visit is 3 write cycles (checked
  without data values).

Runs
----

``make model`` builds each run from its model with some constants changed,
compiles the generated C with ``cc -O2 -mcx16``, runs it on four threads and
fails when a run reports an error or takes longer than five minutes.
``make model-plan`` runs the design as first specified and passes only when
each of those runs fails with the counterexample listed below. The figures
are from one run of each on the project's machine.

===================== ===================================== ============ ========
Run                   Constants                             States       Time
===================== ===================================== ============ ========
connection_peers      as in the file                        1,145,407    13 s
connection_attacker   ``ATTACKER`` true                     913          1 s
pipeline_entries      liveness removed                      29,515,572   70 s
pipeline_buckets      ``VALUES`` 1, ``BUCKETS`` 2,          16,804,404   47 s
                      liveness removed
pipeline_drain        ``VALUES`` 1, with liveness           6,028,380    82 s
===================== ===================================== ============ ========

The whole of ``make model`` takes about four minutes. Every run reports no
error.

Counterexamples
---------------

Each counterexample is a run of ``make model-plan`` and a bench case. The
bench cases are the phase protocol cases of the bench run races (M1 to M6 and
M9, in every partition), the phase sweep visits of the run aging (M7) and the
flood on one connection in the run aging (M8). The connection cases are
given as segments in order at one partition, with I the initiator, R the
responder, and x and y their initial sequences. The pipeline cases are given
in partition cycles, with read cycles even.

==== ==================================================== ==================
Case Finding                                              Found against
==== ==================================================== ==================
M1   SYN retransmission in SYN_RECEIVED gets BAD_STATE     specification
M2   SYN-ACK retransmission after the handshake gets       specification
     BAD_STATE
M3   FIN from the initiator in SYN_RECEIVED gets           specification
     BAD_STATE
M4   the close deletes before the first FIN is             specification
     acknowledged
M5   simultaneous open gets BAD_STATE                      specification, kept
M6   segments after the peers' own delete get MISS         specification, kept
M7   a sweep write is not seen by a segment in flight      architecture
M8   one connection's write-backs hold the sweep off for   architecture
     good
M9   a dropped write-back is lost when the younger         fixed design,
     segment is rejected                                   first version
==== ==================================================== ==================

M1. The initiator's retransmission timer fires while the SYN-ACK is on its
way. The sequence I SYN (seq x), R SYN-ACK (seq y, ack x+1), I SYN (seq x) is
expected to get INSERT, ACCEPT and ACCEPT. I ACK (seq x+1, ack y+1) then gets
ACCEPT and makes the entry ESTABLISHED.

M2. The responder retransmits its SYN-ACK after the initiator's first data has
passed the tracker, because the initiator's segments were lost after it. The
sequence I SYN (x), R SYN-ACK (y, ack x+1), I data (seq x+1, ack y+1, length
1), R SYN-ACK (y, ack x+1) is expected to get INSERT, ACCEPT, ACCEPT
(ESTABLISHED) and ACCEPT with the entry unchanged. A second run closes the
initiator first (I FIN, seq x+2, ack y+1) and then sends the same SYN-ACK,
which also gets ACCEPT.

M3. The initiator's handshake ACK is lost before the tracker and the initiator
closes at once. The sequence I SYN (x), R SYN-ACK (y, ack x+1), I FIN (seq
x+1, ack y+1), R ACK (seq y+1, ack x+2), R FIN (seq y+1, ack x+2), I ACK (seq
x+2, ack y+2) is expected to get INSERT, ACCEPT, ACCEPT (FIN of the
initiator), ACCEPT, ACCEPT (CLOSING of the responder) and DELETE.

M4. The initiator's data is lost before the tracker, so the responder cannot
take the initiator's FIN and closes on its own. The initiator's retransmitted
data then acknowledges the responder's FIN, and the specification deleted the
entry while the initiator's FIN was still unacknowledged. The sequence I SYN
(x), R SYN-ACK (y, ack x+1), I ACK (x+1, ack y+1), I FIN (seq x+2, ack y+1), R
FIN (seq y+1, ack x+1), I data (seq x+1, ack y+2, length 1), R ACK (seq y+2,
ack x+3) is expected to get INSERT, ACCEPT, ACCEPT, ACCEPT, ACCEPT
(CLOSING_BOTH), ACCEPT (CLOSING of the initiator) and DELETE.

M5. Both sides send SYN before either SYN-ACK. The sequence I SYN (x), R SYN
(y) is expected to get INSERT and BAD_STATE. The specification keeps rejecting
a simultaneous open (see `Decisions`_).

M6. After a reset from one peer has deleted the entry, the other peer's
retransmission gets MISS, and after the final ACK of the close is lost past
the tracker, the FIN's retransmission gets MISS. In the sequence, a full
handshake is followed by I RST (seq x+1) and R data (seq y+1, ack x+1,
length 1), which are expected to get DELETE and then MISS, or MISS_INSIDE for
a segment from inside. This outcome is kept.

M7. The sweep reads an entry in a write cycle and writes it in the next one in
which the way is idle. A segment that read the set before that write is
selected from its stale read data, because the architecture forwards only
segments' writes. In the counterexample, A is in way 0 of the set. The sweep
reads the entry in write cycle 1. A's segment is read in cycle 2. The sweep
writes the entry with its age raised in write cycle 3. The segment is selected
in cycle 4 from the old age, is checked in cycle 5 and writes the entry back
in cycle 7, so the sweep's visit is lost. With ``AGE_LIMIT`` of 1 the sweep's
write in cycle 3 is a delete, the segment still gets ACCEPT and its write-back
brings the entry back. The bench case sets ``SWEEP_INTERVAL`` to 4 and
``AGE_LIMIT`` to 1. Sixteen connections are each inserted alone into way 0 of
sets 8, 24 and so on to 248 of one partition. In one pass each gets an ACK at
one of the offsets -8 to +7 cycles around the sweep's visit of its entry,
located by the pending-zero mark of the next set's bucket. Every first ACK may
get ACCEPT or MISS, and a second ACK of each connection 64 cycles after its
visit must get MISS. The sixteen trials share one pass. Trials in set 0 would
take sixteen passes (about 130,000 more cycles).

M8. A connection that receives a segment every two cycles writes its way in
every write cycle, so the sweep never finds that way's port idle. In the model
the sweep waits 6 write cycles and more for a burst of 5 segments, and an
endless stream stops it permanently. In the partition the port is shared by
every set, so the sweep stops at the first entry of that way, aging stops for
the whole partition and no counter window ends. The bench case sets
``SWEEP_INTERVAL`` to 4 and ``AGE_LIMIT`` to 2. Connection B is inserted and
left idle in the same way index as connection A, which then receives
back-to-back segments at the full partition rate for three passes (24,576
cycles). An ACK of B afterwards must get MISS.

M9. With the fix of M8 the older write-back is dropped when the younger
segment has selected the same entry. If the younger segment is rejected and
writes nothing, the older update is lost. In the counterexample, A's SYN is
read in cycle 0 and checked in cycle 3. A's rejected segment is read in cycle
2 and checked in cycle 5, when the SYN's write-back is dropped. The insert
never reaches the way. The bench case sends I SYN (x), then I ACK (seq x+1,
ack 0) as the next segment of the partition (BAD_STATE in SYN_SENT), and R
SYN-ACK (y, ack x+1) as the one after. The expected verdicts are INSERT,
BAD_STATE and ACCEPT.

Decisions
---------

The models needed the following rules, which the specification did not
state. Each is given with the text proposed for it. Rules M1 to M4 change the
state table, and M7 to M9 change the partition units of the architecture.

=============================== ===============================================
Decision                        Proposed text
=============================== ===============================================
SYN retransmission (M1)         SYN_RECEIVED, SYN from the initiator: checks,
                                no change, ACCEPT. From the responder:
                                BAD_STATE.
SYN-ACK retransmission (M2)     SYN_RECEIVED, ESTABLISHED and FIN_x, SYN-ACK
                                from the responder: checks, no change, ACCEPT.
                                From the initiator, and in CLOSING states:
                                BAD_STATE.
early FIN (M3)                  SYN_RECEIVED, FIN from the initiator: checks,
                                then FIN of the initiator's side, ACCEPT.
                                From the responder: BAD_STATE.
close (M4)                      CLOSING_x means that both FINs have passed and
                                only side x's FIN is still unacknowledged. In
                                FIN_x, a FIN from the other side s whose ACK
                                equals ``next_x`` gives CLOSING_s, and
                                otherwise CLOSING_BOTH (state 8). In
                                CLOSING_BOTH, an ACK or FIN from side s that
                                passes the checks with ``ack == next_other``
                                gives CLOSING_s. In CLOSING_x, a segment from
                                the other side with ACK set and
                                ``ack == next_x`` deletes.
simultaneous open (M5)          A SYN from the responder in SYN_SENT gets
                                BAD_STATE. Simultaneous open is rare between
                                real peers and the tracker does not follow it.
after the delete (M6)           After a reset or the close has deleted the
                                entry, later segments of the connection,
                                retransmissions included, are misses.
FIN in the window               A FIN counts in the sender's window as its
                                length counts in the segment. The window of
                                the specification covers every segment of a
                                sender that keeps to it.
sweep write (M7)                The sweep's write is forwarded to the
                                selection stage like a segment's write. It is
                                cancelled when the segment in the check stage
                                has selected the held entry, or when a
                                segment's write-back to that entry, dropped
                                or not, follows the sweep's read. A cancelled
                                visit counts as done and the sweep goes on to
                                the next entry.
write-back drop (M8)            When the segment in the check stage has
                                selected the same set and way as the
                                write-back of the current write cycle, that
                                write-back is dropped and the way's port is
                                free for the sweep.
rejected hit (M9)               A segment that has selected an entry always
                                writes it back in its write cycle, unchanged
                                when its verdict is BAD_SEQ, BAD_ACK,
                                BAD_STATE or BAD_FLAGS.
same-cycle order                In one write cycle the segment's check comes
                                before the sweep's write.
counter zeroing                 The pending-zero flag is tested and cleared
                                at the check. A segment that finds it set
                                writes its bucket's counter back, counted or
                                not. The sweep marks bucket s when it reads
                                way 0 of set s.
=============================== ===============================================

A sweep that skips its entry after a fixed wait (``SKIP_AFTER`` of 4 write
cycles, with the forwarding and cancel rule of M7 and without the write-back
drop) also passes the pipeline model. It is not proposed, because in the
partition a way's port is shared by all sets, and a skip would leave idle
entries of other sets unaged while one connection is busy.

What the models leave out
-------------------------

The connection model leaves out the following.

- the window scale, and windows wider than two sequence numbers
- more than one data unit from each peer
- reordering between the peers and the tracker
- segments of the attacker that reach a peer
- reuse of a 4-tuple after a close
- a reset from a responder still in SYN_RCVD
- peers that give up retransmitting
- aging
- the ``direction`` bit (MISS and MISS_INSIDE are taken as one)
- SYN segments with payload

The attacker run checks entries one segment at a time. An accepted in-window
segment from an attacker changes the entry as the specification says, and its
effect on the peers is not followed.

The pipeline model leaves out the following.

- sets other than the one modelled (their write-backs also take way ports)
- three or more connections in one set (so an insert never displaces a
  victim, and evictions and the half-open count are not covered)
- both request lanes and a queue deeper than one
- the verdict and eviction credits
- pacing by ``SWEEP_INTERVAL`` (the sweep always wants the next entry)
- thresholds and alarms
- ages above 1 and counts above 2

Data values are modulo 2, so a lost update is seen at once but not a lost
pair. Two buckets are checked with one bucket per connection and data values
left out, and the drain liveness is checked without data values, because the
full state space did not fit in five minutes.

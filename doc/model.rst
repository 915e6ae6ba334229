Models
======

Two Murphi models check the ordering rules of the slice by exhaustive search. The pending-state model follows
the decision pipeline cycle by cycle. The wheel model follows one wheel bank together with the round protocol,
the cluster and the time controller. Both are checked with rumur. ``make -C model check`` generates the
verifiers under ``build/model``, compiles them with ``gcc -std=c11 -O2 -mcx16``, and runs each with two threads,
stuck-state deadlock detection and a time-out of 300 s. A run fails when it reports an error, cannot be built or
times out. ``make -C model counterexample`` runs two deliberately broken variants and passes only when each fails
on the expected property.

Pending-state pipeline
----------------------

The model covers the stages LN, PD and WR of the Specification (Pipeline). Arcs reach the two lane queues in age
order, at most one per lane per cycle. In LN the bank grants its oldest eligible head arc, where a head arc is
eligible only if no older arc to the same net waits in any lane. When no arc is granted, the scrubber may take
the cycle. The read returns the word as of the granting edge. PD forwards from the decisions registered at the
two previous edges and applies rows 1 to 6 of the decision table, and the write lands one edge after the
decision. A scrub passes through the same stages, clears valid on every entry at or before G and writes the
whole word.

=====================  ==================================================================================
Item                   Size
=====================  ==================================================================================
lanes                  2, each with a queue of 2 arcs
pending banks          1, with the entries of both nets in one word
nets                   2 in the bank, and 1 net of another bank
arcs                   4 in ingress order, each to any of the 3 nets
times                  G = 0, T and Tp from 0 to 3
arc modes              transport, or inertial with a reject limit of 0, 1 or 2
start entries          any pair of not valid, valid at G (stale) or live at 1 to 3, with either value
=====================  ==================================================================================

The following choices were made in the model:

- Only the target of an arc is fixed on arrival. Value, time and mode are chosen when the arc is decided,
  because nothing before PD depends on them. This gives the same behaviours with fewer states.
- Arcs to the net of another bank are granted by that bank's own oldest-eligible rule and leave the model at
  the grant. Without them the age condition of the grant rule has no effect, because with one bank the oldest
  request is always the oldest waiting arc.
- The record pointer and generation of an entry are represented by the age of the arc that scheduled the
  record (0 for a record from before the run), so a decision that cancels the wrong record is seen as wrong data.
- A row 1 decision writes nothing. Forwarding still takes its registered entry, which equals the one it read.
- A reference copy of both entries applies the table to its own entries in ingress order and the scrub at its
  grant. The scrub changes no decision, because the table treats a valid entry at or before G as not live.
- The clock rule is enabled only while an arc is still to arrive, an arc is in PD or in a decision register,
  or a lane head is eligible. A scrub alone does not count, so a state in which only scrubs can move while arcs
  wait is reported as a deadlock.

==========  =========================================================================================
Property    Check
==========  =========================================================================================
data        every decision and every scrub sees exactly the reference entry, and once a write has
            landed the stored entry equals the reference
order       no older arc to the same net is undecided when an arc is decided (other bank at its grant)
ownership   at most one grant per bank per cycle and per net, and an arc in PD is in no lane queue
deadlock    some rule is enabled in every state until all arcs are decided
==========  =========================================================================================

The model leaves out the pending banks other than one, lane queues deeper than 2, more than 4 arcs, and the
decision pipeline of the other bank. G does not move. Stale entries at the start stand for entries left
behind by earlier grants, so the 19-bit wrap, the time limit and the scrub pass are not modelled. Record
allocation and overflow are left to the wheel model. Net init writes and the pending clear after reset are not
modelled.

Event wheel
-----------

The model covers one wheel bank with its insert queue, buckets, far list, free map and generations, one egress
stream, the two ingress streams of the cluster and the time controller. A decided arc either is dropped,
cancels a live record of its net (row 4), issues directly at G (rows 2 and 5) or schedules a record later than
G (rows 3, 5 and 6). A direct or scheduled event may also cancel a live record of its net. Rounds follow the
Specification (Rounds and time synchronization): step markers, step-done beats on both streams since the last
marker, a further round when an event was issued since the marker, and ``ts_req`` with the earlier of the
earliest held time and the time limit.

=====================  ==================================================================================
Item                   Size
=====================  ==================================================================================
records                2, generation of 2 bits per slot
buckets                2, covering G and G + 1
far list               any number of records, with its minimum time in a register
insert queue           2 entries
nets                   2
arcs in flight         2, and 1 decided arc waiting to be applied
time                   G from 0 to 3, time limit 3
=====================  ==================================================================================

The following choices were made in the model:

- The record is allocated when the decision is applied, and its generation is taken from the slot then. The
  insert queue carries it to the bucket link.
- Insert links a record at the head of its bucket, or of the far list when it lies beyond G + 1. The walk
  starts when G + 1 reaches the far minimum and relinks one record per step. Insert, dequeue and the walk
  interleave freely.
- The bank holds an event at or before G while bucket G is not empty, the far minimum is at or before G, or a
  walk is running. This one signal holds back due-now events, decides between waiting and overflow, and gates
  the marker and ``ts_req``.
- A decision is chosen first and applied later, so an arc that needs a record cannot change its mind while it
  waits. An overflow needs the single status register to be free.
- The cluster may send net changes on a stream at any time while ``ts_req`` is low, until it has sent step-done
  on that stream after the last marker. It sends step-done only after a marker.
- A scheduled record is never placed at the time of another live record of its net. The Specification
  (Known limitations) states that rows 1 to 6 never leave two tracked records at one time. The counterexample
  below shows the untracked case that it lists.

==========  =========================================================================================
Property    Check
==========  =========================================================================================
ownership   every record slot is in exactly one place: free, the insert queue, a bucket, the far list
            or the part of the far list still to be walked
data        a dequeued record with a matching generation was never cancelled, and one with a different
            generation was
order       an event is issued at G, and no live event of its net is then held at an earlier time or
            at the same time from an earlier decision. No live event at or before G is held at a marker
            or at ``ts_req``, and no record lies before G after a grant
deadlock    some rule is enabled in every state until G reaches the limit with nothing held, including
            a full bank with a decision that needs a record
==========  =========================================================================================

The model leaves out the other three banks and streams, so a marker is seen on one stream only. Event values,
late net changes, time base and configuration packets, reset, the 19-bit pending time and the time limit that
the scrubber moves are not modelled. A generation is compared only within one lifetime of a record, so its wrap
is not checked.

Results
-------

The runs below were made with the makefile targets on this machine, two threads each.

===============================================  =========  ==========  ======  ====================
Run                                              States     Rules       Time    Result
===============================================  =========  ==========  ======  ====================
pending-state pipeline                           558,987    11,064,732  58 s    no error
event wheel                                      4,136,905  17,806,913  63 s    no error
pending, register between read and write         18,621     74,742      0 s     data fails
wheel, equal-time records of one net             3,448      8,170       0 s     order fails
===============================================  =========  ==========  ======  ====================

Every check was also seen to fail once on a broken copy of a model.

===============================================================================  ==========
Broken copy                                                                      Fails
===============================================================================  ==========
grant without the age condition (an arc of the other bank overtakes)             order
a lane head counts itself as an older arc                                        deadlock
every eligible lane granted                                                      ownership
forwarding from the last decision only                                           data
a decision that needs a record always waits, never overflows                     deadlock
bucket G alone taken as holding an event at or before G                          order
generation taken from the slot at the link instead of at allocation              data
due-now events sent without waiting for bucket G                                 order
walk start leaves the far head in place                                          ownership
===============================================================================  ==========

Counterexamples
---------------

Register between the pending read and write
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the write landing two edges after the decision, the model fails the data check in five cycles:

1. Net 1 starts valid at G (stale). The scrubber is granted and reads the word.
2. The scrub clears valid on net 1 and its result is registered.
3. The result moves to the second decision register. Its write has not landed yet.
4. A second scrub is granted. Its read is taken at the edge where the first write lands, so it returns the
   old word.
5. Neither decision register still holds the first scrub, so the second scrub sees net 1 valid where the
   reference has it not valid.

An arc decided three cycles after an earlier decision on the same net fails in the same way. Forwarding from
the two previous decisions is exact only while the write lands one edge after the decision.

Equal-time records of one net
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When a decision may schedule a record at the time of another live record of its net, the wheel model fails the
order check:

1. Two net changes are accepted at G = 0, and step-done arrives on both streams.
2. Both arcs are decided and applied as records of net 1 at time 1, in slots 0 and 1.
3. Both records are linked at the head of bucket 1, slot 1 ahead of slot 0.
4. ``ts_req`` rises with time 1 and the grant moves G to 1.
5. Bucket 1 is dequeued and issues slot 1 first, ahead of the earlier decision in slot 0.

The decision table produces such a pair, with different values, once the older record is no longer tracked.
At G = 100, with net N settled at 0 and four source nets each with one arc to N, the arcs are decided in this
order:

====  ======  =====  ==========================  ===  =======================================
Arc   Value   T      Mode                        Row  Result
====  ======  =====  ==========================  ===  =======================================
1     1       105    transport                   3    record R1, entry live at 105, value 1
2     0       107    transport                   6    record R2, R1 stays, entry live at 107
3     1       108    inertial, reject limit 2    4    R2 cancelled, entry not valid, value 1
4     0       105    any                         3    record R3 at 105, value 0
====  ======  =====  ==========================  ===  =======================================

R1 and R3 are both live in bucket 105, with R3 at the head. At G = 105 the stream carries (N, 0, 105) and then
(N, 1, 105), so N ends the step at 1, while the decisions in ingress order leave it at 0. A transport arc 3 at
T = 100 (row 5, issued directly) gives the same result. The Specification (Known limitations) lists this case,
and the main wheel run excludes it by the assumption above.

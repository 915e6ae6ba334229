Specification
=============

euraquilo-evq is the SDF delay and pulse-rejection event scheduler slice of a gate-level simulation
accelerator. It turns each net change from its evaluation cluster into timed events on that net's fanout. For
each net change it looks up the net's arcs, computes each arc's event time from its SDF delay, checks the event
against the target net's pending event for pulse rejection, and keeps the surviving events in a time-ordered
wheel that issues them when the chip's time controller grants their time. The slice is built in ASAP7 for
850 MHz (1.176 ns) and closed flat on a seven-metal stack (M1 to M7). Ports and packet formats are given in
the interface description.

Normal operation
----------------

Simulation proceeds in time steps. The time controller grants a time G. The slice then issues every held
event at or before G on its egress streams and closes the round with a step marker on each of the four
streams. The cluster evaluates the events, answers with net changes at time G on its two ingress streams, and
then sends a step-done beat for G on each ingress stream. Each net change is turned into events on the fanout
of the net. Events later than G are held in the wheel. Events at G (arcs of zero delay) are issued in a
further round that closes with its own step markers and is answered by its own step-done beats. Once
step-done for G has arrived on both streams after the last step marker, nothing is in flight, and no event at
or before G is held, the slice raises ``ts_req`` with the earliest held time.

Net change processing
^^^^^^^^^^^^^^^^^^^^^

A net change on net S with value x reads S's fanout entry {base, count}. Each arc a in base to base + count - 1
(modulo 2,048) reads its delay word {target net N, rise, fall, reject limit r, inertial flag}. The event is
(N, x, T) with T = G + rise when x is 1 and T = G + fall when x is 0. A net change whose time field is not G is
reported by a late net change status beat and is processed at G like any other.

Scheduling decision
^^^^^^^^^^^^^^^^^^^

The pending entry of net N holds valid, value v, record pointer and generation, and the low 19 bits of the
time Tp of the newest event scheduled for N. The entry is live when valid is set and Tp is later than G.
When the entry is not live, v is the net's settled value. T - Tp below is the signed 19-bit difference of the
low 19 bits of T and Tp, which is exact because both lie within 2^18 of G. Each event is decided against the entry as it stands
after every earlier decision on N, in ingress order. The first matching row applies.

===  ==========================================  ================================================  ===========================
Row  Condition                                   Action                                            New pending entry
===  ==========================================  ================================================  ===========================
1    x equals v                                  drop the event                                    unchanged
2    not live, T equal to G                      issue the event directly (due-now)                not valid, value x
3    not live, T later than G                    schedule a record                                 valid, value x, T, record
4    live, inertial, T - Tp below r (signed)     cancel the pending record, drop the event         not valid, value x
5    live, T equal to Tp or earlier              cancel the pending record, schedule the event     valid, value x, T, record
                                                 (direct issue when T equals G)                    (not valid when T equals G)
6    live, T later than Tp                       schedule the event, the pending record stays      valid, value x, T, record
===  ==========================================  ================================================  ===========================

Row 6 keeps both edges of a pulse that is at least as wide as the reject limit (inertial) or of any width
(transport). Row 5 keeps one net from holding two live records at one time. Row 4 removes both edges of a
pulse narrower than the limit, and the net returns to x, the value that it held before the pending event.
Cancelling a record increments the generation of its slot, and the record is dropped when it is dequeued.

A record that row 3, 5 or 6 needs is taken from the target's wheel bank. When the bank has no free record, the
arc waits while the bank holds an event at or before G. Otherwise the arc is dropped whole: no cancel, no
pending write, and an overflow status beat is sent.

Pending entries and the scrubber
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A live entry's time lies less than 2^16 after G, because delays are 16 bits. The 19-bit time Tp is taken as
later than G when (Tp - G) modulo 2^19 is between 1 and 2^18 - 1. An entry that is not cleared could alias,
so a scrubber walks each pending bank as its lowest-priority requester. For each word it clears valid on both
entries whose time is at or before G, keeping their values. It passes through the same read, forwarding and
write stages as a decision. A pass covers the 128 words of all eight banks. The time limit is the granted time
at the start of the last completed pass plus 2^17. After reset and after a time base the time limit is G + 2^17.
Time never advances beyond it, so every valid entry's time lies within 2^17 + 2^16 of G and the comparison is
exact.

Where the scrubber reads a word that a decision writes in the same cycle, it judges the written entry by a flag
that the crossbar forms from the deciding lane's result entry, ahead of the bank's write path. A lane writes a
valid entry only for a time after G, and G does not move while a decision is in flight, so the flag is never set
in a bench run. An assertion compares it with the written entry in every cycle, and the case stale_flag_bad
(make stale-flag-bad) shows the assertion failing the bench on a flag stuck at 1. A flag stuck at 0 is not
caught.

After reset the scrubber clears every pending entry to not valid and value 0, one word of each bank per cycle,
for 128 cycles, while ingress, egress and ``ts_req`` are held low. Net values are then set by net-init packets.

The event wheel
^^^^^^^^^^^^^^^

Events of net N are held in wheel bank N[1:0]. Each bank holds 128 records, 64 buckets of one time unit that
cover G to G + 63, and a far list for later events with the minimum far time in a register. Bucket heads, far
head, free map and record generations are registers. An insert links the record at the head of its bucket
(one write). When G + 63 reaches the far minimum, the bank walks the far list once and relinks each record that
now falls in the window into its bucket, sharing the ports with insert and dequeue. The walk reads the whole
list, so the far list suits rare long delays. The bank dequeues bucket G one record per cycle while its egress
is ready. A dequeued record whose generation differs from its slot's is dropped and its slot freed. The walk
takes two cycles a record, and a bucket is dequeued from the cycle after G reaches it.

Decided events enter the bank's insert queue in decision order. A due-now event at the head of the queue waits
until the bank holds no record at or before G and is then sent to the egress stream directly. Due-now events
therefore leave in decision order and after every older record of their time, so one net's events at G never
change order.

A wheel bank is ready for a decision of one of its two pending banks when its insert queue holds a credit for it
(two for the high bank, since both can be granted in one cycle) and it offers a record, or when no record can come
free: none is offered, free, being decided, coming back or due. When the bank holds only one offer, it goes to the
low bank if in the cycle before a lane head that the same-net rule lets go waited for the low bank, and to the high
bank otherwise. A head held back by an older arc to its net does not count, since that arc may itself wait behind
a head of the high bank. The crossbar forms this low request, and the bank registers it, so a lone offer is shown
to one side only and the request stays out of the grant path. A head of the low bank that has just come up waits
one cycle for its request to be registered, and a lone offer stays on the low side for one cycle after the last
such head is granted. The grant rule reads the readiness across the die, so each wheel bank decides it a cycle
ahead from its next state, once for each pair of grants that the edge can bring and for either value of the low
request, and registers the results. The crossbar's request picks between the two values at the registers, and the
grants of the edge pick one of the four results in the next cycle. The registered readiness equals the rule on the
present state in every cycle. An assertion in the bank checks that in every bench run, and the case ready_rule_bad
(make ready-rule-bad) shows it failing the bench on a readiness that keeps a lone offer from either side.

Rounds and time synchronization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After a grant of G each bank issues its records at or before G. When no bank holds a record at or before G,
every insert queue is empty and nothing is in flight, the slice sends a step marker for G on all four streams.
The marker follows the last event of the round on each stream. Step-done beats for G are then counted per
stream, and beats for another time are ignored. When step-done has been seen on both streams since the last
marker and nothing is in flight:

- if an event was issued since the last marker, another marker is sent and a new round begins,
- otherwise ``ts_req`` rises with the earlier of the earliest held time and the time limit. With nothing held it
  rises with the time limit. ``ts_req`` waits while that time is not later than G (the scrubber then completes
  a pass within a few hundred cycles, because ingress is idle).

While ``ts_req`` is high both ingress streams are held not ready. A grant takes the smaller of the granted and
the requested time, lowers ``ts_req`` and starts the next round. A time base packet sets G and the delay select,
discards every held event, clears the valid bit of every pending entry (values kept) in 128 cycles with the
streams held, and leaves the slice waiting for step-done at the new G. Events and markers of the old G may still
be sent after a time base is taken, until it takes effect, and beats already in an egress stream's output
register or FIFO are sent after it.

Configuration
^^^^^^^^^^^^^

A configuration packet (fanout load, delay load, net init, time base) waits at the head of its stream until no
arc is in flight and holds new net changes of both streams until it has taken effect. Table loads write the
fanout or delay SRAM. A net init writes the pending entry (not valid, the given value) through the crossbar
and leaves a record already scheduled for the net in the wheel.

Reset
^^^^^

``rst_n`` passes through a two-flop synchronizer and resets every register synchronously. Its minimum length
is 8 cycles, which covers the synchronizer and the deepest pipeline stage. Reset empties the pipeline and the
wheel, keeps the tables, and starts the pending clear. The effects at the ports are listed in the interface
description.

Architecture
------------

Units
^^^^^

===================  =========================================================================================
Unit                 Function
===================  =========================================================================================
evq_ingress (x2)     skid buffer, beat decode, late check, splits net changes from configuration
evq_config           configuration drain, table writes, delay select, net init and time base requests
evq_fanout           two fanout-index banks, stream arbitration, range queue (4 entries)
evq_expander         packs up to LANES arcs a cycle in age order, one read per delay bank, hands words to lanes
evq_lane (x LANES)   arc queue, event time, bank request, pending decision
evq_crossbar         age-ordered grant of pending banks, read return, write routing, forwarding, scrubber
evq_wheel_bank (x4)  insert queue, buckets, far list, free map, generations, dequeue, egress register
evq_timesync         rounds, step markers, step-done tracking, time limit, request and grant
evq_sram_1p          fakeram_256x64 wrapper (fanout and delay tables)
evq_sram_2p          fakeregfile_128x64 wrapper (pending state and wheel records)
evq_clock_gate       ICGx1 wrapper, test enable on scan_en
evq_reset_sync       two-flop reset synchronizer
===================  =========================================================================================

Pipeline
^^^^^^^^

Edges are counted from the ingress handshake at edge 0. Each row gives the work done in the cycle before the
edge.

====  =====  ===============================================================================================
Edge  Stage  Work
====  =====  ===============================================================================================
1     IN     decode, fanout bank arbitration, fanout SRAM address
2     FI     fanout word out, base and count selected, range enqueued
3     EX     arcs picked in age order, delay SRAM addresses (bank arc[2:0], word arc[10:3])
4     DL     delay words out, handed to lane queues
5     LN     event time, bank request (bank N[2:0]), grant, pending SRAM read address
6     PD     pending entry out, forwarding, pulse compare, decision
7     WR     pending write (masked half word), record allocation, cancel, insert queue
8     LK     record write and bucket link (the event is dequeuable)
9     RQ     ``ts_req`` registered when the round is complete
====  =====  ===============================================================================================

The latency from the handshake of a lone net change with a one-unit arc, its step-done beats following at
once, to the rise of ``ts_req`` that carries the event's time must be at most 10 cycles. A zero-delay event's
egress valid rises at most 9 cycles after the handshake.

Order and the one-cycle decision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Arcs carry an age in ingress order. The expander packs arcs strictly in age order and stops at the first delay
bank that is already taken in the cycle, so an arc never reaches the lanes ahead of an older one. A lane's head
arc is granted its pending bank only if no older arc to the same target net waits in any lane, and each bank
grants its oldest eligible request. Two events decided for one wheel bank in the same cycle enter its insert
queue in age order. The decision in PD forwards from the decisions registered at the two previous edges, because
the pending write lands one edge after the decision and a read at the edge of a write returns the old word. No
register may be added between the pending read and the pending write.

The age is 6 bits wide and is compared modulo 64, which gives the ingress order only while the ages of the arcs
in the lanes span at most 31. The expander therefore packs no arc while any lane head is 27 (33 - 2 x LANES)
or more ages behind the next age to be handed out, and packing resumes once such heads have been granted. The hold is
registered, so two more cycles of packing can follow the cycle in which the limit is reached, and the span
never exceeds 31. A head that waits for its wheel bank thus stops the expander once 26 to 31 younger arcs have
been handed out.

Memories
^^^^^^^^

==============  =====  ===================  =========  ===========  =================================================
Use             Count  Macro                Words      Bank         Word layout
==============  =====  ===================  =========  ===========  =================================================
fanout index    2      fakeram_256x64       256 x 64   net[10]      four entries {count 15:11, base 10:0}
delay lookup    8      fakeram_256x64       256 x 64   arc[2:0]     rise 15:0, fall 31:16, reject 47:32,
                                                                    target 58:48, inertial 59
pending state   8      fakeregfile_128x64   128 x 64   net[2:0]     word net[9:3], half net[10]; entry 31:0 is
                                                                    time 18:0, gen 20:19, record 27:21, value 28,
                                                                    valid 29
event wheel     4      fakeregfile_128x64   128 x 64   net[1:0]     time 31:0, value 32, net 43:33, gen 45:44,
                                                                    next 52:46
==============  =====  ===================  =========  ===========  =================================================

The shipped fakeregfile model has the wrong ports and the fakeram model ORs its writes, so the project has its
own models of both. In scan shift every SRAM enable is held off by ``scan_en``, so shifting writes no memory.

Size
^^^^

The plan sized the slice at about 50,000 instances. The synthesized netlist of the frozen RTL (LANES = 3, run 6)
has 91,473, most of them in the wheel banks and the crossbar. The table gives the split by unit from
flow/unit_size.py. A flat netlist keeps unit names only on registers and macros, so each other cell is counted
with the unit of the registers it feeds, and the split is an estimate.

==================  =========  =========  =======
Unit                Instances  Area um2   Area %
==================  =========  =========  =======
ingress (2)         1,716      252.4      1.16
config              137        23.3       0.11
fanout              2,265      247.1      1.13
expander            2,977      382.2      1.75
lanes (3)           11,585     1,509.4    6.93
crossbar            14,426     1,763.7    8.09
wheel banks (4)     52,557     6,444.3    29.57
egress (4)          5,329      720.0      3.30
time sync           376        48.4       0.22
reset sync, top     83         6.4        0.03
SRAM macros (22)    22         10,393.2   47.70
total               91,473     21,790.5   100.00
==================  =========  =========  =======

Scan replaces every flip-flop with SDFHx1, which brings the standard-cell area to 12,218.8 um2 at the floorplan.

Clocks, reset and test
^^^^^^^^^^^^^^^^^^^^^^

There is one clock, ``clk``. The SRAM clock pins are balanced with the register tree. Clock gates (ICGx1 behind
evq_clock_gate, test enable on ``scan_en``) gate the lane, wheel and configuration register groups. Every
flip-flop has a synchronous reset or none. The scan flop is SDFHx1 (QN output only). There are 16 scan chains.
The modes are ``func`` (``scan_en`` 0, 1.176 ns) and ``shift`` (``scan_en`` 1, 10 ns).

The slice is one level, closed flat, so its sign-off timing is the flat timing of the whole layout. No timing
model of a part is used anywhere.

The clock tree is built of BUFx12f (LVT) with leaf clusters of at most 24 registers within 60 um, and routes on
M4 to M7. The skew target is 5% of the period, 59 ps across
all registers at SS, which is what the setup budget of the pending read path can give up. Hold at FF is checked
with 8 ps of uncertainty, and the flow repairs it with a margin of 15 ps, so a skew within the target costs hold
buffers only on the shortest paths.

The tree as built misses that target. In run 8 (scripts/clock_report.tcl on the final extraction) the register
clock pins arrive at 309.9 ps on average at SS, with 104.3 ps between the earliest and the latest (90.5 ps at TT,
85.4 ps at FF), and the SRAM clock pins at 338.4 ps. The latest pins are those behind clock-gate copies, whose
output lags their clock pin. In run 15, with the tap limit, the feeders and the early pending SRAMs, the register
clock pins arrive at 320.6 ps on average at SS with 86.6 ps between the earliest and the latest (73.8 ps at TT,
69.5 ps at FF), and the SRAM clock pins at 298.3 ps, from 235.5 ps at a pending SRAM (the same script on run 15's
final extraction). Run 20 has the same tree, built from an empty build/ with the SRAMs taken in name order. Its
register clock pins arrive at 312.9 ps on average at SS with 79.0 ps between the earliest and the latest (71.0 ps
at TT, 69.6 ps at FF). Run 26, the layout of the present RTL, builds the same tree. Its register clock pins arrive
at 316.8 ps on average at SS with 71.9 ps between the earliest and the latest (58.1 ps at TT, 52.3 ps at FF), and
its SRAM clock pins at 300.8 ps, from 234.1 ps at a pending SRAM (the same script on run 26's final extraction).
The register skew is thus 13 ps over the target at SS. No path misses because of it, since setup and hold are met
at every corner with the skew as built.

The netlist has 67 clock gates of 46 to 82 registers each. In layout each gate is copied so that every copy
drives at most 12 registers within 20 um (width plus height of their box), placed at their centre, and sized to
ICGx5 (SLVT). The tree is built for ``clk`` alone, so nothing is built below a gate. A gate then sits at the
depth of a leaf buffer, and its enable is timed against a clock that arrives only about one gate delay ahead of
its registers, where a gate with a subtree below it was clocked 76 ps ahead of the mean. The tree builder would
put the SRAM clock pins on a macro tree of their own, clocked ahead of the registers, so they are taken off the
net while the tree is built. Each SRAM then gets a leaf buffer of its own beside its clock pins. A balancing pass
moves every gate and every SRAM leaf buffer to the tap within 30 um where its own registers arrive nearest the
mean arrival of the ungated registers, and leaves it where it is unless the new tap is better by more than 5 ps.
A tap takes at most 20 loads: with no limit the tree builder's middle nets took most gates of a region (66 loads
on one), and their far loads arrived 55 ps after the driver. A gate that no near tap with room matches within 10
ps, and the north tier's SRAM leaf buffers, which lie farther than 30 um from any tap, are fed by a feeder buffer
beside the best tap within reach, which keeps the long wire off that tap's registers. The pending SRAMs, aimed 60
ps ahead of the registers, may take that feeder from any tap with room on the die, with the RC of the wire beyond
60 um counted, since the taps near the north tier are leaf nets and clocked seven of the eight 71 to 110 ps after
their aim (run 13, placement estimate at the tree stage). Copies of a full tap's driver, fed from its parent net
and placed at the gates, were tried first and arrived up to 70 ps late. The constraints are read again once the
tree is built, so that the port budgets count from that mean arrival.

The chains are stitched after placement. The flops are divided into 16 vertical strips of equal count, west to
east, one chain each, and each chain runs up its strip in bands of four rows, alternating east and west. Chains
7 and 15 hold 705 flops and the others 704. Each chain enters through a BUFx2 at its ``scan_in`` pin and leaves
through the port buffer of its ``scan_out`` pin. Every stage inverts, so a chain of odd length returns its
pattern inverted. The two flops of the reset synchronizer stay out of the chains with their scan enable and scan
input tied low, so that no chain passes through or ends on them and shifting never disturbs the reset. Every
flop is on the rising edge of ``clk``, so no lockup latch is needed. Hold on the shift paths is repaired with
``scan_en`` left free.

Floorplan
^^^^^^^^^

The macros are 10 x 702.2 um2 (fakeram_256x64, 16.72 x 42.0 um) and 12 x 280.9 um2 (fakeregfile_128x64,
8.36 x 33.6 um), 10,393 um2 in all. Utilization counts standard-cell and macro area over the core area. The die is
the outline that chip integration sees, so the die is the 1.6:1 rectangle, with a margin of 2.16 um to the core
on every side and the core at 52% utilization of the frozen netlist: the die is 269.136 x 168.210 um (45,271 um2)
and the core 264.816 x 163.890 um, at 52.10%. The floorplan keeps this outline (DIE_OUTLINE) after the freeze:
the registered readiness grew the netlist, and at 52.32% of it the core would have given a die of 45,417 um2. The long south edge carries every
signal pin on M5, in the cluster's pin order: ing0, ing1, clk, rst_n and scan, ts, egr0 to egr3, west to east.

The macros sit in two tiers along the north edge, away from the pins, with the logic in the band between them
and the pin edge. Tier A, flush with the north edge, holds the ten 256x64 macros: the fanout pair at the west end,
then the eight delay banks. Tier B, below it, holds the eight pending banks in the middle and the four wheel
banks at the east end, above the egress pins. The lowest pins of tier A (rd_out[0], 0.048 um above the macro's
edge) and the highest of tier B leave on M4 over the other tier's obstruction, which M4 must clear by its
wide-metal spacing of 0.072 um. The floorplan script derives the gap between the tiers from the pin shapes and
the layer's spacing table and rounds it up to an M4 pitch, which gives 0.048 um. Each tier is mirrored in pairs, so two pin edges face one channel.
Ingress logic lies under the fanout pair, the lanes and crossbar under the pending banks, and the wheel control
and egress registers in the south-east.

Signals route on M2 to M7, and only M5 to M7 pass over the macros. Power uses M1 and M2 rails, M5 straps over the
logic and over every macro (reaching the macros' M4 pins), and M6 and M7 straps on at most 20% of their tracks.
Supply pins are on M7. The seven-metal technology is derived from the kit's ASAP7 platform by a script that
removes M8, M9, V7, V8, V9, Pad and the vias that use them and changes nothing else.

Timing budget
^^^^^^^^^^^^^

The slow corner is SS, 0.63 V, 100 C, with 35 ps setup uncertainty, 5% OCV and 10% on the typical-only SRAM
views. Hold is also checked at FF with 8 ps uncertainty.

==================================  ======================================================================
Path                                Estimate
==================================  ======================================================================
pending read to decision            SRAM clock-to-output 240, return mux 60, wire 50, forwarding mux 80,
                                    19-bit compare 150, select 80, setup 30: 690 ps of 1,141 ps
wheel dequeue                       SRAM output 240, next pointer mux 60, SRAM setup 55
ingress and egress ports            420 ps outside, buffer 30, setup 20: 470 ps
time sync ports                     590 ps outside, buffer 30, 32-bit compare 180, setup 20: 820 ps
==================================  ======================================================================

Every output port is driven by a register. The stream data are captured directly, and ts_gnt and the egress
ready inputs select the next state of their registers through a few gates. ts_gnt_time is captured directly as
the granted time and also passes the 32-bit grant compare (ts_gnt_time > G) into ``ts_req`` and the round
state.

Throughput
^^^^^^^^^^

The reference workload has 2,048 nets, fanout counts from 1 to 8 with a mean near 3, targets uniform over all
nets, delays of 1 to 32 units, three quarters of arcs inertial, reject limits uniform from 0 to 12 units, and
every egress stream always ready. The bench acts as cluster and time controller. The figure
``arcs_per_lane_cycle`` is the datapath's sustained decision rate. Each burst offers net changes at G on both
streams back to back until at least 256 arcs have been accepted, followed at once by the step-done beats. The
figure is the arcs of all bursts divided by LANES and by the cycles from each burst's first handshake to the rise
of ``ts_req`` that follows it. The window ends after the last decision and the link, so it undercounts the rate
slightly. Between bursts the wheel is drained over empty steps that are not counted. The goal is at least 0.75.
The slice is built and measured at LANES = 3. Other lane counts are not supported.

Known limitations
^^^^^^^^^^^^^^^^^

The pending entry tracks only the newest event of a net. Two cases are therefore not exact:

- An event earlier than the newest live record cancels only that record. Older live records at or after its
  time stay scheduled (row 5, a net with several live records).
- After row 4, an older live record that row 6 kept is no longer tracked, so a later event is not compared with
  it.

Both limitations can leave two live records of one net at one time (for example transport arcs decided as 1@10,
0@20, 1@5, 0@10 leave 1@10 and 0@10). Records are linked at the head of their bucket, so such a pair leaves in
either order. Due-now events always follow the records of their time, in decision order. The limitations need a
per-net chain of live records in the wheel, which is not built.

Event times are 32-bit and are compared without regard to wrap. An event whose time passes 2^32 wraps to a small
time that is not later than G, so the slice holds ingress and never requests that time again, and only a reset
frees it. Once G passes 2^32 - 2^17, the idle time limit also wraps at the next scrubber pass and holds
``ts_req`` low in the same way. The time controller must reset the slice before simulated time nears 2^32.

Verification
------------

The testbench (evq_tb) acts as evaluation cluster and time controller and checks every egress beat, status
beat and request against the reference model (evq_model). It drives and samples all ports at the falling edge
of ``clk``, so the rising edge always sees stable inputs. The runs below are the bench runs of the sign-off
command, named by their plusargs. A case can also be run alone where the table gives its own ``+test=`` name.

==============================  ==================================================================================
Run                             Cases
==============================  ==================================================================================
test=workload,seed=1            bursts of the reference workload, figure ``arcs_per_lane_cycle``
test=latency,seed=2             lone net changes through a one-unit arc (figure ``event_latency_cycles``) and
                                through a zero-delay arc, low_bank_burst
test=configuration,seed=3       delay select by time base, net init against arcs, table loads between net changes,
                                configuration against net changes on the other stream, a delay load against a
                                lookup of the same arc
test=inertial,seed=4            directed and random inertial sequences, hammer
test=transport,seed=5           transport sequences, shared_ranges, record_turnover, hammer
test=backpressure,seed=6        random egress stalls, due_now_behind_record, waiting_head_order (also
                                ``+test=long_wait``), queued_arc_order, lane_rotation (also ``+test=rotation``)
test=timesync,seed=7            mixed and stray grants, the idle time limit, quiet_net_alias,
                                due_now_behind_record, early_step_done, bucket_walk, time_base_behind_done,
                                time_wrap, then step_done_order (also ``+test=step_done_order``): step-done
                                beats behind a time base, beside it, behind one that waits for arcs, behind
                                two, behind one sent during another's clear, and behind one that waits
                                behind a net change (also ``+test=step_done_behind_change``)
test=farlist_overflow,seed=8    far delays, a full bank with and without records at G, far-list churn,
                                far_walk_beside_buckets, give_back_full_bank (also ``+test=give_back``), then
                                lone_offer (also ``+test=lone_offer``): a bank with one or two free records
                                under drops, due-now events and overflows to both of its pending banks
test=reset_mid,seed=9           resets of 8 to 20 cycles, see below
test=reset_min,seed=10          resets of exactly 8 cycles from scrambled states, see below
test=random,seed=11 and 12      random closed loop with time base changes
==============================  ==================================================================================

Setups that load tables over both streams send every load of one fanout word on one stream (bit 0 of the word
address selects it), because the interface leaves the order of two loads of a word on different streams free.
The bench fails a run in which a load of a word is queued while a load of the same word waits on the other
stream.

The expander deals arcs to the lanes in turn, starting at the lane after the last one that it used and skipping
lanes without a free entry. The rotation changes only the rate, and the reference workload shows it too weakly
to be checked, so lane_rotation tests it directly. An arc is held at its lane head while wheel bank 0 is full,
and twelve zero-delay arcs to the other banks follow it. The third, sixth and ninth of them queue behind the
held arc and fill its lane, so exactly these three must be missing from the egress while the hold lasts. Three
trials put the held arc on each lane.

low_bank_burst checks that a pending bank is granted in every cycle of a burst, whichever of its wheel bank's
two pending banks were granted in the cycle before. An arc to pending bank 4 is followed on the same stream by
a net change of 31 arcs, the first 12 alternating between banks 4 and 0 and the rest to bank 0. Every arc
repeats its net's value, so each decision is dropped and returns its credit and its offer two edges after the
grant, and no more than four of the eight credits are in use. The burst, from the first handshake to the rise
of ``ts_req``, may take at most a lone arc's time to bank 0 plus the 25 arcs to bank 0 (8 + 25 = 33 cycles),
which the design meets exactly. A readiness that stays low for a cycle after a grant of bank 0, of bank 4 or of
both takes 51, 36 or 36 cycles.

time_wrap takes G to 2^32 - 32 under a time limit of 2^32 - 1 and then schedules an event 40 units later on
wheel bank 3. The event time wraps to 8, which is not later than G, so ``ts_req`` must stay low for the 300
cycles that the case watches. The slice then keeps ingress held until a reset, which ends the case. The case
finishes before the second scrubber pass at the new G, because that pass moves the time limit past the wrap as
well, and the limit alone then holds ``ts_req`` low.

Surviving mutants
^^^^^^^^^^^^^^^^^

The draw follows the RTL's text, so the registered readiness in the wheel bank renumbered it. Mutants 96 (lane
rotation) and 109 (bank 3 left out of the ``ts_req`` check) of the earlier draw are no longer drawn, and their
cases, lane_rotation and time_wrap, stay in the bench. The first draw after the readiness change held a survivor
in that logic (the offer term of the low side's readiness stuck at 0, which delays grants by a cycle), and
low_bank_burst was written for it. The draw after the lone-offer and step-done repairs held mutant 92, in stream
0's step-done hold, which the case of a step-done beat behind a time base waiting behind a net change now catches.
Mutants of the sign-off draw that no bench run catches are answered by a bench case or by an equivalence proof of
the mutated RTL against the original (``make formal-mutant-NAME``, with NAME the folder under formal/mutants). A
proof starts from all registers at zero, with ``scan_en`` low and the unit's inputs changing only at the rising
edge, and cuts the SRAM arrays so that both sides read the same free word.

======  ====================================  ======================================================================
Mutant  Change                                Answer
======  ====================================  ======================================================================
2       bit 22 of bank 1's earliest time      open (m2_request_bit), proved only under assumptions on the wheel bank
        stuck at 1 in the ``ts_req`` check    that no proof covers. The time sync unit alone is not equivalent. At
                                              the top it differs only if bank 1, idle, reports a time at or before G
                                              with bit 22 clear while the slice is quiet. The case proves the miter
                                              with bank 1 shown busy in that state, and proves by k-induction that
                                              the time sync keeps G steady in WAIT_DONE and moves it forward only
                                              after two steady cycles (time_steady), that from the cycle that raises
                                              ``ts_req`` until G moves no result, flush or marker reaches bank 1,
                                              and G moves only as that phase ends and not past the earliest time of
                                              the raise (request_quiet, on the slice with its wheel banks cut out),
                                              that the insert queue head holds a time 1 to 2^16 - 1 after G
                                              (insert_queue), and that a steady, idle bank reports a time 1 to
                                              2^31 - 1 after G or one of the last 2^16 times before the wrap, and
                                              stays idle with its earliest time through the request
                                              (earliest_ahead). The far minimum is taken without regard to the wrap,
                                              so near the wrap a far record read back by the walk may lie behind G.
                                              The last proof assumes that such a record lies among the last 2^16
                                              times before the wrap, and that every other far record read back lies
                                              less than 2^16 after G, which the cut arrays leave free. It also takes
                                              two of the lanes' limits on results as given, that a record's time is
                                              G plus 1 to 2^16 - 1 and that each side carries one lane. The third,
                                              that results never overfill the insert queue, is proved on the bank
                                              from the first reset on (insert_credit). That proof takes the
                                              crossbar's handshake as given, which the case proves on the slice with
                                              its wheel banks cut out (bank_handshake). A grant needs the bank
                                              ready, the pending bank decides in the next cycle and its result
                                              reaches the wheel bank in the one after, and a flush finds nothing
                                              granted or deciding.
12      clock of egress FIFO entry 0 of       proved (m12_egress_gate). The entry is written at the falling edge
        wheel bank 0 inverted                 instead of the rising edge, with the same beat. The miter compares
                                              the bank with an extra output that shows entry 0 as the next rising
                                              edge sees it, and egress data masked from the first cycle that reads
                                              and writes entry 0, with that event compared too. K-induction on the
                                              original bank proves that the event never happens.
91      sign test of the lane age compare     proved (m91_lane_compare)
        stuck at 0
103     nonzero test of the lane age          proved (m103_arc_compare)
        compare stuck at 1
======  ====================================  ======================================================================

Resets
^^^^^^

=================================================  =========================  ====================================
Case                                               test=reset_mid             test=reset_min
=================================================  =========================  ====================================
length                                             8 to 20 cycles             exactly 8 cycles, every reset
reset in mid-traffic                               closed loop, 3 bursts      closed loop, 3 bursts
beats offered from the release on                  yes                        yes
beats first offered in the first ready cycle       yes                        yes
stray grants in the 3 cycles after the release     yes                        yes
and in the first ready cycle
reset in each cycle from the first beat of a       10 offsets                 10 offsets
delay load through the net change behind it
reset in each cycle from the rise of egress        6 offsets                  6 offsets
valid to two cycles after the transfer
start state                                        random SRAM contents       random SRAM contents, and the slice
                                                                              scrambled by random beats before the
                                                                              first reset and once in mid-run
=================================================  =========================  ====================================

Every reset checks that ready, egress valid and ``ts_req`` are low from the third edge after ``rst_n`` falls
until the pending clear ends, that ready rises 129 to 131 cycles after ``rst_n`` rises, and that the first
beats after it are taken and processed as after a reset. A delay load that a reset cuts is sent again, and the
arc's event must then come at the new delay. The SRAM models replace contents that start at all zeros, as a
two-state simulator leaves them, with random words (``+sram_keep`` leaves them out). In test=reset_min the
registers also start at random values (``+verilator+rand+reset+2``, with the bench built for unique initial
values), and the random beats (net changes, net inits, time bases, step-done and reserved beats, with random
egress ready and grants) scramble the state again before the mid-run reset, leaving the tables as loaded. In
the other RTL runs the registers start at zero. The gate-level runs
of the sign-off command start from random and all-ones states.

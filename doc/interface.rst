Interface
=========

The slice has one clock (``clk``), one active-low reset (``rst_n``), two ingress streams from the evaluation
cluster, four egress streams back to it, a request/grant pair to the chip's time controller, and scan. Every
stream is a valid/ready handshake that transfers one 64-bit beat on a rising edge of ``clk`` where valid and
ready are both high. A sender must hold valid and data until the transfer. Every output of the slice comes
from a register.

Ports
-----

=================  =====  =====  =======================================================================
Port               Dir    Width  Description
=================  =====  =====  =======================================================================
clk                in     1      1.176 ns in functional mode, 10 ns in scan shift
rst_n              in     1      active low, asynchronous at the pin, synchronized inside
ing0_valid         in     1      ingress stream 0 beat valid
ing0_ready         out    1      ingress stream 0 ready
ing0_data          in     64     ingress stream 0 beat
ing1_valid         in     1      ingress stream 1 beat valid
ing1_ready         out    1      ingress stream 1 ready
ing1_data          in     64     ingress stream 1 beat
egr0_valid ..      out    1      egress stream k beat valid (k = 0 to 3)
egr3_valid
egr0_ready ..      in     1      egress stream k ready
egr3_ready
egr0_data ..       out    64     egress stream k beat
egr3_data
ts_req             out    1      the slice asks for time to advance
ts_req_time        out    32     latest time that the slice can accept as the next granted time
ts_gnt             in     1      one-cycle grant
ts_gnt_time        in     32     granted time, valid with ts_gnt
scan_en            in     1      scan shift enable, also the test enable of every clock gate
scan_in            in     16     scan chain inputs
scan_out           out    16     scan chain outputs
=================  =====  =====  =======================================================================

Times are unsigned 32-bit simulation time units. Net IDs are 11 bits (2,048 nets) and arc addresses are 11
bits (2,048 arcs). Net values are two-state.

Ingress packets
---------------

Bits 63:61 of the first beat of a packet give its type. The beats of a packet are contiguous on their stream,
and the data beats that follow a header carry no type field. Valid may fall between the beats of a packet, but no
beat of another packet comes between them. Bits that the tables do not name must be zero and
are ignored.

====  ===============  =====  ================================================================================
Type  Packet           Beats  First beat fields
====  ===============  =====  ================================================================================
0     net change       1      net 60:50, value 49, time 31:0
1     fanout load      2      word 8:0 (net ID bits 10:2)
2     delay load       4      target net 60:50, inertial 49, arc 10:0
3     net init         1      net 60:50, value 49
4     time base        1      delay select 33:32, time 31:0
5     step done        1      time 31:0
6, 7  reserved         1      dropped
====  ===============  =====  ================================================================================

Fanout load data beat. The beat holds the entries of the four nets of the word, the net with ID bits 1:0 equal
to k in bits 16k+15:16k. An entry is {count 15:11, base 10:0}. The net's arcs are base, base + 1, and so on,
count of them, modulo 2,048. A count of zero gives the net no arcs.

Delay load data beats. Three beats follow the header, holding the minimum, typical and maximum values in that
order. Each holds rise delay 15:0, fall delay 31:16 and pulse-reject limit 47:32, in time units. Only the beat
that the delay select names is written to the table, so the table holds one value of each field.

Delay select. 0 selects the minimum beat, 1 the typical beat, 2 and 3 the maximum beat. Reset selects
typical.

Egress beats
------------

====  ============  ====================================================================================
Type  Beat          Fields
====  ============  ====================================================================================
0     event         net 60:50, value 49, time 31:0
1     step marker   time 31:0 (the granted time of the round that it closes)
2     status        code 47:45, net 60:50, value 49, time 31:0
====  ============  ====================================================================================

Bits of an egress beat that the table does not name are zero. Events of net N are sent only on stream N[1:0]. Status beats are sent on the stream of the net that they name.
Status beats are not ordered against step markers or ``ts_req``.

=====  ===================  ===========================================================================
Code   Status               Net, value and time
=====  ===================  ===========================================================================
1      overflow             the dropped event's target net, value and time
2      late net change      the net change's net, value and its own time field
=====  ===================  ===========================================================================

Time synchronization
--------------------

``ts_req`` is registered. While it is high, ``ts_req_time`` holds steady and both ingress streams are held not
ready. A grant is taken in a cycle in which ``ts_req`` and ``ts_gnt`` are high and ``ts_gnt_time`` is greater
than the granted time G. The new granted time is the smaller of ``ts_gnt_time`` and ``ts_req_time``, and
``ts_req`` falls at the next edge. A grant in any other cycle is ignored.

``ts_req_time`` is the earliest time of a held record, cancelled records included, or the time limit
(Specification, Pending entries and the scrubber) when it is earlier or when no record is held. The controller
may grant any time after G up to ``ts_req_time``.

Outcomes where requests meet
----------------------------

=========================================  ===============================================================
Requests                                   Outcome
=========================================  ===============================================================
Two arcs to one target net                 Decided in ingress order, never in one cycle. The later decision
                                           sees the earlier one's result. Ingress order is stream order, and
                                           stream 0 before stream 1 for beats taken in one cycle. Within a
                                           net change the arcs are in the order base, base + 1, and so on,
                                           modulo 2,048.
Arcs to one pending bank                   One decision per bank per cycle, oldest arc first. The others wait.
                                           The outcome is as for ingress order.
Arcs to one wheel bank                     Decided events enter the bank's insert queue in decision order.
Net changes on both streams in one cycle   Both are taken if their fanout banks differ, otherwise stream 0
                                           first. Stream 0 counts as older.
Configuration and net change, one stream   Stream order. A configuration packet takes effect after every arc
                                           of the earlier net changes has been decided and before any arc of
                                           the later ones.
Configuration and net change, two streams  The order is free. Either the configuration takes effect before
                                           every arc of the other stream's net change, or after all of them.
Configuration on both streams              The order is free.
Configuration and step done                Ingress order for every configuration packet taken before the
                                           step-done beat. A step-done beat is acted on only after every
                                           configuration packet ahead of it on its stream, and every one
                                           taken before it on the other stream (handshake order, stream 0
                                           first in one cycle), has taken effect, so a step-done beat for
                                           the new G that follows a time base counts. A configuration packet
                                           taken after a step-done beat may take effect before the beat is
                                           acted on.
Table load against a lookup                As for configuration and net change: a lookup sees the table
                                           either wholly before or wholly after the load.
Cancel against an issue                    Never meet. Only events later than G are cancelled, and only
                                           events at or before G are issued.
Scrubber against a decision                The scrubber is the lowest-priority requester of its pending bank
                                           and passes through the same forwarding, so a decision and a
                                           scrub of one word are applied in grant order.
Grant against work in flight               Never meet. ``ts_req`` rises only with nothing in flight, and
                                           ingress is held until the grant.
Two net changes of one net, one cycle      Taken in ingress order like any other pair.
Step done before the last net change       Stream order: a step-done beat is acted on after the net changes
                                           ahead of it on its stream.
=========================================  ===============================================================

Reset
-----

``rst_n`` must be held low for at least 8 cycles of ``clk``. From the first edge at which the synchronized
reset is seen until the pending clear ends, ``ing0_ready``, ``ing1_ready``, ``egr*_valid`` and ``ts_req`` are
low. The clear takes 128 cycles after the synchronized reset is released, so ready rises at most 131 cycles
after ``rst_n`` rises. Reset empties the pipeline and the event wheel, sets G to 0 and the delay select to
typical, clears every pending entry to value 0 and not valid, and leaves the slice waiting for step-done beats
at G = 0 as if a step marker had been sent. The fanout and delay tables keep their contents. A beat offered in
the first cycle that ready is high is taken.

Capacity
--------

Each wheel bank holds 128 events. Events of net N use bank N[1:0]. An event later than G that finds no free
record waits while its bank still holds an event at or before G. Otherwise it is dropped and reported by an
overflow status beat. The insert queue of each bank holds 8 decided events. A stalled egress stream holds up to
five beats (its output register and a four-entry FIFO), and the record of an event dequeued into it is free.

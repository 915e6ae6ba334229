Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. A second reading added the cases C1 to C6. Each row gives the failing case, its severity, the fix
now in the specification, and the bench run, model or flow run that covers it. Bench runs are named by their
plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank holds 128 records later than G and an accepted arc needs one more. ts_req waits for an empty pipeline, so G never moves and no record is freed.
     - high
     - An arc that needs a record waits only while its bank holds an event at or before G. Otherwise it is dropped whole with an overflow status beat.
     - bench run test=farlist_overflow (full bank, overflow status beat, watchdog); wheel model (deadlock)
   * - R2
     - With long delays and a full drain before each grant the rate is capped near 0.36 arcs per lane per cycle by the time protocol, not by the lanes.
     - high
     - The figure measures the datapath over bursts of net changes, and the round trip through cluster and controller is left out. Delays of the reference workload are 1 to 32 units.
     - bench run test=workload, FIGURE arcs_per_lane_cycle
   * - R3
     - ts_req rises after the last event leaves, before the cluster's replies at G arrive, so they become late.
     - high
     - Rounds close with step markers on all streams; ts_req waits for step-done on both streams with nothing in flight.
     - bench run test=timesync (closed loop, variable reply latency); wheel model (order)
   * - R4
     - A net quiet for 2^19 units keeps valid with an aliased time; an inertial arc cancels a slot that another net now owns.
     - high
     - The scrubber clears entries at or before G; time never advances past the time limit.
     - bench run test=timesync (case quiet_net_alias: large time advance, then an inertial arc); pending model
   * - R5
     - Reset in mid-traffic leaves pending entries that point into the emptied wheel.
     - high
     - A 128-cycle pending clear after reset with ready, valid and ts_req held low.
     - bench runs test=reset_mid and test=reset_min, each with an access in the first ready cycle
   * - R6
     - A due-now event overtakes an older record of its net at G.
     - high
     - Due-now events wait at the insert-queue head until the bank holds no record at or before G.
     - bench runs test=backpressure and test=timesync (case due_now_behind_record: busy bucket G, zero-delay arc); wheel model
   * - R7
     - A register between the pending read and write breaks the two-edge forwarding, so a narrow pulse passes.
     - medium
     - No register between read and write; forwarding from the two previous decisions.
     - bench run test=inertial (back-to-back and one-apart arcs); pending model (make counterexample shows the failure)
   * - R8
     - The far-list walk reads every far record, so long delays need more than one read a cycle.
     - high
     - Reference workload delays stay inside the window; the far list is walked once per window arrival.
     - bench run test=farlist_overflow
   * - R9
     - The latency check used the zero-delay path, so a slipping record path would pass.
     - low
     - event_latency_cycles is measured on the record path; the direct path is checked on its own.
     - bench run test=latency, FIGURE event_latency_cycles
   * - C1
     - Linking a due-now event at the head of bucket G reverses two events of one net when the cluster answers early.
     - high
     - As R6: due-now events are never linked into bucket G.
     - bench runs test=backpressure and test=timesync (case due_now_behind_record, the cluster replying before the marker); wheel model
   * - C2
     - An early transport event cancels only the newest record, so older live records at or after its time still issue.
     - high
     - Not fixed. The specification lists it as a known limitation; it needs a per-net chain of records.
     - bench run test=transport (arcs 1@10, 0@20, 1@5, 0@7) checks the specified behaviour
   * - C3
     - Reading replace as cancel makes a pulse wider than the reject limit vanish like a rejected one.
     - high
     - Row 6: the older record stays and both edges issue.
     - bench run test=inertial (1@10 then 0@30 with a reject limit of 5)
   * - C4
     - A slice with nothing held has no defined time request, so the controller hangs or advances too early.
     - high
     - With nothing held ts_req rises with the time limit.
     - bench run test=timesync (idle slice)
   * - C5
     - A delay-bank conflict lets a younger arc reach the lanes first and overtake an older arc to the same net.
     - high
     - The expander packs strictly in age order and stops at the first delay-bank conflict.
     - bench run test=transport (case shared_ranges: older ranges share delay banks with younger ones, one target net)
   * - C6
     - The throughput figure measured buffer filling, so lanes at half the rate passed.
     - medium
     - Bursts of at least 256 arcs, window up to the ts_req that follows the burst.
     - bench run test=workload
   * - M1
     - Found by the wheel model: after rows 6 and 4 a record is no longer tracked, and a later event of its net at the same time is linked ahead of it in the bucket, so the two leave in reverse decision order.
     - medium
     - Not fixed. The specification states that such a pair leaves in either order, with the known limitations.
     - wheel model (make counterexample, variant wheel_tie); the bench accepts either order for that pair
   * - B1
     - Found by the bench: an arc waits at its lane head for its wheel bank while 32 or more younger arcs to other banks pass it. Ages are compared modulo 64, so a younger arc to the same net looks older and is decided first, and three such arcs to one net block each other for good.
     - high
     - The expander holds packing while a lane head is 27 or more ages behind the next age, so the ages in the lanes span at most 31.
     - bench run test=backpressure (case waiting_head_order: 16 and 48 passing arcs, and a third arc to the net among 48); test=long_wait runs the case alone; case queued_arc_order in test=backpressure puts an older arc to a net behind another waiting arc in its lane while a younger arc to that net heads the next lane, for each pair of lanes

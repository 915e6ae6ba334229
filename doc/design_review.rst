Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. A second reading added the cases C1 to C6. Each row gives the failing case, its severity, the fix
now in the specification, and the bench run, model or flow run that covers it. Bench runs are named by their
plusargs in design.json.

=====  =============================================================  ========  ==================================================  ============================================
ID     Failing case                                                   Severity  Fix                                                 Covered by
=====  =============================================================  ========  ==================================================  ============================================
R1     A bank holds 128 records later than G and an accepted arc      high      An arc that needs a record waits only while its      bench run test=farlist_overflow (full bank,
       needs one more. ts_req waits for an empty pipeline, so G                 bank holds an event at or before G. Otherwise it     overflow status beat, watchdog); wheel model
       never moves and no record is freed.                                      is dropped whole with an overflow status beat.       (deadlock)
R2     With long delays and a full drain before each grant the rate   high      The figure measures the datapath over bursts of     bench run test=workload,
       is capped near 0.36 arcs per lane per cycle by the time                  net changes, and the round trip through cluster     FIGURE arcs_per_lane_cycle
       protocol, not by the lanes.                                              and controller is left out. Delays of the
                                                                                reference workload are 1 to 32 units.
R3     ts_req rises after the last event leaves, before the           high      Rounds close with step markers on all streams;      bench run test=timesync (closed loop, variable
       cluster's replies at G arrive, so they become late.                      ts_req waits for step-done on both streams with     reply latency); wheel model (order)
                                                                                nothing in flight.
R4     A net quiet for 2^19 units keeps valid with an aliased time;   high      The scrubber clears entries at or before G; time     bench run test=timesync (large time advance,
       an inertial arc cancels a slot that another net now owns.                never advances past the time limit.                 then an inertial arc); pending model
R5     Reset in mid-traffic leaves pending entries that point into    high      A 128-cycle pending clear after reset with ready,   bench runs test=reset_mid and test=reset_min,
       the emptied wheel.                                                       valid and ts_req held low.                          each with an access in the first ready cycle
R6     A due-now event overtakes an older record of its net at G.     high      Due-now events wait at the insert-queue head until  bench runs test=inertial and test=timesync
                                                                                the bank holds no record at or before G.            (busy bucket G, zero-delay arc); wheel model
R7     A register between the pending read and write breaks the       medium    No register between read and write; forwarding      bench run test=inertial (back-to-back and
       two-edge forwarding, so a narrow pulse passes.                           from the two previous decisions.                    one-apart arcs); pending model (make
                                                                                                                                    counterexample shows the failure)
R8     The far-list walk reads every far record, so long delays       high      Reference workload delays stay inside the window;   bench run test=farlist_overflow
       need more than one read a cycle.                                         the far list is walked once per window arrival.
R9     The latency check used the zero-delay path, so a slipping      low       event_latency_cycles is measured on the record      bench run test=latency,
       record path would pass.                                                  path; the direct path is checked on its own.        FIGURE event_latency_cycles
C1     Linking a due-now event at the head of bucket G reverses two   high      As R6: due-now events are never linked into         bench run test=timesync (cluster replies
       events of one net when the cluster answers early.                        bucket G.                                           before the marker); wheel model
C2     An early transport event cancels only the newest record, so    high      Not fixed. The specification lists it as a known    bench run test=transport checks the
       older live records at or after its time still issue.                     limitation; it needs a per-net chain of records.    specified behaviour
C3     Reading replace as cancel makes a pulse wider than the reject  high      Row 6: the older record stays and both edges        bench run test=inertial
       limit vanish like a rejected one.                                        issue.
C4     A slice with nothing held has no defined time request, so the  high      With nothing held ts_req rises with the time        bench run test=timesync (idle slice)
       controller hangs or advances too early.                                  limit.
C5     A delay-bank conflict lets a younger arc reach the lanes       high      The expander packs strictly in age order and stops  bench run test=configuration (shared delay
       first and overtake an older arc to the same net.                         at the first delay-bank conflict.                   bank, one target net)
C6     The throughput figure measured buffer filling, so lanes at     medium    Bursts of at least 256 arcs, window up to the       bench run test=workload
       half the rate passed.                                                    ts_req that follows the burst.
=====  =============================================================  ========  ==================================================  ============================================

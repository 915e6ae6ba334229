RTL freeze
==========

The RTL is frozen at commit 290f5cf. Later RTL changes need a reason from a report, a review finding or a
failing test.

The last change before the freeze came from a failing test. A bench case built to catch surviving mutants
(waiting_head_order) found that the crossbar's age compare, which works modulo 64, misorders two arcs to one
net once an arc has waited at its lane head while 32 or more younger arcs went by. The expander now holds
packing while a lane head lags the next age by 27 or more (specification, Order and the one-cycle decision;
review table row B1). The case is part of test=backpressure and test=long_wait, and it fails on the RTL before
the change.

Run 5 synthesized the frozen RTL and built its floorplan (``make floorplan`` in a folder of its own, two
threads)::

    instances 91473
    flops 11269
    clock_gates 67
    macros 22
    slvt_pct 16.80
    floorplan: core_width_um 263.520
    floorplan: core_height_um 164.970
    floorplan: utilization_pct 52.01

The die is 267.840 x 169.290 um, with a 2.16 um margin round the core. The change added one flop and about 90
cells against run 4's netlist, which is 0.432 um narrower at 52%.

Checks of the frozen RTL (``signoff run signoff/evq.toml --only lock,design,bench,goals,coverage,mutants``,
four threads, 8 min 33 s)::

    bench       PASS, 12 runs
    goals       arcs_per_lane_cycle 0.805, event latency 9 cycles
    coverage    lines 100% (1106 of 1106), branches 99.26% (402 of 405)
    mutants     28 of 30 caught, 16 of 20 in control logic

The three branches not reached are else arms in evq_config (two) and evq_lane (one). The six surviving mutants
were traced by reasoning and by a bench probe over all runs, which never met the conditions that they need.
By that reasoning five change nothing at the ports and one (the expander's lane rotation) changes only the
rate, 0.805 to 0.799. No proof was run, and the probe is not in the repository.

Not done for the frozen RTL: placement and routing. The routed layout and the full sign-off run (run 4) are of
the netlist before the change, commit 4fdb8f4's RTL.

Changes after the freeze
------------------------

Registered bank readiness (evq_wheel_bank). The reason is a timing report: in run 11 (the build from an empty
build/ at commit 411beaa) the worst setup path at SS ran from ``g_wheel[2].u_wheel.slot_valid[1]`` through the
bank's readiness (about 260 ps of logic in the bank), 280 ps of wire and buffers across the die, the grant rule
and the grant's fanout to ``g_lane[0].u_lane.g_slot[1].stored[40]``, and missed by 214.3 ps. The same class
(lane slot registers and their clock-gate enables, the pending SRAMs' read addresses, the wheel's slot
registers and credits) held 1,000 of the 3,000 worst endpoints. Each bank now decides its readiness a cycle
ahead, for each of the four grant patterns of the edge, and the pattern granted picks the registered result
(specification, The event wheel). The readiness is the same in every cycle, so throughput, latency and the
protocol models are unchanged; an assertion in the bank checks the equality in every bench run.

Checks after the change: ``signoff run signoff/evq.toml --only design,bench`` passed (12 runs, arcs per lane
cycle 0.805, event latency 9 cycles); the bad case ready_rule_bad failed two runs on the assertion.


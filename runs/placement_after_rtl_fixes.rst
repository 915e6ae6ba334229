Placement after the RTL path fixes
==================================

Run 3 took commit 4fdb8f4 (LANES = 3) from synthesis to detailed placement with ``make place`` and the default
settings (UTILIZATION 0.52, REPAIR_TNS 20, four threads). Synthesis gave 92,065 instances with 11,268 flops and
67 clock gates. The floorplan is 263.952 x 164.970 um of core (1.600:1) at 51.99% utilization, and the grid's
M6 and M7 straps take 8.2% and 13.2% of their tracks.

The RTL changes between run 2 and run 3 removed the paths that run 2 showed: the far-list walk registers each
record before it relinks it, forwarding matches are compared a cycle early and the lane evaluates the decision
for each source of the pending entry before picking one, the grant is evaluated for both possible lane heads,
the wheel's encoders take registered inputs, the expander adds the delay to G into the arc register, and
ts_gnt_time is sampled without a compare in front of it.

The first attempt at 52% stopped in the grid stage::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_442_4_Left_1773/VDD at location (102.600um, 121.770um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The smaller netlist shrank the core, and the top row of two tier B channels then had its rail 1.16 um under
tier A, inside the macro grid's halo, where no strap via is placed. The macros' vertical keep-out was made one
row deeper (commit 8f0a6f7), and the grid then connected.

Result (ideal clocks, placement parasitics)::

    setup_wns_ss_ps -3.2
    setup_tns_ss_ps -6.4
    hold_wns_ff_ps 10.0
    instances 101187
    cell_area_um2 13654.2
    utilization_pct 55.23
    slvt_pct 10.95

The worst path runs from g_wheel[2].u_wheel.result_lane[4] through the forwarded pending write and the lane's
compare to g_lane[1].u_lane.result_give_back (arrival 1,101.4 ps, required 1,098.2 ps).

=======================  ==========  ==========
Figure                   Run 2       Run 3
=======================  ==========  ==========
WNS at SS, ps            -303.5      -3.2
TNS at SS, ps            -1,200,063  -6.4
Hold at FF, ps           +9.6        +10.0
Instances after repair   106,519     101,187
SLVT share               9.3%        11.0%
=======================  ==========  ==========

A second place stage from the same global placement with REPAIR_TNS 100 gave the same figures.

Not checked in this run: the clock tree (clocks are ideal, so hold at FF is not yet meaningful), routing and
its congestion, IR drop, and scan stitching (the scan flops are swapped in but not chained).

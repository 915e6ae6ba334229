Closure pass on the frozen RTL
==============================

Run 6 takes the frozen RTL (commit 290f5cf, LANES = 3) from synthesis to the GDS and through sign-off, with the
flow of commits 6b28b53 to fee81c2: the die outline and tier gap, the flow's timing read back from its own SPEF
and the estimates scaled to match it (runs/, "Correlation with sign-off"), the clock-gate copies, and the stage
keys. Eight threads throughout. WNS and TNS are setup at SS in mode func, hold is at FF, all in ps.

Floorplan and placement
-----------------------

The die is 269.136 x 168.210 um (1.6000:1, 45,271.4 um2) and the core 264.816 x 163.890 um at 52.10%. The gap
between the tiers, derived from the pins, is 0.048 um. Global placement took 18 minutes. The placement repair
reached -137.8 ps with the wire factor of 1.25 and stopped (RSZ-0062, unable to repair all setup violations),
after resizing 1,493 cells, 1,142 of them to a faster threshold voltage::

    place: setup_wns_ss_ps -137.8
    place: setup_tns_ss_ps -94255.7
    place: hold_wns_ff_ps 9.9
    place: instances 104312
    place: utilization_pct 56.34

The worst path runs from the free map of wheel bank 0 (g_wheel[0].u_wheel.free_map[93]) through its AND tree
and two long wires (109 and 158 ps) into the slot registers of lane 1 (g_lane[1].u_lane.g_slot[3].stored[18]).

The picture of the placed cells by unit (reports/place_units.png, committed as doc/place_units.png) shows how
the placer arranged the units. The ingress logic lies along the south edge under its pins, not under the fanout
pair. The lanes and the crossbar lie under the pending banks, with lane 0 at the west end under the fanout pair.
The wheel control is 58,371 of the 104,312 cells and fills most of the south half, so it cannot sit in the
south-east corner as the plan drew it; the egress registers sit along the south edge beside their pins. The
worst paths of the run cross from the wheel control into the lanes and between the lanes, and both sides of
those paths are spread over large areas: a region guide for the wheel control would have to cover most of the
core, and the lanes already sit under the pending banks. Neither region guides nor another order of tier B
would shorten them, so neither was tried. The paths are long in logic as well as in wire (25 cells and 1,220 ps
of data delay at SS for the worst one of run 4), so the remedy is in the RTL: a registered grant from the wheel
banks and a registered lane compare. That change was not made in this pass.

Clock tree
----------

Stitching gave 16 chains (11,267 flops). The tree stage copied the 67 clock gates into 678 gates of at most 12
registers each, built the tree for clk alone, and balanced::

    cts: 611 copies of clock gates for at most 12 registers each
    cts: balanced 578 of 700 gates and SRAM buffers to 323.2 ps, 22 through feeders, 79 idle tree buffers removed
    cts: worst register clock pin slew at the slow corner 69.8
    cts: before repair setup -755.1 hold -80.0

The enable of each lane slot gate now drives about 16 gate copies. Before the electrical repair that net had an
820 ps slew, which is most of the -755 ps. The electrical repair brought the setup to -386.7 ps at 4,292
failing endpoints. The setup repair that followed, at 20% of those endpoints, ran for 42 minutes without
printing a step: a trace of the process showed every step inside the full update of arrival and required times
of the 110,000 instances (Search::findRequireds from RepairSetup::repairSetup_Legacy). A bound of 3,000
iterations changed nothing in 25 minutes. At 1% of the endpoints and 300 iterations the repair finished in 12
minutes, and hold repair added 542 buffers::

    cts: setup_wns_ss_ps -192.7
    cts: setup_tns_ss_ps -263504.5
    cts: hold_wns_ff_ps 7.6
    cts: hold_wns_ff_scan_en_free_ps 15.0
    cts: instances 111452

Global routing and repair
-------------------------

Global routing met no overflow (33.95% of the capacity used). On global-route parasitics (layer factor 1.1)::

    route: setup_wns_ss_ps -239.0
    route: setup_tns_ss_ps -338956.5
    route: hold_wns_ff_ps -93.5

The worst path is now lane to lane: g_lane[1].u_lane.result_write to g_lane[2].u_lane.result_give_back, through
the copy u_result_gate.u_cell_16 of the lane's result gate, whose output arrives 137 ps after its clock pin, and
then 30 cells of the age compare (MAJx2 chains) to the give-back decision.

After the repair, with hold buffers and the incremental routing closed::

    route: setup_wns_ss_ps -215.8
    route: setup_tns_ss_ps -266297.8
    route: hold_wns_ff_ps 11.7
    route: instances 114556

Detailed routing and final
--------------------------

Detailed routing started at 78,609 violations and ended with none (52 minutes). Fill and the flow's own
extraction of the final database (SPEF read back for each corner) gave::

    final: setup_wns_ss_ps -232.8
    final: setup_tns_ss_ps -169915.7
    final: hold_wns_ff_ps -26.2
    final: hold_tns_ff_ps -1209.8
    final: instances 114556
    final: slvt_pct 12.07

The clock report (scripts/clock_report.tcl, one corner a session, on the final SPEF) gives the register
latency and skew below. The skew is over the 59 ps target, set by the gate copies whose output lags their
clock pin by up to 137 ps at SS.

======  ==========================  ==========  ==========
Corner  Registers min/mean/max      Skew        SRAM mean
======  ==========================  ==========  ==========
SS      265.4 / 313.0 / 450.6       185.2       340.2
TT      194.8 / 234.2 / 366.4       171.5       252.9
FF      157.7 / 193.5 / 330.0       172.3       206.5
======  ==========================  ==========  ==========

Sign-off of run 6
-----------------

``signoff run signoff/evq.toml -j 6 --record`` on the final database of run 6 (no ECO) took 22 minutes and
ended in SIGNOFF FAIL: 24 groups pass, among them drc, lvs, equiv, gatesim, bench, coverage, mutants, ir and
goals, and routing, slack and electrical fail, with clocks open::

    FAIL  slack        33 of 38 items passed
        fail setup/func/SS: -0.23278 ns (at least 0), g_wheel[3].u_wheel.result_lane[5]/QN to
             g_lane[0].u_lane.result_give_back/D; 3589 of 25354 endpoints miss, by 169.9 ns in all
        fail hold/func/FF: -0.026196 ns (at least 0), g_wheel[3].u_wheel.queue_tail[2]/QN to
             g_wheel[3].u_wheel.g_queue[7].u_gate.u_cell_7/ENA; 182 of 25353 endpoints miss
    FAIL  electrical   0 of 13 items passed
        fail port_buffers: 34 ports meet logic with no buffer or pad between: egr2_ready, rst_n,
             ts_gnt_time[0], ...
        fail slew/func/SS: 157 pins over; worst _168891_/A 5.708 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst _108205_/Y 23.95 fF (at most 23.04)
    OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 68.543 ps (at most 60), u_crossbar.hold_data[69]/CLK; 4 of 11269 pins over

Setup and hold equal the flow's own extraction to the tenth of a picosecond. Hold at TT passes, and the four
M4 spacing markers of run 4 are gone, so their rows left signoff/pending. The routing group fails only on that
stale row.

The electrical misses have three causes, read from the netlist that sign-off judged:

- One TIELOx1 drives the port buffers of the 64 constant egress bits along the south edge (net _088822_, 64
  loads over 200 um), at 5.7 ns of slew. Nothing in the flow spread the tie cells.
- Two clock leaves carry 58 and 50 clock-gate copies (clknet_leaf_84_clk and clknet_leaf_136_clk, 0.47 ns at
  the gate copies' clock pins at SS). The same cause, on a leaf of 33 registers (clknet_leaf_50_clk_regs), is
  behind the four register clock pins over 60 ps at TT.
- The setup repairs after placement moved logic onto the port nets of ts_gnt_time and egr2_ready, beside their
  port buffers, and took out the buffer of rst_n (34 ports). The rest are data pins up to 23 ps over the limit
  that the flow's extraction of the same layout puts under it.

The ECO stage takes all three in the next run, ahead of its setup and hold repair.

ECO round on run 6 (run 7)
--------------------------

Run 7 is run 6's routed database through the ECO stage (flow/eco.tcl of commit 4be8edc), then fill, stream and
sign-off. The first attempt of the stage kept every wire and routed only the changed nets, with the global
router's incremental mode opened in a fresh session. That mode holds no routes there, so the 16,456 changed nets
got no guides, and the detailed router read the layout as 4.4 million markers after three passes. The stage
now removes every signal wire and routes the layout again from a new global route, on the global-route stage's
settings.

Before its repairs the stage spreads the tie cells (repair_tie_fanout, 396 tie cells), buffers again the 34
input ports whose loads the setup repairs had moved onto the port net, keeps every input port buffer out of
reach of the repairs, and splits the four clock leaves with more than 30 loads among copies of their buffer::

    eco: 34 input ports buffered again, 184 port buffers kept from repair
    eco: clock net clknet_leaf_84_clk with 58 loads split into 12, 24, 22
    eco: clock net clknet_leaf_136_clk with 50 loads split into 16, 21, 13
    eco: clock net clknet_leaf_50_clk_regs with 33 loads split into 9, 24
    eco: clock net clknet_leaf_51_clk_regs with 32 loads split into 8, 24

Its setup repair (5% of the failing endpoints, 3,000 iterations) read -234.5 ps before and -110.1 ps after, and
hold repair put in 393 buffers. Detailed routing went from 66,423 markers to none in 47 minutes. The final
extraction then read the setup as it was before the repair::

    final: setup_wns_ss_ps -230.8
    final: setup_tns_ss_ps -169547.9
    final: hold_wns_ff_ps -14.8
    final: hold_tns_ff_ps -173.0
    final: instances 115471
    final: slvt_pct 13.07

The log explains it: every repair printed EST-0027 (no estimated parasitics, using wire-load models). A net
that a repair changes loses its extracted parasitics, and with no estimate made in the session it is timed
with no wire at all. The repairs therefore judged every change on nets without wires. Hold was repaired the
same way, which left 34 scan-input endpoints short, and repair_design left 45 pins over the slew limit. The stage
now estimates from placement after its edits and reads the extraction back over the estimate, so that a changed
net is timed from placement and every other net from the extraction. A second round with that change runs as
stage eco2 on run 7's layout.

The ten worst setup endpoints of run 7 at SS (build/flow/reports/final_setup_ss.txt)::

    g_lane[1].u_lane.g_slot[3].u_gate.u_cell_15   -230.8   clock-gate enable
    g_lane[1].u_lane.g_slot[3].u_gate.u_cell_13   -230.6   clock-gate enable
    g_lane[1].u_lane.g_slot[3].u_gate.u_cell_14   -229.1   clock-gate enable
    g_lane[1].u_lane.g_slot[0].stored[40]         -228.0
    g_lane[1].u_lane.g_slot[3].u_gate.u_cell_12   -226.7   clock-gate enable
    g_lane[1].u_lane.g_slot[0].stored[38]         -222.8
    g_lane[1].u_lane.g_slot[1].stored[51]         -222.4
    g_lane[0].u_lane.g_slot[0].stored[10]         -217.8
    g_lane[0].u_lane.g_slot[0].stored[8]          -217.0
    g_lane[0].u_lane.g_slot[0].stored[17]         -212.9

The worst path starts at g_wheel[2].u_wheel.result_lane[2]. The gate copies of the lane slots were on the two
split leaves, so their clock now arrives earlier than in run 6, which moved the worst endpoint from the lanes'
result_give_back to the slot gates by the same amount. The clock report of run 7 (scripts/clock_report.tcl):

======  ==========================  ==========  ==========
Corner  Registers min/mean/max      Skew        SRAM mean
======  ==========================  ==========  ==========
SS      276.0 / 309.6 / 376.9       100.9       335.4
TT      203.6 / 231.1 / 290.5       86.9        249.4
FF      165.2 / 190.1 / 247.9       82.7        203.6
======  ==========================  ==========  ==========

Sign-off of run 7 (``signoff run signoff/evq.toml -j 8 --record``, 28 minutes) ended in SIGNOFF FAIL with 25
groups passing::

    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.23077 ns (at least 0), g_wheel[2].u_wheel.result_lane[2]/QN to
             g_lane[1].u_lane.g_slot[3].u_gate.u_cell_15/ENA; 2051 of 25354 endpoints miss, by 169.5 ns in all
        fail hold/func/FF: -0.014827 ns (at least 0), arc[11]/QN to g_wheel[2].u_wheel.g_queue[4].stored[14]/SI;
             34 of 25353 endpoints miss, by 0.173 ns in all
    FAIL  electrical   7 of 15 items passed
        fail slew/func/SS: 45 pins over; worst place27361/A 0.4071 ns (at most 0.32)

Port buffers, capacitance, tie-cell slew and clock slew at TT pass, and their rows left signoff/pending. IR drop
is 2.16% on VSS (15.1 mV) and power 175.8 mW, both estimates.

=================  ===============  ===============
Figure             Run 6            Run 7
=================  ===============  ===============
Setup WNS, SS      -232.8 ps        -230.8 ps
Setup TNS, SS      -169.9 ns        -169.5 ns
Hold WNS, FF       -26.2 ps         -14.8 ps
Hold endpoints     182              34
Slew pins, SS      157              45
Clock slew, TT     4 pins over      met
Port buffers       34 ports         met
Register skew, SS  185.2 ps         100.9 ps
Instances          114,556          115,471
=================  ===============  ===============

Second ECO round (run 8)
------------------------

Run 8 is run 7's routed database through the stage eco2 (flow/eco.tcl of commit 437f19d, which estimates the
changed nets from placement and reads the extraction back over the estimate), then fill, stream and sign-off.
The structural steps found nothing left to do (no port without its buffer, no clock leaf over 30 loads), and
no repair printed EST-0027. repair_design buffered 27 nets over 90% of their slew limit. The setup repair went
from -230.8 ps to -182.7 ps in its own view (32 buffers removed, 60 inserted, 310 cells resized, 160 of them to
a faster threshold voltage), and hold repair put in 24 buffers to reach +5.1 ps. Detailed routing went from
66,376 markers to none in 50 minutes. The final extraction gave::

    final: setup_wns_ss_ps -157.2
    final: setup_tns_ss_ps -99980.9
    final: hold_wns_ff_ps -18.2
    final: hold_tns_ff_ps -380.2
    final: instances 115652
    final: slvt_pct 13.16

Setup came out 25 ps better than the repair's view. Hold came out worse: the round repairs hold to a 5 ps
margin on the previous route's parasitics and then routes every net again, and the new route moves short
paths by up to 23 ps. The misses are spread over unrelated endpoints (u_front.u_expander.lane_select[4] -18.2,
g_wheel[0].u_wheel.late_status[16] -18.1, arc[163] -15.0, ts_req -11.5). Closing them needs either a route that
keeps the unchanged nets' wires, which the detailed router did not give in a fresh session, or a hold margin
that covers the reroute; neither was tried.

The ten worst setup endpoints at SS::

    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_14   -157.2   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_12   -155.1   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_9    -153.5   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_13   -152.8   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_10   -145.7   clock-gate enable
    g_lane[2].u_lane.result_give_back             -139.2
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_11   -138.3   clock-gate enable
    g_lane[0].u_lane.g_slot[1].stored[32]         -137.3
    g_lane[0].u_lane.g_slot[2].stored[47]         -137.2
    g_lane[0].u_lane.g_slot[2].stored[53]         -137.1

The clock report of run 8:

======  ==========================  ==========  ==========
Corner  Registers min/mean/max      Skew        SRAM mean
======  ==========================  ==========  ==========
SS      263.6 / 309.9 / 368.0       104.3       338.4
TT      192.6 / 231.4 / 283.0       90.5        252.0
FF      154.8 / 190.3 / 240.2       85.4        205.9
======  ==========================  ==========  ==========

The first round of run 8 is run 7's, made with the eco.tcl of commit 4be8edc and adopted into the stage keys of
the later script. ``make signoff`` from an empty build/ runs both rounds with the later script, and that was not
run, so a clean rebuild is expected to differ from run 8 in its figures.

Sign-off of run 8 (``signoff run signoff/evq.toml -j 8 --record``, 34 minutes) ended in SIGNOFF OPEN: 26 groups
pass, and slack and electrical hold only the misses that signoff/pending lists::

    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.15718 ns (at least 0), g_wheel[0].u_wheel.now_bucket[0]/QN to
             g_lane[0].u_lane.g_slot[0].u_gate.u_cell_14/ENA; 1966 of 25354 endpoints miss, by 99.98 ns in all
        fail hold/func/FF: -0.018166 ns (at least 0), u_front.u_expander.lane_select[4]/QN to
             g_lane[0].u_lane.result_cancel/SI; 81 of 25353 endpoints miss, by 0.3802 ns in all
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 39 pins over; worst _110594_/A2 0.4662 ns (at most 0.32)
    SIGNOFF OPEN evq (not signed off): 26 passed; open: slack, electrical

Power is 175.9 mW and IR drop 2.16% on VSS (15.1 mV), both estimates. The own checks pass on run 8 and on its
abstract. Run 8 is the layout of release 1.0, which is not signed off.

=================  ===============  ===============  ===============
Figure             Run 6            Run 7            Run 8
=================  ===============  ===============  ===============
Setup WNS, SS      -232.8 ps        -230.8 ps        -157.2 ps
Setup TNS, SS      -169.9 ns        -169.5 ns        -100.0 ns
Hold WNS, FF       -26.2 ps         -14.8 ps         -18.2 ps
Hold endpoints     182              34               81
Slew pins, SS      157              45               39
Register skew, SS  185.2 ps         100.9 ps         104.3 ps
Instances          114,556          115,471          115,652
=================  ===============  ===============  ===============

Third ECO round (run 9)
-----------------------

Run 9 is run 8's routed database through the stage eco3 (flow/eco.tcl of commit 29ef045), with 25 ps of hold
margin in place of 5 ps and slew and capacitance repaired to 25% under their limits in place of 10%. The
margins follow from run 8, where paths repaired to +5.1 ps came back at -18.2 ps after the new route. The
round's first attempt stopped in hold repair::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[12]'.

The repair wanted to buffer the net of scan_in[12], whose only load is the port buffer that the stage keeps
from repair, so it had no load to take. The port buffers are now free from the hold repair on. In the same
attempt the setup repair went from -148.1 to -153.9 ps in its own view over 1,500 moves, so the round leaves
setup repair out. The second attempt buffered 99 nets for slew (107 pins within 25% of the limit) and put in
3,442 hold buffers to reach +25.0 ps at FF in its own view. Detailed routing went from 66,169 markers to none
in 54 minutes. The flow's extraction of the final database gave::

    final: setup_wns_ss_ps -189.9
    final: setup_tns_ss_ps -264231.5
    final: hold_wns_ff_ps -6.6
    final: hold_tns_ff_ps -9.9
    final: instances 120827
    final: slvt_pct 12.62

Hold misses only at three scan inputs (g_lane[0].u_lane.result_entry[8]/SI -6.6 ps, g_lane[1] result_entry[2]
-2.4 ps, g_wheel[2] fifo[72] -0.9 ps), all behind the lanes' result gates, whose copies the new route moved by
up to 31 ps. A session on the final SPEF (report_check_types at SS, the same figure as sign-off for run 8's 39
pins) finds 13 pins over the slew limit, worst 365.4 ps, on the QN net of g_lane[0].u_lane.decide_limit[17]
(an SDFHx1 with six loads, which repair may not resize) and on the scan enables of lane 1's result gate copies.

Setup lost 32.7 ps. The worst path now ends at the D pin of a lane slot register, through a hold buffer::

    g_wheel[2].u_wheel.slot_valid[0]/QN              434.1
    ...
    _103274_/Y (AO21x1_ASAP7_75t_SL)                1579.0
    hold54847/Y (BUFx2_ASAP7_75t_R)       37.4     1616.4
    g_lane[1].u_lane.g_slot[2].stored[50]/D          1616.9   slack -189.9

Each slot register takes both the short shift path from the slot above and the longest grant path of the
design. The hold repair ran with -allow_setup_violations, as in the first two rounds, and buffered the shared D
pin. The round was therefore run again from run 8 with the hold repair bound to keep setup (run 10). Run 9 was
not taken to sign-off, since its setup is worse than run 8's.

Third ECO round with setup kept (run 10)
----------------------------------------

Run 10 is run 8's routed database through the stage eco3 again (flow/eco.tcl of commit 79957bb), with the
hold repair run without -allow_setup_violations. Slew repair was the same as in run 9 (99 nets buffered), and
hold repair put in 3,454 buffers to reach +25.0 ps in its own view. Detailed routing went from 69,883 markers to
none in 57 minutes. The final extraction gave::

    final: setup_wns_ss_ps -233.0
    final: setup_tns_ss_ps -239748.7
    final: hold_wns_ff_ps 3.0
    final: hold_tns_ff_ps 0.0
    final: instances 120816
    final: slvt_pct 12.62

Hold is met at FF with 3.0 ps to spare, so a margin of 25 ps covered the movement of the new route. Setup lost
75.8 ps against run 8, although no hold buffer lies on the worst paths. They start at wheel bank 2's slot_valid
and g_wheel[0].u_wheel.free_map[78] and end at the lane slot gate copies, as in run 8, and cross the die twice.
Their long wires grew: the buffer place30971 drives its four loads with 119.4 ps of wire delay, and the enable
net wire43381 with 111.9 ps (101.8 ps in run 8). The 3,454 buffers (1.4% of the cell area) sit mostly at
scan inputs and short register-to-register paths across the core, and the global route around them made these
nets longer. Each round routes every net again, so the cross-die grant paths move by tens of picoseconds from
round to round whatever the repair does.

The ten worst setup endpoints at SS::

    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_14   -233.0   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_12   -231.0   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_13   -228.8   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_9    -228.1   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_11   -222.1   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_10   -217.7   clock-gate enable
    g_lane[0].u_lane.g_slot[0].u_gate.u_cell_8    -197.7   clock-gate enable
    g_lane[1].u_lane.g_slot[0].u_gate.u_cell_15   -191.5   clock-gate enable
    g_lane[1].u_lane.g_slot[3].u_gate.u_cell_10   -190.4   clock-gate enable
    g_lane[1].u_lane.g_slot[3].u_gate.u_cell_8    -190.1   clock-gate enable

The clock report of run 10:

======  ==========================  ==========  ==========
Corner  Registers min/mean/max      Skew        SRAM mean
======  ==========================  ==========  ==========
SS      266.7 / 310.2 / 366.1       99.4        341.9
TT      195.0 / 231.0 / 279.9       84.9        255.1
FF      157.2 / 189.7 / 237.5       80.3        208.7
======  ==========================  ==========  ==========

Sign-off of run 10 (``signoff run signoff/evq.toml -j 8 --record``, 38 minutes, with signoff/pending as it
stood for run 8) ended in SIGNOFF FAIL with 26 groups passing. Hold passed in both modes, so the pending hold
rows of run 8 had nothing to cover on this layout::

    FAIL  slack        35 of 38 items passed
        fail pending/hold/func/FF: nothing fails under the pending row evq:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row evq:slack:hold/shift/FF: remove the row
        fail setup/func/SS: -0.233 ns (at least 0), g_wheel[2].u_wheel.slot_valid[1]/QN to
             g_lane[0].u_lane.g_slot[0].u_gate.u_cell_14/ENA; 3993 of 25354 endpoints miss, by 239.7 ns in all
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 23 pins over; worst _108842_/A2 0.4275 ns (at most 0.32)
    SIGNOFF FAIL evq (not signed off): 26 passed; failed: slack; open: electrical

Power is 175.9 mW, both estimates as before. The views of run 10 were built and checked, and the own checks
pass on it. Its sign-off figures are in runs/signoff_run10.csv, which ``signoff run --record`` wrote.

=================  ===============  ===============  ===============
Figure             Run 8            Run 9            Run 10
=================  ===============  ===============  ===============
Setup WNS, SS      -157.2 ps        -189.9 ps        -233.0 ps
Setup TNS, SS      -100.0 ns        -264.2 ns        -239.7 ns
Hold WNS, FF       -18.2 ps         -6.6 ps          +3.0 ps
Hold endpoints     81               3                0
Slew pins, SS      39               13 (flow)        23
Register skew, SS  104.3 ps         114.1 ps         99.4 ps
Instances          115,652          120,827          120,816
=================  ===============  ===============  ===============

Run 9's slew count is the flow's (report_check_types on its final SPEF, which gave sign-off's 39 pins on run
8), since run 9 had no sign-off run. Run 8 stays the layout of release 1.0 and the default final database. The
third round shows that a 25 ps margin closes hold and that the full new route costs the cross-die grant paths
more setup than the round can repair. What is left is the RTL pipeline stage for setup, and for hold and slew a
patch that keeps the routed wires of the unchanged nets, which neither round had.
Build from an empty build/ (run 11)
-----------------------------------

Run 11 is ``make signoff`` in a clean clone with an empty build/, eight threads. Its first attempt, at commit
7e2b304, stopped in the repair stage after 64 minutes::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net23957. The following pins are
    not covered: place23957/Y .
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (164, 96) usage=65535 limit=3300

The repair stage opens the global-route checkpoint in a fresh session, so the global router restores its routes
from the stored guides. One restored route missed the pin of a placement buffer, and the first repair move that
routed it again drove an edge's usage below zero. The stage now routes every net globally in its own session
before the repair (commit 411beaa); the routes came out as the global-route stage's (33.98% of the capacity,
1,312,602 um of wire, no overflow). make then built again only the stages whose keys had changed, from repair
on. Stage times at eight threads: synthesis 2.5 minutes, scan, floorplan and grid 2, global placement 16,
placement repair 8, stitching and the tree 24, global route 8, repair 21, detailed route 48.5, each full ECO
round 80.

The stages up to the tree's balancing gave run 6's figures again (placement -137.8 ps, 104,312 instances, the
tree balanced 578 of 700 gates and SRAM buffers to 323.2 ps, -755.1 ps before its repair). From the tree's
repair on they differ: setup -192.7 ps with -263.6 ns in all (run 6: -263.5 ns), -272.8 ps at global route
(run 6: -239.0 ps), and the repair on global-route parasitics took setup from -272.8 to -345.1 ps where run 6's
went from -239.0 to -215.8 ps. The scripts of these stages are those of run 6 (commit fee81c2 and unchanged
since, apart from the re-route above), so the tools or their order of work differ; the cause was not found.
The repair's worst path ends at a pending bank's SRAM address pin (u_crossbar.g_bank[7].u_pending.u_sram
raddr_in[5]) behind a placement buffer whose net the router's estimate gave 74.4 fF and 294.8 ps of wire, the
net next to the one whose restored route had missed its pin. Detailed routing ended with no marker, and the
flow's extraction of the routed database read::

    eco: before setup -260.2 hold -23.1

The first ECO round (full route) buffered 34 input ports again, split four clock leaves, repaired 37 nets for
slew, reached -216.3 ps of setup in its own view (121 buffers, 739 cells resized) and +5.1 ps of hold (338
buffers). Routing every net again then gave -282.5 ps of setup (-354.8 ns in all), -22.3 ps of hold (-0.83 ns in
all) and 47 pins over the slew or capacitance limits at SS, against 166 before the round (a session that reads
the round's SPEF and runs report_check_types). The round lost setup against its input, as run 10 did. The
second round's setup repair ran for about 90 minutes and reached -182.5 ps in its own view (154 buffers, 631 cells
resized), hold repair put in 220 buffers for +5.1 ps, and detailed routing went from 65,832 markers to none in
56 minutes. The flow's final extraction gave::

    final: setup_wns_ss_ps -214.3
    final: setup_tns_ss_ps -266598.2
    final: hold_wns_ff_ps -4.9
    final: hold_tns_ff_ps -21.7
    final: instances 115457
    final: slvt_pct 12.20

Against run 8 (the same recipe, whose first round was made with an earlier eco.tcl), setup is 57.1 ps worse
and hold 13.3 ps better; the clock report gives 103.3 ps of register skew at SS (run 8: 104.3 ps).

The build had reached the views when the session that started it ended. ``make signoff`` in the same clone,
with build/ kept, then reused every stage by its key, built the remaining views and ran sign-off and the own
checks (48 minutes, 8 threads)::

    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.21434 ns, g_wheel[2].u_wheel.slot_valid[1]/QN to
             g_lane[0].u_lane.g_slot[1].stored[40]/D; 4090 of 25354 endpoints miss, by 266.6 ns in all
        fail hold/func/FF: -0.004915 ns, g_wheel[2].u_wheel.g_queue[6].stored[48]/QN to
             g_lane[0].u_lane.result_time[21]/SI; 11 of 25353 endpoints miss
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 28 pins over; worst _110608_/A2 0.5489 ns (at most 0.32)
    FAIL  record       16 of 17 items passed
        fail setup_slack_ns: -0.21434, recorded as -0.15718 (within 0.0235)
    SIGNOFF FAIL evq (not signed off): 25 passed; failed: record; open: slack, electrical

Setup and hold equal the flow's final figures. The 25 other groups pass, DRC, LVS, routing, clocks, IR and
the functional groups among them, and the own checks pass on the database and its abstract. The record group
compares with runs/signoff.csv, which holds run 8's figures, so it fails on any other layout. This is the
first ``make signoff`` that ran every stage from an empty build/ through sign-off, in two sessions.

Patch route
-----------

ECO_ROUTE=patch (flow/eco.tcl) keeps the wires of every net whose pins neither changed nor moved: it records
each wired net's instances, pins, locations, orientations and masters before the edits, removes after placement
only the wires of the nets whose record changed, routes every net globally, and leaves the detailed router to
route the nets without wires first (its first three passes leave wired nets alone). On a small routed block
with one hold buffer this kept all but six of 431 nets unchanged. On run 11's routed database, with the same
repair as the full round (the repair's figures above repeat to the last digit), it kept 113,945 wires and removed
1,606. Its attempts:

- The first kept the global router's incremental mode open during the repair, with the routes restored from
  the stored guides, and stopped at the first setup move (GRT-0703, no segment connecting to a pin position).
  The repair now runs without it.
- The second extracted the database in the ECO's own session. Extraction orders the wires again and drops the
  detailed router's patches, and the first detailed-routing pass over the kept wires reported 3.7 million
  markers at 70%. The patch round now extracts in a session of its own (flow/extract.tcl) and reads the SPEF.
- The third found no marker in the first 20% of the first pass and 8,573 at 60%, and two scan flops in the
  wheel banks had no pin access (DRT-1231 on the SE pins of g_wheel[2].u_wheel.bucket_head[282] and
  g_wheel[1].u_wheel.bucket_head[340]). The retry loop looked up only the first named cell, so the attempt was
  stopped; it now takes every cell that the pass names.
- The fourth removed the wires of the two cells' ten nets after the same DRT-1231 and routed again. Its first
  pass ended with 82,349 markers (the full route of the same repair: 66,487), the third with 26,248 and the
  tenth with 8,575, and the 64 passes ended at 8,573 markers (3,708 shorts, 2,565 end-of-line keep-outs, 1,157
  corner spacings, 373 metal spacings, 354 end-of-line spacings, 336 cut spacings, 80 cut shorts), mostly
  between pairs of signal nets, both routed and neither of a fixed wire type. The same count, 8,573, had
  already stood at 60% of the third attempt's first pass, and no later pass changed it; the cause was not
  found. The stage saved this database as its result, so flow/eco.tcl and flow/route.tcl now stop on any
  marker and keep the database under a name of its own. The end of flow/eco.tcl, run in tclsh with the
  checkpoint write stubbed, on this round's marker report, stopped with "detailed routing left 8573 markers";
  flow/route.tcl's copy of the check was not run on a bad input.

The flow's extraction of the patched database (in the session of the next round) read::

    eco: before setup -288.0 hold -5.9

=================  ====================  ====================  ====================
Figure             Run 11, routed        Round 1, full route   Round 1, patch route
=================  ====================  ====================  ====================
Setup WNS, SS      -260.2 ps             -282.5 ps             -288.0 ps
Hold WNS, FF       -23.1 ps              -22.3 ps              -5.9 ps
Wires kept         n/a                   none                  113,945 of 115,551
Markers            0                     0                     8,573
Route time         48.5 minutes          53 minutes            78 minutes (two runs)
=================  ====================  ====================  ====================

The two rounds repair alike and differ only in the route. Keeping the unchanged wires held the repaired hold
paths far better (-5.9 ps against -22.3 ps, from +5.1 ps in the repair's view), and setup came out about the
same. The patch route is not usable until its stuck markers are understood; the next step is to remove also
the wires of the kept nets that the markers name and route again, or to remove the kept nets' wires within
the new and moved cells' boxes before routing. The patch round's second round was stopped.

Registered readiness, fast flops and early pending SRAMs (run 12)
-----------------------------------------------------------------

Run 12 is commit 5c842f2 from an empty build/ through detailed routing (8 threads), then ``make signoff
FINAL_FROM=10_route``, so it has no ECO round. Its changes against run 11: the wheel banks' readiness comes from
registers (rtl_freeze, "Changes after the freeze"), scan flops whose setup slack is below 0 ps take the SLVT
flavour before each setup repair, and the tree's balancing aims the pending SRAMs 60 ps ahead of the registers.
The same swap tried on run 11's routed database gave -152.4 ps for -214.3 ps of setup and -101.0 ns for -266.6 ns
of TNS, with 4,158 flops swapped and hold at -20.5 ps.

======================  ==================  ==================
Stage                   Run 11 WNS / TNS     Run 12 WNS / TNS
======================  ==================  ==================
placement               -137.8 / -94,256    -56.3 / -292
clock tree              -192.7 / -263,638   -77.1 / -28,484
global route            -272.8 / -303,118   -160.8 / -111,104
repair                  -345.1 / -467,018   -226.5 / -147,784
routed, sign-off        -260.2 / -335,170   -192.1 / -87,040
======================  ==================  ==================

The first attempt of run 12 moved the worst path onto the readiness registers' D pins (-244.2 ps at
placement): the lanes' low request crossed to the bank and then ran through all of the next-state logic. The
next state is now computed for both values of the request, which picks at the end (commit 5c842f2). The grant
class then left the worst endpoints. At global route the worst path is the lanes' decision:
g_lane[1].u_lane.result_write to g_lane[1].u_lane.result_give_back, -160.8 ps. It is launched through the
result-gate copy u_cell_17, whose clock arrives 83 ps after its tap clkbuf_leaf_51_clk_regs, 148 ps after the
capturing register's clock. The worst hold path at FF (-31.3 ps, g_wheel[1].u_wheel.g_queue[4].stored[29]/QN to
g_queue[1].stored[28]/SI) is the same tap's skew the other way, with a gate copy 82 ps behind that tap.

Sign-off of the routed database (``make signoff FINAL_FROM=10_route``) ended in SIGNOFF FAIL, with 24 groups
passing (DRC, LVS, routing, IR, power and every functional group among them) and the own checks passing::

    fail setup/func/SS: -0.19214 ns, g_wheel[2].u_wheel.result_lane[2]/QN to
         g_wheel[2].u_wheel.g_queue[6].stored[28]/D; 1992 of 25552 endpoints miss, by 87.04 ns in all
    fail hold/func/FF: -0.031315 ns; 5 of 25551 endpoints miss (TT: -2.1 ps on 1)
    fail slew/func/SS: 170 pins over; worst _172143_/A 0.8863 ns (at most 0.32)
    fail port_buffers: 34 ports meet logic with no buffer or pad between
    fail port_skew/func/SS/clk: 0.085307 ns (at most 0.0588); 46 of 440 port registers over
    fail slew/func/TT (clock): 86.909 ps (at most 60), u_crossbar.scrub_data[68]/CLK; 11 of 11325 pins over
    fail goals: die_area_um2 45417 (at most 45400)

The port buffers, the slew repair on routed parasitics and the clock fixes are work of the ECO round, which
this run did not reach. Register skew is 201.9 ps at SS (scripts/clock_report.tcl), against 103.3 ps in run 11.
The die grew past its 45,400 um2 goal because the floorplan sizes the core at 52% of the synthesized netlist,
which the readiness logic grew from 91,451 to 93,106 cells. Against run 8, the release layout, WNS is 34.9 ps
worse and TNS 12.9 ns better. Left for the next run: the ECO rounds on this database, the die size at the
floorplan, and the tree's tap loading behind the 80 ps gate copies.

Tree taps, the freeze outline and early pending SRAMs (runs 13 and 14)
---------------------------------------------------------------------

Run 13 is commit 1b7188e from the floorplan on (8 threads), with the synthesis and scan of the same sources. Its
changes against run 12: the die is the outline of the RTL freeze, 269.136 x 168.210 um (45,271.4 um2, 52.32%
utilization), in place of a die sized from the netlist, and the tree's balance lets a tap take at most 20 loads,
feeding a mover that no near tap with room matches within 10 ps through a feeder buffer beside a tap with room.
The run was cut off in its repair stage. Run 14 is commit ba6cde3, which adds the pending SRAMs' feeder search
(below) and keeps hold repair from costing setup, built from an empty build/ (8 threads). Up to the stitch, and
to global route without that search, the same build repeats run 13 to the last digit (placement -101.5 ps, -707.4
ps TNS, 4,886 flop swaps, 106,386 instances; global route -171.6 ps, -18,378.7 ps TNS, hold -39.3 ps).

======================  ==================  ==================  ==================
Stage                   Run 12 WNS / TNS    Run 13 WNS / TNS    Run 14 WNS / TNS
======================  ==================  ==================  ==================
placement               -56.3 / -292        -101.5 / -707       -101.5 / -707
clock tree              -77.1 / -28,484     -65.5 / -3,833      -41.8 / -7,238
global route            -160.8 / -111,104   -171.6 / -18,379    -115.0 / -35,021
======================  ==================  ==================  ==================

Hold at FF after the tree's repair is -10.6, -11.9 and +5.9 ps, and at global route -96.2, -39.3 and -21.0 ps.
Placement is 45 ps worse than run 12's on the smaller die (run 12's die was 45,417 um2). At the tree stage of
run 13, before the tree's repair and on placement estimates, the register clock pins arrive at 286.3 to 365.4 ps
(p1 to p99: 308.3 to 358.4 ps; run 12: 281.7 to 435.1 ps), and hold is -50.1 ps (run 12: -85.6 ps); 647 of
780 gates and SRAM leaf buffers are balanced, 186 of them through feeders.

Run 13's worst paths at global route start at one pending SRAM::

    g_lane[2].u_lane.result_cancel/D        -171.58   from u_crossbar.g_bank[1].u_pending.u_sram
    g_lane[2].u_lane.result_write/D         -169.46   same SRAM
    g_lane[2].u_lane.result_kind[1]/D       -158.45   same SRAM
    g_lane[2].u_lane.result_entry[29]/D     -152.28   same SRAM
    g_lane[2].u_lane.result_give_back/D     -151.17   same SRAM
    g_lane[2].u_lane.result_kind[0]/D       -132.05
    g_lane[0].u_lane.result_give_back/D     -111.60
    u_crossbar.scrub_write[7]/D             -109.77
    g_lane[0].u_lane.result_kind[1]/D       -102.30
    g_wheel[0].u_wheel.g_fifo[1].u_gate.u_cell_1/ENA   -91.02

That SRAM's clock arrives at 393 ps through a feeder and its leaf buffer, where its aim was 264 ps (the register
mean of 324 ps less the 60 ps lead), and its read data then crosses to the lane on a long wire (215 ps into an
AO222). The pending SRAMs' feeders were looked for only among taps within 30 um beyond the nearest, and the taps
near the north tier are leaf nets. On run 13's tree (scripts read on the saved tree, placement estimates) seven
of the eight pending SRAMs are clocked at 335.3 to 374.2 ps, and one at 192.9 ps. Run 14 lets a pending SRAM
take its feeder from any tap with room on the die and counts the RC of the wire beyond 60 um (1.7e-3 ps per
um2, from M5's 19 ohm and 0.17 fF a micron); on the same stitched database its pending SRAMs arrive at 254.3 to
264.2 ps against a register mean of 331.7 ps. Global route then improves by 56.6 ps of WNS and 18.3 ps of hold,
and the pending SRAMs leave the worst paths; TNS grows from -18.4 ns to -35.0 ns. Run 14's worst paths at global
route are the lanes' decision (g_lane[0].u_lane.result_write to result_give_back, -115.0 ps, and to the
crossbar's scrub registers, -113.6 ps) and the wheel's result_lane into the lanes (-109.3 ps).

Run 14's repair on global-route parasitics no longer lets hold buffers cost setup. Its steps, in its own view::

    route: after_setup_repair setup_wns_ss_ps -18.4 setup_tns_ss_ps -2086.6 hold_wns_ff_ps -24.1
    route: after_hold_repair setup_wns_ss_ps -18.4 setup_tns_ss_ps -2082.6 hold_wns_ff_ps 15.0
    route: setup_wns_ss_ps -80.8      (after legalizing and routing again)
    route: setup_tns_ss_ps -6925.7
    route: hold_wns_ff_ps -14.9

Hold repair now leaves setup where the setup repair put it (-18.4 ps before and after), so the hold buffers
were not what cost run 12's repair its setup. The loss comes after the repair, in legalizing its 35 new buffers
and 721 resized cells and in routing again the nets that moved: -18.4 ps became -80.8 ps, and hold went from
+15.0 to -14.9 ps. The worst path after the stage runs from g_wheel[2].u_wheel.result_lane[5] to
g_lane[0].u_lane.result_give_back through a NAND2x2 of fanout 6 at 139 ps (slew 91 ps), launched at 369.5 ps
and captured through the result gate u_cell_7 at 311.9 ps.

Run 15 (commit 3c16252) repairs in two rounds, each repairing, legalizing and routing again, the second on the
routes of the first. Its first round repeats run 14's repair, and its build reuses run 14's stages up to global
route (run 14's detailed routing was stopped for it)::

    route: round_2_start setup_wns_ss_ps -80.8 setup_tns_ss_ps -6925.7 hold_wns_ff_ps -14.9
    route: round_2_flop_vt_swaps 2
    route: round_2_after_setup_repair setup_wns_ss_ps -22.0 setup_tns_ss_ps -192.2 hold_wns_ff_ps -14.9
    route: round_2_after_hold_repair setup_wns_ss_ps -22.0 setup_tns_ss_ps -192.2 hold_wns_ff_ps 15.0
    route: setup_wns_ss_ps -22.4
    route: setup_tns_ss_ps -195.9
    route: hold_wns_ff_ps 13.4
    route: instances 119915

The second round's few changes legalize with a loss of 0.4 ps, so the stage ends with timing nearly met on
global-route parasitics: -22.4 ps of setup and +13.4 ps of hold, where run 12's repair ended at -226.5 ps and
-33.3 ps. The three worst paths run from g_lane[0].u_lane.granted_time[3] to the crossbar's scrub registers
(-22.4 and -18.4 ps) and from granted_time[0] to g_wheel[1].u_wheel.bucket_head[383] (-9.8 ps).

Run 15 routed with no marker (detailed routing from the stage's global routing, 64 passes at most). ``make
signoff FINAL_FROM=10_route`` then took the routed database, with no ECO round, through the final stage, the
views, sign-off and the own checks. The flow's own extraction read::

    final: setup_wns_ss_ps -4.6
    final: setup_tns_ss_ps -12.8
    final: hold_wns_ff_ps 6.6
    final: instances 119915

and sign-off ended in SIGNOFF FAIL with 26 groups passing, among them DRC, LVS, routing, clocks (port skew
32.4 ps at SS against 58.8 ps, clock slew 47.3 ps at TT against 60 ps), IR (2.16% on VSS, estimate), power
(178.6 mW, estimate), goals (die 45,271 um2) and every functional group, and the own checks passing::

    fail setup/func/SS: -0.004633 ns, u_crossbar.return_select[13]/QN to
         g_lane[0].u_lane.result_give_back/D; 5 of 25546 endpoints miss, by 0.01276 ns in all
    fail pending/hold/func/FF: nothing fails under the pending row evq:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row evq:slack:hold/shift/FF: remove the row
    fail port_buffers: 34 ports meet logic with no buffer or pad between
    fail slew/func/SS: 76 pins over; worst _172177_/A 0.6963 ns (at most 0.32)
    fail record: setup_slack_ns -0.004633, recorded as -0.15718; hold_slack_ns 0.006616, recorded as -0.018166

Setup and hold equal the flow's final figures. Hold is met at every corner in both modes (FF +6.6 ps, TT
+11.6 ps, SS +18.6 ps). The five setup misses are::

    g_lane[0].u_lane.result_give_back/D     -4.6   from u_crossbar.return_select[13]
    g_lane[0].u_lane.result_write/D         -4.1   from u_crossbar.return_select[13]
    g_wheel[1].u_wheel.dequeue_record[4]/D  -2.2   from g_wheel[0].u_wheel.now_bucket[1]
    u_crossbar.scrub_write[1]/D             -1.6   from g_lane[0].u_lane.granted_time[13]
    g_lane[0].u_lane.result_kind[1]/D       -0.2   from u_crossbar.return_select[13]

The slew misses are the 64 constant egress outputs: one TIELO drives their 64 port buffers across the south
edge (0.63 to 0.70 ns at their inputs). The other twelve are logic, clock-gate and port pins on long nets, at
320.1 to 337.6 ps (worst place36683/A). The port buffers and the
tie cell of each load are the ECO round's work (flow/eco.tcl), which this sign-off did not include. Register
skew is 86.6 ps at SS (scripts/clock_report.tcl on the final extraction; run 12: 201.9 ps, run 8: 104.3 ps),
with a mean register latency of 320.6 ps. Against run 8, the release layout, setup is 152.6 ps better (TNS
-12.8 ps for -100.0 ns), hold is met where run 8 missed by 18.2 ps, and the slew misses are of one cause.

Run 16 is run 15's routed database through one ECO round (``make eco``, then the final stage with
``FINAL_FROM=10_eco``, 8 threads). Its first attempt was killed by the kernel for memory (22 GB) in detailed
routing while sign-off of run 15 ran beside it; the second ran alone. The round buffered 35 input ports again,
repaired 25 slew nets with 29 buffers, and its repair view read +5.4 ps of setup and +6.6 ps of hold; it then
removed the wires of all 120,015 nets and routed again with no marker. The flow's extraction of the result::

    final: setup_wns_ss_ps -81.3
    final: setup_tns_ss_ps -6986.6
    final: hold_wns_ff_ps -22.6
    final: hold_tns_ff_ps -2178.6
    final: instances 120374

The new route of every net took setup from -4.6 ps to -81.3 ps (g_wheel[2].u_wheel.queue_head[0] to
earliest_time[70], then the wheel's result_lane into the lanes' decision at -79.3 ps) and hold from +6.6 ps to
-22.6 ps, as in runs 7 to 11. Sign-off of run 16 was not run, so run 15 stays the best layout. The port buffers
and the tie cell of each load need no timing repair of their own, so the next step is to make them before
detailed routing, in the repair stage, so that the routed layout needs no round that routes every net again.

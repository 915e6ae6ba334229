First full pass to GDS and sign-off
===================================

Run 4 went on from the clock tree (run record "Scan stitching and the clock tree") through global and detailed
routing, fill and the GDS, and then through complete ``signoff run signoff/evq.toml`` runs in both modes at
SS, TT and FF. The RTL is commit 4fdb8f4's, before the freeze. Global routing ran with the stage script of
commit d570626 with its repair switched off, which is the global_route stage of commit e329871. Fill used the
list of commit 533353b. Sign-off reads the sources of the netlist that it judges, so it ran from a checkout of
commit d570626 (the last one with 4fdb8f4's RTL and bench) with the flow, scripts, constraints and sign-off
configuration of the later commits.

Routing
-------

The repair on global-route parasitics did not finish in time for this pass: 20 minutes into the setup repair
at 5% of the failing endpoints it had not reported a pass. Detailed routing therefore started from the
unrepaired global routing (ROUTE_FROM = 9_global_route), with ten threads::

    iteration 0    64,296 violations, 10 min
    iteration 1    17,674
    iteration 3     1,287
    iteration 60        4, stubborn tiles

The four markers are M4 spacing between the top edge of a tier B macro and the pin read_data[0] of the delay
SRAM above it, at y = 125.11 um, in four columns. Tier A stands only the tier keep-out above tier B there, and the
pin at the bottom corner of a tier A macro has no room to leave on M4. The floorplan needs one more M4 pitch
between the tiers; that needs a new floorplan and a new run.

Fill needs each threshold-voltage flavour's own filler, since the rows hold R, L and SL cells (DPL-0050 "No
fillers found for LVTN" on the R list alone).

Sign-off
--------

The first complete run (five cores, 45 minutes) could not run power and IR::

    ERROR power        0 of 1 items passed, 1063 s
            error run: the parasitics do not fit the layout (pin egr1_data[1]:8 not found)
    FAIL  parasitics   0 of 3 items passed, 709 s
            fail SS: 201 of 113399 loaded nets have no or partial parasitics (unrouted or open?): ts_req_time[27], ...

The 201 nets were all output port nets whose register had taken the port's name in synthesis (egr*_data and
ts_req_time), so a parasitic node of the port net, such as egr1_data[1]:8, read as a pin of that register.
Synthesis now gives those 224 registers a _reg suffix. For this run the same names were given to the
registers of the routed database and to a new synthesized netlist of the same RTL, and the DEF, netlist and
GDS were written again; nothing else changed.

The second complete run (``signoff run signoff/evq.toml -j 8 --record``, 29 min 17 s)::

    PASS  lock, placement, size, design, grid, crossings, coverage, equiv, bench, macros, lvs, parasitics,
          corners, power, ir, gatesim, exceptions, constrained, sdc, rtl, drc, mutants, goals
    FAIL  structure    fail constant_output: 64 constant outputs not listed under [[allow]]
    FAIL  electrical   fail slew/func/SS: 438 pins over; worst _166996_/B 0.6261 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.23126 ns; 3963 of 24741 endpoints miss, by 198.7 ns in all
                       fail hold/func/TT: -0.032257 ns; fail hold/func/FF: -0.069169 ns, 1827 endpoints
    FAIL  clocks       fail slew/func/TT: 148.78 ps (at most 60); 92 of 11268 pins over
    FAIL  routing      fail rules/Metal_Spacing/M4: 4
    figures: synth_cells=92043 cell_area_um2=14474 wire_length_um=1.127e+06 power_mw=173.54
             ir_drop_pct 2.08 (14.6 mV) clock_latency_ns 0.338 clock_skew_ns 0.144 port_skew_ns 0.030
    SIGNOFF FAIL evq (not signed off): 23 passed; failed: structure, routing, slack, clocks, electrical

The constant outputs are the egress bits that no beat sets; listed under [[allow]] with that reason, the
structure check passes on this layout (``--only structure``). Every other miss stands in signoff/pending. The
power and IR figures rest on the SRAMs' typical views and the specification's macro power, so they are
estimates. IR is fed over the 25 VDD and 25 VSS pin shapes on the M7 straps. The figures are in
runs/signoff.csv.

Own checks (scripts/own_checks on build/flow/final.*, 2 min 34 s)::

    utilization          51.99% at floorplan                          52% +-0.5                      pass
    outline              263.95 x 164.97 um, 1.600:1                  rectangle 1.6:1 +-1%           pass
    supply_pins          VSS 25 on M7; VDD 25 on M7                   M7 only                        pass
    signal_pins          497 of 497 in order                          south edge, M5, pin order      pass
    strap_share_M6       8.22% (212 of 2578 tracks, 32 straps)        <= 20%                         pass
    strap_share_M7       13.17% (543 of 4124 tracks, 50 straps)       <= 20%                         pass
    slvt_share           10.82% (12130 of 112158 cells)               <= 28%                         pass
    scan_chains          16 chains, 11266 flops, 704 to 705 long      16 chains, 11266 flops         pass
    above_m7             0 shapes                                     0                              pass
    scan_shift: 16 chains, 11266 flops, pass
    reset_x: 7 outputs, 300 cycles, pass

The flow's own timing after fill (final.tcl, OpenROAD's extraction with the platform's rules) read +104.2 ps of
setup at SS and -26.5 ps of hold at FF. Sign-off's extraction read -231.3 ps and -69.2 ps, and the ECO session
reading sign-off's SPEF repeated those figures exactly, so the flow's own extraction is not trusted for
closure. Its cause was not found.

The own checks ran first through make, whose targets found their prerequisites stale in the fresh checkout and
began to rebuild the flow into the shared build folder (synthesis, scan and floorplan ran again before they
were stopped). The same RTL gave the same netlist, and the routed database was not touched. The runner now
calls the scripts directly.

Hold ECO
--------

A scripted hold ECO (flow/eco.tcl) on the routed database read sign-off's SPEF of this run, repaired hold with
scan_en free, locked every unchanged cell around legalization and routed the changed nets again.

Its hold repair on sign-off's parasitics found 2,020 failing endpoints and reached +5.0 ps with 209 hold
buffers. 7,984 nets then lost their wires, more than the new buffers explain, and detailed routing stopped::

    [ERROR DRT-1231] Pin g_wheel\[0\].u_wheel.generation\[13\]/SE does not have access point

A second attempt, which also strips the wires of that cell's nets, passed pin access and was stopped after 40
minutes of detailed routing, before it finished, so the ECO is not part of this pass and its result is unknown.

Not done in this pass: setup repair on routed parasitics, the wider tier gap, and a layout of the frozen RTL.

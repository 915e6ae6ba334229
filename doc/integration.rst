Integration
===========

euraquilo-evq is delivered as one flat hard block, top module ``evq``, built in ASAP7 on the seven-metal stack
M1 to M7 with 22 SRAM macros (ten fakeram_256x64 and twelve fakeregfile_128x64). Every signal pin is on the
south edge on M5, the supply pins are on M7, and nothing of the block lies above M7. The block runs from one
clock ``clk`` at 1.176 ns in mode func and 10 ns in mode shift. This manual gives what the chip needs to place,
connect, time and test the block. Ports and packet formats are given in the interface description, and the
function in the specification.

Figures measured on a layout name the run that made them. Every such figure in this manual is of run 26, except
where the text names another run. Run 26 is the RTL of commit d0e98d1, which registers the wheel bank's low
request (Specification, The event wheel) and gives the scrub's forwarding of a lane write a staleness flag
(Specification, Pending entries and the scrubber). It was laid out by ``make final THREADS=8`` from an empty
build/ in a clean clone of commit d0e98d1 with 8 threads, and its views were then written and checked by ``make
-j2 views views-check`` and judged by ``make signoff``. Every stage was built and none was reused. The flow of
that commit differs from the one of run 20 only in the views and in the repair stage, which routes every net
again once where an incremental global route after a round reads overflow (none did in run 26). The repair on
global-route parasitics runs in three rounds, and detailed routing ends with no marker. The flow's extraction of
the routed database reads -16.2 ps of setup at SS and +4.1 ps of hold at FF. The threshold-voltage ECO stage
(flow/vt_eco.tcl) then swaps cells among the R, L and SL flavours on the routed database, which moves no pin and
routes nothing again, and its database is the final one. In run 26 it took the leaf clock buffer
``clkbuf_leaf_41_clk_regs`` from LVT to SLVT for the clock slew limit, 77 cells one flavour faster and one
driver for slew, and it made no swap for hold. The flow's extraction of the final database reads a
setup WNS of +8.9 ps at SS with a TNS of 0, a hold WNS of +4.1 ps at FF, and 115,862 instances. Of its 115,840
standard cells, 15.37% are SLVT (own check). Sign-off of run 26 gave SIGNOFF PASS, and the project's own checks
pass. The VT stage of run 26 is that of commit b4d8157, built again on the routed database of the clone of
d0e98d1 after a first sign-off found 5 register clock pins of that leaf at 60.5 ps at TT, against the limit of
60 ps. Release 1.3 (tag v1.3) is run 26, whose build also gave SIGNOFF PASS with the release bars
(``--release``). The earlier releases are of the RTL without the registered low request. Release 1.2 (tag
v1.2) is run 20, the RTL of commit 5c842f2 laid out in a clean clone of commit 6372980 and signed off with
SIGNOFF PASS, also with the release bars (``--release``). Release 1.1 (tag v1.1) is run 18, which was signed off
with its stages up to global route reused by key from an earlier build. Release 1.0 (tag v1.0) was run 8, which
is not signed off.

Views
-----

The views are written by ``make views`` from the final database (``VIEWS_FROM``, default build/flow/final.odb)
into one folder (``VIEWS_DIR``, default build/views), with the netlist, GDS and stitching report taken from
the database's folder. Each corner and mode is written in an OpenROAD session of its own, so that no view of
one corner carries another corner's delays. ``make -j2 views`` runs two sessions at a time.

=======================  ==============================================================================
File                     Contents and origin
=======================  ==============================================================================
evq.gds                  the final GDS, copied unchanged from the flow's stream of the routed DEF, and
                         checked for shapes above M7 by scripts/check_layers.py
evq.v                    the scan-inserted netlist (final.v), copied after a byte comparison with a
                         fresh write_verilog of the database
evq.chains               the 16 scan chains traced in that netlist, with length, inverters, buffers,
                         inversion and the order of the flops (flow/chains.py)
evq.lef                  the abstract from write_abstract_lef -bloat_occupied_layers
pins.rst                 the pin table below (flow/pin_table.py)
sdc/evq_MODE_CORNER.sdc  the constraints of mode func or shift at SS, TT or FF, standing alone
lib/evq_CORNER.lib       timing model of mode func at SS, TT or FF (write_timing_model, fitted to flat
                         timing)
spef/evq_CORNER.spef     parasitics of the routed layout, extracted as sign-off extracts them
=======================  ==============================================================================

The parasitics are extracted with the platform's extraction rules, after the via resistances of the
platform's RC settings (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6) are set on the technology
layers. The GDS of run 26 is byte for byte the one that sign-off of run 26 judged (SHA-256 4bb1c36d...), and
scripts/check_layers.py finds 0 shapes above M7 in it. ``make views-check`` times each hand-off SDC and each
timing model against flat timing of the layout, and ``make check-abstract`` checks the abstract (see Checks of
the views). ``make signoff`` writes the views and runs ``make views-check`` ahead of the sign-off command.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.192 um on M5, placed on an M5 track and touching the south edge
(y = 0). The pins follow each other at 0.432 um (nine M5 tracks), and each interface (ingress 0, ingress 1, the
clock, reset and scan, the time controller, egress 0 to 3) starts 3.888 um after the last pin of the one before
it. The order is the evaluation cluster's, west to east. The table is generated by
flow/pin_table.py from flow/pins/south.order and the abstract LEF of run 26, and x is the pin centre in block
coordinates. The die of run 26 is 269.136 x 168.210 um.

.. generated by flow/pin_table.py from flow/pins/south.order and the abstract LEF of run 26

=================  ======  =====  ======  =====  ============  ===========  ==========
Pins               Dir     Count  Side    Layer  First x (um)  Last x (um)  Pitch (um)
=================  ======  =====  ======  =====  ============  ===========  ==========
ing0_valid         input   1      south   M5     11.868        11.868       -
ing0_ready         output  1      south   M5     12.300        12.300       -
ing0_data[0:63]    input   64     south   M5     12.732        39.948       0.432
ing1_valid         input   1      south   M5     43.836        43.836       -
ing1_ready         output  1      south   M5     44.268        44.268       -
ing1_data[0:63]    input   64     south   M5     44.700        71.916       0.432
clk                input   1      south   M5     75.804        75.804       -
rst_n              input   1      south   M5     79.692        79.692       -
scan_en            input   1      south   M5     80.124        80.124       -
scan_in[0:15]      input   16     south   M5     80.556        87.036       0.432
scan_out[0:15]     output  16     south   M5     87.468        93.948       0.432
ts_req             output  1      south   M5     97.836        97.836       -
ts_req_time[0:31]  output  32     south   M5     98.268        111.660      0.432
ts_gnt             input   1      south   M5     112.092       112.092      -
ts_gnt_time[0:31]  input   32     south   M5     112.524       125.916      0.432
egr0_valid         output  1      south   M5     129.804       129.804      -
egr0_ready         input   1      south   M5     130.236       130.236      -
egr0_data[0:63]    output  64     south   M5     130.668       157.884      0.432
egr1_valid         output  1      south   M5     161.772       161.772      -
egr1_ready         input   1      south   M5     162.204       162.204      -
egr1_data[0:63]    output  64     south   M5     162.636       189.852      0.432
egr2_valid         output  1      south   M5     193.740       193.740      -
egr2_ready         input   1      south   M5     194.172       194.172      -
egr2_data[0:63]    output  64     south   M5     194.604       221.820      0.432
egr3_valid         output  1      south   M5     225.708       225.708      -
egr3_ready         input   1      south   M5     226.140       226.140      -
egr3_data[0:63]    output  64     south   M5     226.572       253.788      0.432
VSS                ground  25     straps  M7     4.160         263.360      10.800
VDD                power   25     straps  M7     4.832         264.032      10.800
=================  ======  =====  ======  =====  ============  ===========  ==========

Port timing
-----------

Every port budget counts from the mean clock arrival at the registers, not from the clock pin. The budgets,
drivers and loads are those of the block's constraints and of the sign-off limits, and they are the same in
both modes.

=========================  ==================================  ===========  ===========  ==================  =====
Interface                  Ports                               Input (ps)   Output (ps)  Driver              Load
=========================  ==================================  ===========  ===========  ==================  =====
Evaluation cluster         ing0_*, ing1_*, egr0_* to egr3_*    420 / 0      420 / 0      BUFx2_ASAP7_75t_R   3 fF
Time controller            ts_req, ts_req_time, ts_gnt,        590 / 0      590 / 0      BUFx2_ASAP7_75t_R   6 fF
                           ts_gnt_time
Scan                       scan_en, scan_in, scan_out          420 / 0      420 / 0      BUFx2_ASAP7_75t_R   3 fF
Reset                      rst_n                               0 / 0        none         BUFx2_ASAP7_75t_R   none
Clock                      clk                                 none         none         BUFx4_ASAP7_75t_R   none
=========================  ==================================  ===========  ===========  ==================  =====

Input and output columns give the largest and smallest external delay (``-max`` / ``-min``). The cluster's
streams abut the block, and the time controller lies across the tile. ``rst_n`` is asynchronous at the pin. Its
path to the two-flop synchronizer is further bounded to 1,176 ps from the pin with the clock latency ignored, and no hold
requirement applies to it. Clock uncertainty is 35 ps for setup and 8 ps for hold in both modes. On-chip
variation is 5% early and late on cell and net delays, and 10% on the SRAM macros' cells, which have a typical
view only.

The hand-off SDC of each mode and corner stands alone. Its delays are given against ``clk`` at its source, with
the clock propagated. They take in the clock arrival of the reference register, the register nearest the mean
arrival that the block's own constraints count from at that corner, measured on the routed layout with the
driving cell on ``clk``. As in sign-off, a ``-max`` delay takes that register's late arrival and a ``-min``
delay its early arrival. An input is launched outside that late, so its delay is the budget plus the arrival,
and an output is captured outside that late, so its delay is the budget less the arrival. Drivers, loads,
uncertainty, derates, case analysis and the reset exceptions are carried over unchanged. The arrivals are the
same in both modes.

======  =================  ==================  =================  ==================  ======
Corner  Late arrival (ps)  Early arrival (ps)  Stream input (ps)  Stream output (ps)  Run
======  =================  ==================  =================  ==================  ======
SS      342.2              291.6               762.2 / 291.6      77.8 / -291.6       run 26
TT      256.1              220.0               676.1 / 220.0      163.9 / -220.0      run 26
FF      211.0              182.4               631.0 / 182.4      209.0 / -182.4      run 26
======  =================  ==================  =================  ==================  ======

The reference register of run 26 is ``g_wheel[1].u_wheel.g_queue[2].stored[51]`` at SS,
``g_wheel[0].u_wheel.generation[87]`` at TT and ``g_wheel[3].u_wheel.generation[28]`` at FF.

The timing models are of mode func (``scan_en`` held at 0). Each is written by write_timing_model from the func
constraints of its corner without the driving cell on ``clk``, since write_timing_model would count that driver
into every arc, and with the port delays counted from the reference register's clock pin, so that they take
its arrival without the driver. write_timing_model sets the derates aside while it measures and gives each
clocked output one delay for early and late paths, so the model as written reads more slack than flat timing
(see Checks of the views). Each model is therefore fitted in a wrapper with the block's ports under the hand-off
SDC of mode func at its corner, against flat timing of the layout under the same SDC. Each input's setup and
hold values are moved by the slack that the model reads over flat timing at that edge, and each clocked
output's delays are scaled to the late arrival of flat timing. Each clocked output also gets a second arc,
scaled to the early arrival and marked ``min_delay_flag : true`` and ``sdf_cond : "early"``, so that OpenSTA
keeps it apart from the first and takes the later arc on max paths and the earlier on min paths.

Clock
-----

The tree is built of BUFx12f (LVT) with leaf clusters of at most 24 registers within 60 um, and routes on M4 to
M7. Each of the 67 clock gates of the RTL is copied so that no copy drives more than 12 registers or spans more
than 20 um (width plus height), which gives 679 gates (ICGx5, SLVT) in run 26. The gates and the leaf buffers of
the SRAM clock pins hang on the register tree at the depth where their registers arrive nearest the mean arrival
of the ungated registers, and the leaf buffers of the eight pending-state SRAMs are aimed 60 ps ahead of that
mean. A tap takes at most 20 loads, and a gate or buffer that no tap with room matches within 10 ps is fed
through a feeder buffer beside a tap with room. Run 26 has no ECO round. Its VT stage took one leaf buffer,
``clkbuf_leaf_41_clk_regs``, from LVT to SLVT for the clock slew limit and swapped no clock cell for skew or for
hold. The chip sees the block's insertion delay as the latency below, and must balance its own
registers on the block's ports against it.

Each register's arrival is taken midway between its early and late arrival, over all 11,313 registers, with
the SRAM clock pins left out. The spread is the latest minus the earliest of these arrivals. The last column
gives the mean arrival at the 34 SRAM clock pins.

======  =================  =============  ===========  ===========  ===============  ======
Corner  Mean latency (ps)  Earliest (ps)  Latest (ps)  Spread (ps)  SRAM mean (ps)   Run
======  =================  =============  ===========  ===========  ===============  ======
SS      316.8              275.1          347.0        71.9         300.8            run 26
TT      238.0              205.8          263.9        58.1         225.3            run 26
FF      196.7              169.2          221.5        52.3         185.1            run 26
======  =================  =============  ===========  ===========  ===============  ======

The register figures were measured by flow/views.tcl on its own extraction, which equals sign-off's extraction of
run 26 except for the date line. They equal the flow's clock report of run 26 (scripts/clock_report.tcl), which
also gives the SRAM means, and agree with the clock latency (0.317 ns) and skew (0.072 ns) of sign-off of run 26.
The SRAM means lie below the register means because of the pending-state SRAMs' lead. The spread at SS is 13 ps
over the skew target of the specification (see Known limitations). No register clock pin of run 26 exceeds the
clock slew limit of 60 ps at TT (worst 58.8 ps at ``u_front.u_expander.lane_select[1]``, under
``clkbuf_leaf_41_clk_regs``), and the port registers arrive within 30.4 ps of the mean at SS (limit 58.8 ps).

Reset
-----

``rst_n`` is active low and must be held low for at least 8 cycles of ``clk``, which covers the synchronizer
and the deepest pipeline stage. It passes through the two-flop synchronizer and resets every register
synchronously. Reset empties the pipeline and the event wheel, sets G to 0 and the delay select to typical, and
keeps the fanout and delay tables.

Once the synchronized reset is released, the scrubber clears every pending entry to not valid and value 0, one
word of each bank per cycle, for 128 cycles. From the first edge at which the synchronized reset is seen until
the clear ends, ``ing0_ready``, ``ing1_ready``, ``egr0_valid`` to ``egr3_valid`` and ``ts_req`` are low, so the
ingress streams are held, nothing is issued and no time is requested. Ready rises at most 131 cycles after
``rst_n`` rises, and a beat offered in the first cycle that ready is high is taken. The slice then waits for
step-done beats at G = 0, and net values are set by net-init packets. A four-state reset simulation of the
run 26 netlist found these 7 outputs known in every one of the 300 cycles after release (reset X own check).

Scan
----

The 16 chains shift on ``clk`` at 10 ns with ``scan_en`` held at 1 by the tester for the whole shift. In mode
func the chip must hold ``scan_en`` at 0. ``scan_en`` is also the test enable of every clock gate, so that every
gated register shifts, and it holds every SRAM enable off, so that shifting writes no memory. Every flop is on
the rising edge of ``clk`` and no chain needs a lockup latch.

Chain k enters at ``scan_in[k]`` through a BUFx2 at the pin and leaves at ``scan_out[k]`` through the port
buffer. The scan flop is SDFHx1, which has only QN, so every stage inverts. A chain of even length returns its
pattern as shifted in, and one of odd length returns it inverted. No inverter lies between the stages. The two
flops of the reset synchronizer are in no chain, with their scan enable and scan input tied low, so shifting
never disturbs the reset. Buffers counts every buffer on a chain's path, the two at its pins and those that
repair put on the shift paths. The order of the flops of each chain is in evq.chains.

=====  ===========  ============  ======  ========  =======
Chain  Input        Output        Length  Inverted  Buffers
=====  ===========  ============  ======  ========  =======
0      scan_in[0]   scan_out[0]   706     no        377
1      scan_in[1]   scan_out[1]   707     yes       443
2      scan_in[2]   scan_out[2]   707     yes       396
3      scan_in[3]   scan_out[3]   707     yes       391
4      scan_in[4]   scan_out[4]   707     yes       407
5      scan_in[5]   scan_out[5]   707     yes       526
6      scan_in[6]   scan_out[6]   707     yes       463
7      scan_in[7]   scan_out[7]   707     yes       551
8      scan_in[8]   scan_out[8]   707     yes       658
9      scan_in[9]   scan_out[9]   707     yes       611
10     scan_in[10]  scan_out[10]  707     yes       507
11     scan_in[11]  scan_out[11]  707     yes       544
12     scan_in[12]  scan_out[12]  707     yes       603
13     scan_in[13]  scan_out[13]  707     yes       664
14     scan_in[14]  scan_out[14]  707     yes       499
15     scan_in[15]  scan_out[15]  707     yes       465
=====  ===========  ============  ======  ========  =======

Lengths, inversion and buffers are those of run 26, traced by flow/chains.py in its final netlist and equal in
order to the stitching report. The chains are stitched after placement in 16 strips of equal flop count, so
the lengths follow the flop count (11,311 chained flops in run 26) and the order changes with every layout. A
shift of every chain in the run 26 netlist passed (scan shift own check).

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the M7 straps, 25 of each net, 0.544 um wide, running
south to north from y = 2.151 um to 166.059 um (VSS) and 166.188 um (VDD). Each net's straps repeat at 10.8 um.
The first VSS strap is centred at x = 4.160 um and the first VDD strap at x = 4.832 um (run 26), that is 2.0 um
from the core's west edge at x = 2.16 um for the first strap and 0.128 um of spacing between the pair, as
flow/pdn.tcl sets them. The chip grid must land on these straps at this pitch and offset. Below M7 the block
has M6 straps of 0.288 um at a pitch of 10.8 um and an offset of 1.5 um, M5 straps of 0.12 um at 5.4 um over
the logic and at 2.16 um over every SRAM (reaching their M4 supply pins), and M1 and M2 rails on every row.

======================  ==============================  ========================================================
Figure                  Value                           Rests on
======================  ==============================  ========================================================
Power                   176.7 mW, 156.8 mW of it in     sign-off of run 26 on the reference workload at the typical
                        the SRAM macros                 corner, with the SRAMs' typical views and the
                                                        specification's macro power (4.0 mW for each
                                                        fakeram_256x64, 3.0 mW for each fakeregfile_128x64)
Static IR drop          2.16% (15.1 mV) on VSS and      sign-off of run 26, at that power, with every M7 strap pin
                        1.82% (12.8 mV) on VDD, limit   fed along its whole length
                        2.5% per rail
======================  ==============================  ========================================================

Both figures are estimates. The drop assumes that the chip feeds every M7 strap, so the chip grid's own drop
comes on top, and a grid that reaches the straps at fewer points will raise it.

Derived stack
-------------

The block uses the kit's ASAP7 layers M1 to M7 and vias V0 to V6 unchanged, with the kit's GDS numbers. The
stack is derived from the installed ASAP7 platform by flow/derive_stack.tcl, which ``make platform`` runs as
``tclsh flow/derive_stack.tcl $FLOW_HOME/platforms/asap7 build/platform/asap7``. It copies the platform and
removes M8, M9, V7, V8, V9 and Pad from the copy: the layers, and every via and via rule that uses them, from
the technology LEF, their routing tracks, their RC settings, the other flow's RC entries for them, and their
entries and connections in the KLayout layer map. It then stops if any LEF or setting still names one of them
or if routing does not end at M7, and records what it removed in the copy's DERIVED file. Nothing else is
changed. The chip may route and strap over the block on its own layers above M7.

Outputs held constant
---------------------

64 outputs never change: bits 32 to 44, 47, 48 and 63 of ``egr0_data`` to ``egr3_data``. Egress beats carry
zero in the bits that their table leaves unnamed (44:32 and 48), in bit 63 of the type field (egress types are
0 to 2) and in bit 47 of the status code (codes 1 and 2). In run 26 each of these pins is driven low by a port
buffer, and each of the 64 buffers has a tie-low cell of its own, which the repair stage puts in before global
routing. The sign-off configuration lists them as allowed constant outputs with this reason.

Checks of the views
-------------------

``make check-abstract`` runs scripts/check_abstract.py on evq.lef. It reads the whole LEF and fails on a missing
file, a line that it cannot parse or a missing section (macro, size, pins, obstructions, end of library). It
then requires every signal pin on M5 at the south edge, the signal pins to be exactly those of
flow/pins/south.order and in its order west to east, VDD and VSS on M7 only, no shape above M7 or on a layer
that the stack does not hold, and obstructions over the whole core on each of M1 to M7. ``make
check-abstract-bad`` runs it on copies of the abstract with one fault each (two pins swapped, a pin on M4, a
supply shape on M6, an M8 obstruction, a pin off the edge, a missing pin, an M3 hole, no obstructions, an
unparsed line, a truncated file) and on no file, and expects each to fail with its own message. On run 26 the
abstract passes (497 signal pins in order, VDD and VSS with 25 M7 straps each, obstructions on M1 to M7), and
the cases of ``make check-abstract-bad`` on copies of it ended with 12 of 12 as expected.

``make views-check`` times each hand-off SDC and each timing model against flat timing of the layout under the
block's own constraints, read as sign-off reads them. That is the database's netlist with the views' SPEF, the
constraint files with the sign-off helper, propagated clocks, on-chip variation, recovery, removal and clock
gating checks, and the SPEF read again after the constraints. For every signal port but ``clk`` and each edge
at the port, the target takes the worst setup slack and the worst hold slack on both sides. A view fails where
it reads more slack than flat timing by more than the tolerance of 0.1 ps, or times no path where flat timing
has one. It may read less slack, and it may time a path that flat timing does not. The SDC check reads each
hand-off SDC alone in a fresh session, with no sign-off helper loaded, and requires it to read without a warning
and with a clean check_setup. The model check places each timing model in a wrapper with the block's ports and
times it under the hand-off SDC of mode func at its corner. Each session writes a report in the views' reports
folder with the largest difference for each kind of port, every port and edge that fails, and a verdict. The
target fails unless every report is complete, holds no line that it cannot read, carries the tolerance of
flow/views.mk and passes. ``make signoff`` runs it once the views are written.

The tolerance covers the rounding of the written values. Both sides are timed by the same OpenSTA on the same
netlist and parasitics. The hand-off SDC carries its delays to 0.001 ps and the timing models their values to
0.00001 ps, and each model is fitted at the drivers and loads of the hand-off SDC, where the check reads its
load tables, so no error of the tables' interpolation remains between the two sides. On run 26 no difference
exceeded 0.002 ps. The tolerance is the resolution of the figures in this manual and lies far below the
block's margins (8.9 ps of setup and 4.1 ps of hold in run 26).

The figures below are of run 26. Its views were written and checked from its final database by the flow
described here. Each table gives the largest difference in ps, view less flat timing, over the ports of
each kind and both edges, and a positive difference means that the view reads more slack. Reset bound is the
path from ``rst_n`` under its ``set_max_delay``. The differences of the hand-off SDC are below.

======  ======  ===========  ==========  ============  ===========  ===========  ======
Mode    Corner  Input setup  Input hold  Output setup  Output hold  Reset bound  Run
======  ======  ===========  ==========  ============  ===========  ===========  ======
func    SS      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
func    TT      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
func    FF      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
shift   SS      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
shift   TT      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
shift   FF      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
======  ======  ===========  ==========  ============  ===========  ===========  ======

The differences of the fitted timing models are below.

======  ===========  ==========  ============  ===========  ===========  ======
Corner  Input setup  Input hold  Output setup  Output hold  Reset bound  Run
======  ===========  ==========  ============  ===========  ===========  ======
SS      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
TT      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
FF      +0.0         +0.0        +0.0          +0.0         +0.0         run 26
======  ===========  ==========  ============  ===========  ===========  ======

The models as write_timing_model writes them read the differences below against flat timing under the hand-off
SDC, which the fit removes. On the inputs they come from the derates that write_timing_model sets aside, on the
outputs' hold from the one delay that it gives early and late paths, and on ``rst_n`` from the bound, which the
model takes as a setup arc to ``clk``.

======  ===========  ==========  ============  ===========  ===========  ======
Corner  Input setup  Input hold  Output setup  Output hold  Reset bound  Run
======  ===========  ==========  ============  ===========  ===========  ======
SS      +36.3        +32.5       -7.9          +54.3        +258.3       run 26
TT      +31.5        +19.0       -10.1         +41.6        +204.9       run 26
FF      +27.6        +13.1       -9.4          +31.8        +175.5       run 26
======  ===========  ==========  ============  ===========  ===========  ======

Written from the hand-off SDC with the driving cell on ``clk`` kept, the model at SS read 78.9 ps more input
setup slack and 110.3 ps more output hold slack than flat timing before the fit, since write_timing_model then
counts the driver into every arc and the wrapper counts it again at the clock pin. These two figures are of run
21, a rebuild of the layout of run 20 (commit 65b49cf), and were not measured on run 26.

``make views-check-bad`` (tests/cases/views_check_bad) runs both checks at SS on copies of the views with one
fault each, beside links to the good views. One model has the setup values of one input lowered by 20 ps, and
another has both delays of one clocked output raised by 20 ps after the early derate. One hand-off SDC has the
``-max`` delay of ``ing0_data[5]`` lowered by 20 ps, and another the ``-min`` delay of ``egr1_data[7]`` raised
by 20 ps. The remaining cases are a model cut in half, a table of flat slacks cut after 100 ports, and a model
and an SDC that are missing. Each must end without a pass and with its own line in the log. It was not run on the
views of run 26. On the views of run 21 the target ended with 8 of 8 cases as expected, and each shifted port
failed with a difference of +20.0 ps.

The session logs of run 26 hold no times. On run 21, ``make -j2 views views-check`` with one thread a session
took 14.6 minutes. A session of flat timing under the block's own constraints took 2.1 to 2.3 minutes, an SDC
check and the writing of a model 1.1 to 1.4 minutes each, an extraction 1 minute, and a model's fit and its check
5 to 6 seconds each. ``make signoff`` runs the sessions one at a time, and on run 21 they add up to about 28
minutes. ``make views-check-bad`` took 2.8 minutes.

Known limitations
-----------------

- The views are of run 26, which is signed off (SIGNOFF PASS). Its margins are small.
  Over both modes, setup passes by 8.9 ps at SS, 187.2 ps at TT and 279.7 ps at FF, and hold by 4.1 ps at FF,
  14.6 ps at TT and 29.9 ps at SS. The worst signal slew is 313.0 ps at SS against the 320 ps limit.
- The worst setup path of run 26 runs between registers, from ``g_wheel[0].u_wheel.result_lane[4]`` to
  ``g_lane[2].u_lane.result_give_back`` at SS, with +8.9 ps, and meets no SRAM. The worst port path at SS
  (``ts_gnt_time[29]`` into ``ts_req``) follows with +9.3 ps. At TT and FF the worst setup path starts at an
  input port (``ts_gnt_time[29]`` at TT and ``ts_gnt_time[4]`` at FF, into ``ts_req``) and rests on the chip
  meeting the input budgets under Port timing.
- The worst hold path of run 26 is the shift path from ``g_lane[0].u_lane.g_slot[2].stored[2]`` to
  ``g_wheel[0].u_wheel.walk_data[19]/SI``, with +4.1 ps at FF. Under the block's own constraints every input
  path holds by at least 18.2 ps at FF (flow/views.tcl).
- The flow's final stage and sign-off read the same worst slacks on run 26 (+8.9 ps of setup at SS and +4.1 ps
  of hold at FF in mode func), since neither worst path meets a port. On port paths the two differ by the clock
  arrival of the register that the port budgets count from. The flow's final stage takes
  ``g_wheel[1].u_wheel.free_map[61]`` (late arrival 341.4 ps at SS), and sign-off the register nearest the mean
  at each corner (``g_wheel[1].u_wheel.g_queue[2].stored[51]`` at SS, late arrival 342.2 ps). At SS the worst
  port path reads +10.0 ps in the flow and +9.3 ps in sign-off.
- Register skew is 71.9 ps at SS in run 26, 12.9 ps over the target of 59 ps in the specification (Clocks,
  reset and test), and 58.1 ps at TT and 52.3 ps at FF. It is the specification's own target and not a sign-off
  limit, and no path misses because of it.
- The timing models are fitted at the drivers and loads of the hand-off SDC, with the clock propagated. At
  another load an output's delays follow write_timing_model's load table, scaled, and an input's setup and hold
  values do not depend on the driver's slew. With an ideal clock, OpenSTA also applies the models' clock tree
  arcs on ``clk``, which keep write_timing_model's values.
- The bound on ``rst_n`` appears in the models as a setup arc to ``clk``, which does not describe its
  asynchronous use.
- The timing models cover mode func only. Timing in mode shift at the chip needs the netlist and its SPEF.
- The SRAMs have a typical view only, so every SS and FF figure that involves them, the timing models included,
  rests on that view with a 10% derate.
- OpenSTA passes no clock through an ICG whose SE is held at 1 while the library's gated clock arc carries its
  when condition, so in mode shift every gated register would lose its clock. The views are timed with copies
  of the sequential libraries without that condition, as sign-off times them. A chip that times mode shift with
  the plain libraries will find those registers unclocked.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics, and only the Liberty
  differs between corners. The three files of run 26 equal the extraction of sign-off of run 26 except for their
  date lines.
- The 64 constant outputs have no arc in the timing models.
- write_abstract_lef's obstruction on M5 reaches the south edge and covers the signal pins. A chip router must
  treat the block's own pins as open within it.
- The functional limitations of the specification (Known limitations) apply: the pending entry tracks only a
  net's newest event.

Not checked
-----------

- No chip-level trial: the abstract, GDS and timing models have not been placed, routed, merged or timed in a
  chip.
- No DRC or LVS of the views themselves. The GDS is the one that sign-off of run 26 judged, and the netlist
  equals a fresh write of the database. That sign-off ran the DRC deck on 92 of the die's 459 windows, and did
  not judge the 43,545 markers in 16 rules that stock blocks also break. Its LVS traced metal and vias to the
  cells' pins without extracting devices, and took the SRAMs as their LEF pins.
- The fitted timing models were timed by OpenSTA in OpenROAD only. No other timer has read them or their early
  arcs.
- No ATPG and no capture mode. The constraints define only modes func and shift.
- Power and IR drop are estimates as stated under Power, and current density was not judged. The switching
  activity comes from a simulation without cell delays, so glitch power is left out.

Scan stitching and the clock tree
=================================

Run 4 continues the placed database of run 3 (RTL of commit 4fdb8f4) through the stages added in commit f259291:
scan stitching, the clock tree with its repair, and global routing. Eight threads, placement parasitics up to
the tree.

Stitching gave 16 chains of 704 and 705 flops (11,266 flops, the two synchronizer flops left out) in 17 s.

The first tree, with the stock leaf clustering and the netlist's ICGx1 gates, read -323.9 ps at SS before
repair, with 1,974 failing endpoints and -160 ns of TNS. The tree builder had put the 67 gates on a macro tree of
their own: the worst path, a clock-gate enable from g_wheel[1].u_wheel.free_map[23] into
g_lane[2].u_lane.g_slot[0].u_gate.u_cell, launched at 339 ps and was captured at 143 ps, while the gated
registers below that gate sat at 261 ps behind three levels of subtree. The ICGx1 setup time alone was 99 ps.
The SRAM clock pins, hung on the nearest register leaf 50 to 85 um away, arrived up to 443 ps.

Three changes followed. Each SRAM got a leaf buffer of its own beside its pins, fed from the net that feeds the
nearest register leaf. The gates were sized to ICGx5 (SLVT), and the leaves were clustered at up to 24 registers
within 60 um. A balancing pass then moved each gate and SRAM buffer to the register-tree depth that lines its
registers up with the mean of the ungated registers (311.5 ps; 88 of 89 moved, 18 idle buffers removed). A trial
that let each gate drive its registers directly, without the subtree, left 234 ps of slew on the gated clocks
and was dropped.

========================================  ================  ================
Clock tree, after setup and hold repair   Not balanced      Balanced
========================================  ================  ================
WNS at SS before repair, ps               -234.9            -228.7
Endpoint TNS before repair, ns            -46.3             -19.7
WNS at SS, ps                             -74.9             -70.8
TNS at SS, ps                             -10,783           -1,685
Hold at FF, ps                            -21.8             +12.4
Instances                                 106,166           112,180
========================================  ================  ================

In the unbalanced run the hold repair inserted nothing and stopped at -28.5 ps on the scan enable pins, whose
hold the flow times only because scan_en is left free for the shift paths. Both modes hold scan_en constant, so
the later repairs leave those checks out. The balanced run is the one that continued. Its worst paths are the
clock-gate enables of the lane slots from g_wheel[1].u_wheel.walk_needed (-70.8 ps), then registers inside the
wheel bank (slot_gen, -48.5 ps).

That run's saving of the database stopped on a script edited while the stage ran, so the database that went on
came from an identical second run in a scratch folder. Its two tie-off nets were renamed to the names that the
stitch stage now gives them (a net and an instance had the same name, which Icarus rejects).

Global routing
--------------

The first global routing reached no overflow, but the incremental repair that followed stopped::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (330, 118) usage=65535 limit=3400

The clock roots carried the tree's non-default rule, which causes this. With the rule taken off the 141 clock
nets, global routing gave::

    Total          5568376       1935933           34.77%             0 /  0 /  0
    route: before repair setup -165.3 tns -119952.4 hold -70.5

Setup on global-route parasitics is about 95 ps worse than the tree stage's placement estimate, and hold at FF
falls from +12.4 to -70.5 ps. The repair on global-route parasitics then became a stage of its own (9_repair).

Not checked in this run: the scan chains by simulation on this database (they were simulated on the stitched
netlist of 7_stitch), clock slew and port skew as sign-off measures them, and IR drop.

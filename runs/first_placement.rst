First placement
===============

Run 2 took the RTL of commit ca51460 (synthesized at LANES = 4, with the balancing ABC script) through scan
replacement, the two-tier floorplan, the grid, timing-driven global placement and placement with repair at SS
and FF. The floorplan came out at 264.384 x 165.240 um of core (1.600:1) and 52.02% utilization, with M6 and M7
straps on 8.2% and 13.1% of their tracks.

Result after repair (ideal clocks, placement parasitics)::

    setup_wns_ss_ps -303.5
    setup_tns_ss_ps -1200063.4
    hold_wns_ff_ps 9.6
    instances 106519
    cell_area_um2 13947.8
    utilization_pct 55.72
    slvt_pct 9.28

The first global placement read WNS -3,341 ps. scan_en drives all 11,148 scan enables, and with its case
analysis at 0 in mode func repair left it unbuffered, so its slew spread through the SRAM enable gates that
scan_en masks. The place stage now lifts the case analysis for repair_design alone.

The worst paths after repair were in the RTL::

    g_wheel[3].u_wheel.u_records.u_sram/rdata_out[1]  240 ps, then about 40 levels of time compare
      -> g_wheel[3].u_wheel.bucket_head[172]                                   slack -303.5
    g_lane[2].u_lane.result_valid -> g_lane[0].u_lane.result_cancel             slack -302

The first is the far-list walk, which compared a record's time and relinked it in the cycle that the record
left the SRAM. The second is forwarding of the previous decision into the one-cycle decision, done ahead of the
pulse arithmetic. A census of the global placement (7,462 endpoints under -59 ps) added the insert path from
the decision into the wheel, the crossbar's scrub write select, the grant to the pending read address, and the
ts_gnt_time compare. The wheel's 128-step free-record search was replaced by tree encoders in commit 7dceda9,
and the remaining paths were reworked in the RTL as run 3 records.

Not checked in this run: clock tree, routing, IR drop, and the channels' routability.

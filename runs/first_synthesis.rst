First synthesis and the lane count
==================================

The first synthesis of the full RTL (commit ca51460, LANES = 4, the project's Yosys script with the slow-corner
Liberty of all three threshold voltages) gave 86,360 instances, of which 11,148 are flip-flops, 73 clock gates
and 22 macros, with 10,770 um2 of standard cells before scan. The planned size is about 50,000 instances.

A generic hierarchical synthesis (Yosys gates, no mapping) split the logic as follows::

    evq_wheel_bank (each of 4)   about 16,100 to 17,100 gates
    evq_crossbar                 about 16,400 to 18,400
    evq_expander                 about 4,900 to 5,700
    evq_timesync                 about 3,600 to 3,800
    evq_lane (each)              about 1,200 to 1,400

The lanes are a small share, so the lane count moves the size by only about 1,300 gates a lane. LANES = 3 comes
nearest the planned size, and it was chosen. The bench figures at each lane count (same RTL, workload run,
seed 1) were:

=====  =====================  ======================
LANES  arcs_per_lane_cycle    event_latency_cycles
=====  =====================  ======================
3      0.798                  9
4      0.715                  9
5      0.634                  9
=====  =====================  ======================

The rate per lane falls with the lane count because lane heads collide on the eight pending banks, and a
younger head waits for an older one. At LANES = 3 the workload meets its goal of 0.75, and sign-off's bench and
goals checks pass (commit 7dceda9: 0.803 and 9).

The size is about 1.7 times the plan, almost all of it in the wheel banks and the crossbar. The wheel bank's
registers (64 bucket heads, the free map and 128 generations) match the plan, but its selection logic (free
record search, earliest held time over the buckets, cancel decode from every decision) does not. This is left
open for the size reduction listed in the README.

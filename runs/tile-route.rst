.. ==========================================================================
.. tile-route.rst : tile clock tree, routing, GDS and first sign-off
.. ==========================================================================

=====================================
Tile back end and first sign-off
=====================================

1 Stages
========

Run tile-r1 (commit 5d5a2e1) took the placed tile through the clock tree,
global and detailed routing, fill and the GDS merge. The figures below are
the flow's own, at SS for setup and at SS and FF for hold.

===================  ==================  =============  ========
Stage                WNS / TNS at SS     Hold SS / FF   Time
===================  ==================  =============  ========
clock tree           -49.5 / -23.3 ns    -61.7 / -42.0  72 s
global route         -50.4 / -59.9 ns    -7.6 / -6.8    47 s
detailed route       -31.7 / -12.1 ns    -9.8 / -8.0    31 s
fill and GDS         as routed           as routed      90 s
===================  ==================  =============  ========

A flat layer adjustment of 0.25 overflowed by 1,111 tracks, 504 on M4 and
386 on M6, where the link pins and their wires crowd, while M3 and M5 were
near 45% used. With M4 and M6 at 0.10, M2 at 0.20 and M3 and M5 at 0.25,
2 tracks remained over on 2 edges, which the router cleared. Hold repair
after the tree cost setup on the global routes (-80 and -92 ps against
-50), so hold is repaired after global routing only. It then takes about
8,700 hold buffers, 9.7% of the cell area against the target of under 7%.
Most pad the data bits behind the link and lane inputs, whose minimum input
delay is 0 at the mean clock arrival.

The functional skew is 26.8 ps at SS and 14.7 ps at FF on extracted wires
(``scripts/report_skew.py``), and the sign-off command's ``clock_skew_ns``
gives 24.4 ps, against the target of 60 ps.

2 First sign-off
================

The first full run of ``signoff run signoff/vsu_tile.toml`` ended in
SIGNOFF FAIL. Lock, placement, size, grid, design, LVS, rtl, equiv,
crossings, routing, bench, parasitics, corners, coverage, DRC and mutants
passed. The failures were these.

::

   FAIL  structure    fail unread_input: ctl_desc[102], ctl_desc[103]
   ERROR power        the workload fails on the final netlist: scan_out not tied low
   ERROR ir           (the same)
   FAIL  electrical   fail port_buffers: 496 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/func/FF: -8.5e-05 ns, u_router.g_link[4].west_data[32] to
                      u_butterfly.out_data[478]/SI; 1 of 20845 endpoints
   FAIL  gatesim      final netlist: BENCH FAIL, scan_out not tied low

The unread inputs are the element size in the descriptor, which never moves
a segment edge at 64 lanes; they are now listed with that reason. The bench
asserted the RTL's scan tie-off, which the stitched chains break; the check
was removed from the bench. The port buffers are left out by placement where
the constraints give a port's delay and driver, and need to be kept. The
hold end needs one delay buffer, which is the ECO stage's work. Sign-off's
own setup slack at SS was +14.9 ps. Power and IR were not judged, since the
workload stopped first.

3 Port buffers, run tile-x1
===========================

Run tile-x1 kept a buffer on every port (the layout tool's option, set in
the constraints hook) to answer the electrical failure. The added input
buffers sit on the link and lane paths that are already the tile's
tightest: the clock tree stage gave -55.8 ps at SS, and global routing with
repair -76.8 ps, below the flow's bound of -68 ps (10% of the period), so
detailed routing was not started and the change was not kept. The port
buffers need room in the link budgets first, which is the same change that
the top's closure asks for (``top-closure.rst``, section 4).

4 Second sign-off, run tile-r2
==============================

The full run was repeated on the same routed tile after the bench's scan
check was removed (commit 5d5a2e1's layout, bench of 98f3b5e). At the time
of this record the timing audit of the constraints had not finished.

========================================================  ======================================
Checks                                                    Result
========================================================  ======================================
lock, placement, size, design, structure, equiv, lvs,     pass
grid, crossings, corners, bench, rtl, routing, power,
coverage, ir, drc, gatesim, mutants
electrical                                                fail, 496 inputs with no port buffer
slack                                                     fail, one hold end at FF, -0.085 ps
sdc, constrained, exceptions, clocks, antenna, goals,     not finished
record and the rest
========================================================  ======================================

Gate simulation now passes every run on the synthesized and final
netlists from three random starts and from all ones. The static drop on
VDD at the workload's power (typical corner, 0.7 V, the grid fed at the
190 crossings of the top's M7 straps) is 3.9 mV, 0.56%, against the tile's
share of 0.6%. That is at the workload's own power, not at 1.25 times the
heavier peak that the specification asks for; the project's IR script for
that is not written yet.

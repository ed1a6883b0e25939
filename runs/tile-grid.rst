.. ==========================================================================
.. tile-grid.rst : the tile's M5 straps, and the top rebuilt on its views
.. ==========================================================================

==============================
Tile grid, runs tile-b8, top-h11
==============================

1 Cause
=======

The full sign-off run of tile-b7 failed only its ir check: a VDD drop of
0.606% against 0.6% (4.24 mV), worst at the lane input buffer input5534
(15.0 um, 1.35 um), in the bottom rows where the lane ports' buffers stand
close together. The nearest feed point of the sign-off configuration lies
about 2 um from that cell, so the drop is not in the M6 straps but in the
way down: each rail reaches M5 through one via stack at each crossing with
an M5 strap, and the rails run up to 2.7 um to the nearest stack.

2 Change
========

Run tile-b8 (commit 506ee77) sets the tile's M5 straps 3.6 um apart in place
of 5.4 um (``flow/tile/settings.tcl``), which gives each rail 1.5 times the
via stacks and at most 1.8 um of rail to the nearest one. The M6 straps,
which are the tile's supply pins, and the feed points are unchanged. The
straps take 8.7% of the M5 tracks in place of 5.8%.

3 Figures
=========

The flow's own figures, at SS with 5% derates, on extracted wires:

=====================  ==================  ==================
Figure                 tile-b7             tile-b8
=====================  ==================  ==================
Setup WNS / TNS        -33.5 ps / -17.9 ns -35.2 ps / -15.2 ns
Hold WNS / TNS         +0.2 ps             -2.5 ps / -18.5 ps
Router violations      0                   0
Cell area              7,564 um2           7,581 um2
Hold-buffer area       6.65%               6.63%
SLVT share             20.1%               18.5%
Skew (own script)      \-                  31.9 ps
=====================  ==================  ==================

The hold miss of -2.5 ps after the hold ECO is new and is listed in
``signoff/pending`` (vsu_tile_final_hold); the ECO's margin was not
changed. The tile was built twice from the committed files at eight
threads and gave the same DEF, views and LEF byte for byte.

The full sign-off run of tile-b8 (``signoff run --record``, six cores, on
commit 506ee77) gave these lines before this record was written; its
timing audit had not ended, so the run has no verdict and no row in
``runs/signoff.csv`` here::

   PASS  lock, placement, size, design, structure, lvs, grid, rtl, equiv,
         crossings, bench, parasitics, electrical, slack (45 of 45),
         corners, coverage, power, routing, drc, gatesim, mutants
   FAIL  ir           2 of 3 items passed, 1075 s
         fail pending/*: nothing fails under the pending row vsu_tile:ir: remove the row
   ir/VDD.log  Worstcase IR drop: 2.81e-03 V
   ir/VSS.log  Worstcase IR drop: 2.99e-03 V

The drop is now 2.81 mV on VDD and 2.99 mV on VSS, 0.40% and 0.43% of
0.7 V against 0.6% (was 4.24 mV, 0.606%), and the ir check failed only on
its pending row, which this commit removes. A full run without that row
is still needed for the tile's SIGNOFF PASS.

4 Top on the new views
======================

Run top-h11 is the top of run top-h10, with the same scripts, rebuilt on
tile-b8's views. Its flow figures moved: placement -112.7 ps (was -95.2),
global route -110.8 ps with 19 tracks of overflow (was -103.8 and 5 in
top-h6), routed -334.7 ps at SS (was -287.3), hold -2.5 ps at SS and
-11.4 ps at FF (was -5.9 and -15.6), hold buffers 15.8% of the cell area
(was 16.5%), SLVT 21.5%, router violations 0. The change of the tile's
views is small (its clock tree path and link timing move by a few ps), so
the spread between top-h10 and top-h11 shows how far these figures move
between layouts of the same scripts; the causes of runs/top-revb.rst,
section 3, stand. The sign-off command was not run on top-h11.

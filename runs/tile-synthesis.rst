.. ==========================================================================
.. tile-synthesis.rst : first full-size synthesis and the lane count
.. ==========================================================================

=============================
Tile synthesis and lane count
=============================

The tile was synthesized at full size at the SS corner with the LVT, RVT
and SLVT libraries, registers kept under their source names, at 680 ps.
Runs tile-s1 and tile-s2 give the counts below, with the top of run top-p1
(eight tile instances among its cells).

============================  ============  ============  ==========
Run                           Cells         Registers     Area (um2)
============================  ============  ============  ==========
tile-s1 (RTL draft)           40,117        10,095        5,880
tile-s2 (fdf1068)             36,261        10,359        5,519
tile, 4 lanes (fdf1068)       20,156        5,772         \-
top-p1 own logic              10,162        3,746         \-
============================  ============  ============  ==========

At 8 lanes a tile the unit holds 8 x 36,261 + 10,162 = 300,250 cells,
11% over the planned 270,000. At 4 lanes it would hold about 169,000, 37%
under. ``LANES_PER_TILE`` therefore stays at 8, the value nearest the plan.
The design is off the estimate in both levels: the tile is 21% over its
30,000 cells, mostly in the per-lane output delay lines (5 stages of 72
bits a lane) that give every word the same latency, and the top is far
under its 28,000, since it holds no lane logic. The corrected planned size
is 36,000 cells a tile and 10,000 in the top, about 300,000 in all. Nothing
was added or removed to reach a count.

The first draft's register count (10,095) needed 11 scan chains of at most
1,000, so the tile has 11 chains (``SCAN_CHAINS`` = 11) of 941 or 942
flops. The later thermometer hop field (b2429fa) brought the tile to
10,407 registers and 36,218 cells.

.. ==========================================================================
.. repairs.rst : RTL repairs and the new layout of both levels
.. ==========================================================================

=============================================
RTL repairs and new layout (tile-b9, top-h22)
=============================================

1 RTL repairs
=============

Four faults were found by cases written from the specification and were
mended in the RTL. Each has a testbench run that fails on the RTL before
its repair (commit fc12767 against the RTL of 8e8dfa4) and passes after it.
The figures below come from those runs at 64 lanes, with every lane
presenting each beat as soon as ``lane_in_ready`` allows.

=========================================  ==========  ==========  ==========================
Case                                       Before      After       Run
=========================================  ==========  ==========  ==========================
8- and 4-register slides back to back,     53, 37, 16  32, 32, 16  ``test=groups``
cycles between first words
Stream of 8-register slides, cycles a      6.7         4.0         ``test=groups``
register
8-register slides down by 32, cycles       178         160         ``test=groups``
between starts
Slide up by 3 then down by 3, cycles       5           4           ``test=boundary``
between first words
Slide down by 3 then up by 32, 491 or      18, 24, 33  10, 10, 10  ``test=boundary``
154, worst word latency
Random boundary streams, worst latency     up to 38    14          ``test=boundary``
4 lanes a tile, slide up by 1              hangs       passes      ``make bench-lanes4``
Core reset with inputs held, transfers at  taken       none        ``test=reset_ports`` and
the edge that resets the logic                                     the RTL's assertions
=========================================  ==========  ==========  ==========================

Register groups waited for the credits of the operations before them,
because the sequencer sent an operation's descriptor to the tiles only once
its last pass had a place in the 8-place hazard tracker. It now sends it
with the first pass, and the later passes enter as credits free places.

At an operation boundary the tile's lane input ready followed the ending
operation, so a paced operation or a slide up whose first slots take no
source held words that the ending operation had admitted for several of its
beat spacings, and a slide down after it lacked its second word. The ready
is now worked out from the coming cycle's state by the needs of the
operation that owns each word. Ready is worked out for each outcome of the
slot and lane handshakes, which only select at the end, because the lane
valids arrive late.

The top instanced the tiles at their default of 8 lanes while handing each
a 4-lane slice of the buses. A parameter override at the instances is
refused by sign-off for a hardened block, so the tiles take their lane count
from the package, set by the define ``VSU_LANES_PER_TILE``, and the top
stops elaboration if its ``LANES_PER_TILE`` differs.

The ready registers behind the issue and lane ports were cleared by the
same synchronous reset as the logic behind them, so they fell an edge
late. They are now cleared one stage ahead. The first form took each
tile's reset from the spine's group stage, up to 420 um from the tile,
and its placement missed 680 ps by 197 ps on ``u_tile_7/rst_n``
(commit 7781b7b). From commit a065d9b the tile stage beside each tile
drives the tile's reset again, the tile adds a reset register of its own,
and the core reset pipeline gains a stage. The ports take nothing from the
seventh edge after ``rst_n`` is sampled low.

The mutant and coverage runs on the repaired RTL are in
``runs/bench-mutants.rst``.

2 Timing views and bumps
========================

The tile's timing views were written with the derates taken off. OpenSTA
applies ``-cell_delay`` derates to delay arcs only, so the views' setup and
hold checks, which hold the tile's input paths and clock tree, were read at
the top with no OCV. The views now keep the tile's derates, and the top
sets its tile instances' cell derates to 1.0 so as not to derate them twice.

The top's bumps stood in one 50 um array a rail, with the rails' columns
25 um apart. One bump now stands on each site of a single 50 um array, the
rails alternating along rows and columns, so each rail has half the bumps
it had (43 a rail). The columns lie midway between a VDD and a VSS strap of
M9, so that every pad spans three straps of its rail.

3 Layout runs
=============

Both levels were built from the committed files with 8 threads. Run
tile-b9 is the tile of commit a065d9b (commit ea79f19 adds to the tile only
an assertion, which synthesis drops), and run top-h22 the top of the same
commit. Run top-h22a is the flow of commit 6c7cefa (derated views, the
first bump array) on the RTL before the repairs, tile included, and shows
what the views' derates alone cost. The bump columns of commit 4b44e8d
change only the feed list: the grid stage's database is the same byte for
byte.

The flow's figures, in ps at SS with the hold at its worst corner:

==============================  ==========  ==========  ==========  ==========
Figure                          tile-b8     tile-b9     top-h21     top-h22
==============================  ==========  ==========  ==========  ==========
Placement, setup                \-          0.0         -110.5      -110.3
Global route, setup             \-          -54.2       -104.5      -109.9
Global-route overflow (tracks)  \-          \-          49          21
Final, setup                    -35.2       -42.9       -235.2      -284.4
Final, TNS (ns)                 -15.2       -14.2       -816        -816
Final, hold                     -2.5        +0.5        -16.8       -8.9
Router violations               0           0           0           0
Cell area (um2)                 7,581       7,737       \-          \-
Hold buffer area                6.63%       6.80%       7.35%       7.85%
SLVT share                      18.5%       17.6%       25.4%       25.4%
Scan chain lengths              951 to 954  953 to 954  951 to 954  953 to 955
==============================  ==========  ==========  ==========  ==========

Top-h22a gave -136.1 ps at placement, -111.8 ps at global route and
-259.9 ps and -10.5 ps of hold at the final stage, with hold buffers at
6.95%. The derated views thus cost the flow's final setup about 25 ps
against top-h21, and the repaired RTL 25 ps more, on the ring closure,
which the flow's timing reads with its crosstalk counted twice. The hold
ECO of top-h22 took out 5,888 hold buffers and put in 2,263, and left 61
ends whose setup at SS could not pay for a buffer: the issue fields into
the sequencer's stage A, whose hold misses at FF in the test modes.

Scan shift through the unit's final netlists passed on top-h22, all 92
chains, 953 to 955 flops each (``scripts/scan_shift.py --level unit``).

4 Sign-off
==========

Sign-off's runs on both levels are recorded in ``runs/signoff.rst``,
section 15. On the tile every check but record passes (+23.6 ps of setup
at SS, +2.1 ps of hold at FF, 0.38% of drop). On the top the grid, IR
(1.56% and 1.61% against 1.8%) and electrical checks pass, and slack passes
48 of 54 items: setup at SS misses by 156.1 ps on the lane inputs, where the
tile's view now asks up to 228 ps of setup, the lane inputs of pair 1 miss
in shift mode, and the issue fields miss hold at FF by 25.6 ps in shift and
capture. Flat timing ran in the capture mode at FF alone (-45.3 ps of hold
on the issue fields, -0.3 ps into tile 4). Sign-off's drc, lvs and routing
checks, flat timing of the other modes and the IR script at 1.25 times the
peak were not run on top-h22.

.. ==========================================================================
.. signoff.rst : sign-off runs and the project's own checks
.. ==========================================================================

=====================================
Sign-off runs and own checks
=====================================

1 Tile
======

The tile of run tile-r3 (commit 8483f65, built again from commit 84ac536
with the same result) had a full ``signoff run signoff/vsu_tile.toml`` with
signoff 1.6d, in 104 minutes on 4 cores. Every check passed but ``record``,
which needs the figures of a run made with ``--record`` in
``runs/signoff.csv``. That run was not made in this pass.

::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  sdc          29 of 29 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for vsu_tile
   SIGNOFF FAIL vsu_tile (not signed off): 26 passed; failed: record

The main figures of that run are given below.

===========================  ==============================
Figure                       Value
===========================  ==============================
Setup slack, func, SS        +4.3 ps
Hold slack, func, SS / FF    +6.7 ps / +0.46 ps
Clock latency, skew, SS      212 ps, 20.2 ps
Cells, cell area             48,215, 7,411 um2
Power, workload, TT          38.9 mW
Static IR, workload          0.58% (4.1 mV)
Coverage, lines / branches   100% / 100%
Mutants caught               100%
DRC, router violations       0, 0
===========================  ==============================

The deck ran on 36 of the die's 121 windows, and 21,796 markers lay in 12
rules that stock blocks break too, which the command does not judge. ASAP7
has no LVS deck, so the GDS's metal and vias were traced to the cells' pins.

2 Top
=====

The first full run on the top of run top-f1 was stopped by the machine's
memory limit after 14 minutes, while other runs were going on. Before that
it had passed lock, size, design, equiv, rtl, bench, coverage and gatesim,
and failed structure on 31 unlisted unread AHB-Lite inputs, which
``signoff/scilla_vsu.toml`` now lists with their reasons. Its second run is
recorded in section 4.

3 Own checks
============

The project's own checks ran on the final netlists of tile-r3 and top-f1.

================================  ==========================================
Check                             Result
================================  ==========================================
Flat timing, func, SS             setup -373.8 ps (10,290 ends), hold +7.0 ps
Flat timing, func, FF             setup -13.7 ps, hold -29.1 ps (1,387 ends)
Skew within each tile, SS         20.3 ps, limit 60 ps
Skew across the unit, SS / FF     121.5 ps / 98.7 ps, limit 120 ps
Scan shift, unit                  92 of 92 chains, 946 to 951 flops
Scan shift, damaged netlists      both caught on exactly the damaged chains
Static IR, 1.25 x each peak       tile met in peak and shift, 0.79% in the
                                  workload against its share of 0.75%; top
                                  not judged, see below
================================  ==========================================

Flat timing reads each tile's final netlist and parasitics at its instance
path. At SS the flat setup is 80 ps better than the top's own timing on the
tiles' views (-454 ps), and the flat hold at SS is met where the views give
-82 ps, because the views price the tile's clock path with the top's
derates. At FF the flat run finds 1,387 hold ends down to -29.1 ps, on the
paths from the top into the tiles. The shift and capture modes were not run
flat in this pass. The unit's skew is set by the top's tree, which clocks
tile 6 90 ps before tile 0 (latest at the closure registers, earliest in
tile 6).

The IR script (``make ir-modes``) gives the table below at TT and 0.7 V, at
1.25 times each mode's power: the functional mode on the workload, the
heavier of the workload and the four-hop segment shift (finding R6), and
the shift mode on random shift data.

::

   mode      rail  level  power_mW  drop_mV  drop_pct  limit_pct  status
   workload  VDD   tile   54.44     5.28     0.754     0.75       exceeded
   workload  VSS   tile   54.44     5.54     0.791     0.75       exceeded
   peak      VDD   tile   24.34     2.91     0.416     0.75       met
   shift     VSS   tile   14.52     1.26     0.180     0.75       met
   workload  VDD   top    41.62     45.62    6.518     2.25       exceeded
   shift     VDD   top    31.00     24.00    3.429     2.25       exceeded

The top's part solves the top's grid with each tile's current drawn at one
node in the tile's middle, and its worst drops lie at those nodes (36 mV at
tile 3's at 1 x the workload). The top's own cells, in the spine and the leg,
see at most 8 mV (1.1%). The top's figure is therefore not one of its grid,
and the script must take each tile's current at its M6 pins before it can be
judged. The tile's workload drop is 0.04 points over its share of the
plan's split.

4 Top, second run
=================

The second full run on the top of run top-f1 (commit a146a08) ran on 4
cores, and was stopped by the machine's memory limit after 116 minutes,
while its DRC deck ran on the top's 420 MB GDS beside a CI run and the
tile's run with ``--record``. It passed lock, size, design, structure, equiv,
rtl, bench, coverage, gatesim, mutants, grid, placement, macros, lvs and
power, and failed crossings on the unlisted clock-domain crossings of the
register handshake, the reset synchronizer and the scan data, which
``signoff/scilla_vsu.toml`` now lists (``--only crossings``: 9 of 9 items
pass). The worst slack of its timing reports, on the tiles' views, is given
below in ps.

=========  ======  ======  ======
Mode       Corner  Setup   Hold
=========  ======  ======  ======
func       SS      -351.5  -50.8
func       TT      -135.3  -40.5
func       FF      -23.5   -36.1
shift      TT      +681.6  -453.6
shift      FF      +766.6  -366.0
capture    SS      +166.1  -1,105.3
=========  ======  ======  ======

Sign-off's slack check then failed 14 of its 54 items: setup at SS on the
issue inputs (-351.5 ps, behind the hold buffers of finding S9) and on the
ring closure, the lane outputs' budget (-94.6 ps), hold in every mode as in
the table, and the tile view's minimum period, which fails 680 ps by 18 ps.
The view itself states 698.4 ps, because it was written with the tile's
derates on (``runs/tile-links.rst``, section 3). Its electrical check failed only on port
buffers: 4,162 of the top's ports meet logic with no buffer, the lane
inputs, whose tile path takes the whole lane budget, and the clock ports,
which meet the clock muxes. The parasitics and corners checks passed.

In shift mode the lane inputs miss hold into the tiles, and in capture mode
``scan_en`` misses hold into the fabric's registers: their port budgets
count from the registers of a pair clock, whose trees are far from the
ports' registers. The DRC deck had run more than 300 windows when the run
was stopped, and the drc, routing, ir, clocks, sdc, constrained, exceptions
and levels checks did not report. The tile's run with ``--record`` was
stopped too, so ``runs/signoff.csv`` has no row yet. A full top run needs
the machine to itself, and its DRC takes most of it.

5 Top, third run
================

The third full run on the top of run top-f1 (run top-s3, commit dd6cf87,
signoff 1.6d, 8 cores) had the machine to itself for its DRC deck. It was
stopped after 3 hours 10 minutes, in the constraint audit of the capture
mode at SS, which had run for an hour, so that the machine could take the
next revision's runs. By then it had given the lines below.

::

   PASS  size, design, structure, bench, coverage, equiv, rtl, gatesim
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 429 of the die's 2142 windows; --seed draws others
           note: 256437 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  crossings    9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   OPEN  electrical   18 of 19 items passed (port_buffers, as in section 4)
   OPEN  slack        40 of 54 items passed (as in section 4)

The routing, ir, clocks, sdc, constrained, exceptions and levels checks did
not report. The ir check had solved VDD when the run was stopped, at 18.6%
of drop. The configuration named no feed points, so the command fed the
top's grid only at the net's pins, which the flow leaves at the die's
south edge under each M9 strap, and not at the bumps of the 50 um array. The
sign-off configuration now includes the bump feeds that the grid stage
writes (``signoff/scilla_vsu_bumps.toml``, checked against a fresh copy by
``make ci``).

6 Revision B
============

The tile of run tile-b7 and the top of run top-h10 are revision B's
layouts. The project's own checks ran on their final netlists.

================================  ==========================================
Check                             Result
================================  ==========================================
Flat timing, func, SS             setup -204.8 ps (12,965 ends), hold +14.2 ps
Flat timing, func, FF             setup +46.4 ps, hold +0.46 ps
Skew within each tile             14.4 ps at SS, limit 60 ps
Skew across the unit              50.9 ps, limit 120 ps
Scan chains                       92 chains, 951 to 954 flops, 0.3% apart
Scan shift, unit                  92 of 92 chains pass
================================  ==========================================

Flat timing took 12 minutes and 7 GB a corner. The shift and capture modes
were not run flat. The unit's skew fell from 121.5 to 50.9 ps because every
tree now branches from the same trunk and the pairs' muxes stand beside
their tiles. The flat setup misses lie on the ring closure and on the paths
from the top into the tiles, whose top side now runs 816 to 857 ps behind
the clock pin at SS.

7 Revision B, sign-off runs
===========================

The top of run top-h10 had ``signoff run signoff/scilla_vsu.toml --only
slack,electrical`` (64 minutes on 4 cores). Its electrical check passes
every item, and the port-buffer item that failed in runs top-f1 and top-s3
is met, so its pending row is removed. The worst slack of each mode and
corner, in ps, follows.

=========  ======  =========  ========  =======================================
Mode       Corner  Setup      Hold      Worst setup path
=========  ======  =========  ========  =======================================
func       SS      -194.0     +13.6     ``issue_valid`` into the sequencer
func       TT      -35.8      +4.8      the same
func       FF      +46.6      +0.2
shift      SS      -1,185.1   -198.6    lane inputs of pair 1
shift      TT      -1,006.2   -151.9    the same
shift      FF      -915.8     -161.4    the same
capture    SS      -657.5     -198.6    ``scan_en`` into the spine's scan enables
=========  ======  =========  ========  =======================================

At SS in the functional mode the misses are the issue inputs (-194 ps, 66
ends), the lane inputs into the tiles (-138 to -160 ps, about 520 ends a
tile), the closure's receive and send halves (-60.4 and -55.5 ps, 448 ends),
the sequencer's own stage (-44.8 ps) and the lane outputs' budget (-44.5 ps,
171 ends). The tile view's minimum period no longer fails, since the views
carry no derates of their own. The shift mode's lane inputs count from
``shift_clk0``'s registers, as no top register runs on ``shift_clk1`` to
``shift_clk3``, and pair 1 captures them 1.25 ns later, before their
budget of 35% of the period has run out. Budgeted on the pair clocks they
missed hold by 454 ps instead (run top-s3), and a false path on them made
the constraint audit run past 20 minutes in a trial; the constraint is
open.

The tile of run tile-b7 had a full run with ``--record`` (4 cores, 85
minutes), which gave the lines below. Its figures are in
``runs/signoff.csv``, which that run wrote.

::

   PASS  lock, placement, size, structure, design, lvs, equiv, crossings
   PASS  parasitics, electrical, corners, grid, coverage, rtl, routing
   PASS  slack        45 of 45 items passed, 808 s
   PASS  bench        15 of 15 items passed, 1473 s
   PASS  power        3 of 3 items passed, 1629 s
   FAIL  ir           1 of 2 items passed, 2183 s
           fail drop/VDD: 0.60629 % (at most 0.6), 4.24 mV at input5534 (15.039, 1.35)
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  gatesim      24 of 24 items passed, 2548 s
   PASS  mutants      2 of 2 items passed, 2648 s
   PASS  exceptions   3 of 3 items passed, 5047 s
   PASS  clocks       15 of 15 items passed, 5049 s
   PASS  constrained  26 of 26 items passed, 5049 s
   PASS  sdc          29 of 29 items passed, 5055 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row vsu_tile:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsu_tile (not signed off): 25 passed; failed: ir, record

The tile of run tile-r3 dropped 0.58%. The worst node is a lane input
buffer in the bottom row, and the tile's link registers and inverters now
fill strips along its east and west edges. The record check failed only
because ``signoff/pending`` still listed it while the run wrote its figures;
that row is now removed, and the tile's one remaining miss is its IR drop.

8 Tile signed off
=================

The tile of run tile-b8 (commit b1b44c8, the grid of commit 506ee77),
rebuilt from the committed files, had a full ``signoff run
signoff/vsu_tile.toml --record -j 6`` with signoff 1.6d, in 85 minutes.
It wrote the figures in ``runs/signoff.csv`` and gave the verdict below.

::

   PASS  lock, placement, size, design, structure, grid, lvs, crossings,
         parasitics, electrical (19 of 19), corners, equiv, coverage,
         routing, bench (15 of 15), power, rtl, drc, gatesim, mutants
   PASS  slack        45 of 45 items passed, 748 s
           setup/func/SS: 0.014698 ns (at least 0), west_rx_hops[9] to
             g_lane_out[2].u_lane_out.slot_word[338]$_DFF_P_/D
           hold/func/SS: 0.012563 ns (at least 0)
   PASS  ir           2 of 2 items passed, 1978 s
           drop/VDD: 0.402 % (at most 0.6), 2.81 mV
           drop/VSS: 0.42771 % (at most 0.6), 2.99 mV
   PASS  exceptions   3 of 3 items passed, 5062 s
   PASS  clocks       15 of 15 items passed, 5065 s
   PASS  constrained  26 of 26 items passed, 5066 s
   PASS  sdc          29 of 29 items passed, 5074 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.014698 hold_slack_ns=0.00261 power_mw=39.77
            cell_area_um2=7536.9 die_area_um2=10682 timed_endpoints=79016
   SIGNOFF PASS vsu_tile: 26 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults, record

The tile is signed off at this commit. Its worst setup slack at SS is
+14.7 ps and its worst hold slack +2.6 ps (FF). The flow's own estimate for
the same layout stays at -35.2 ps setup and -2.5 ps hold, the two
``vsu_tile_final_*`` rows of ``signoff/pending``. These rows describe the
layout tools' timing, which counts the crosstalk of neighbouring wires
twice, and not sign-off.

9 Top of run top-h14
====================

9.1 Own checks
--------------

Flat timing (``make skew-unit``, the functional mode at SS and FF, each
tile's final netlist and parasitics read at its instance path) and the skew
script ran on the final netlists of tile-b8 and top-h14, with the
``sta`` timer, which counts crosstalk once. Each session took 9.4 minutes
and 6.8 GB.

================================  ==========================================
Check                             Result
================================  ==========================================
Flat timing, func, SS             setup -197.9 ps (2,665 ends, TNS
                                  -35.9 ns), hold +12.8 ps
Flat timing, func, FF             setup +55.5 ps, hold +0.18 ps
Skew within each tile             13.6 ps at SS, 12.7 ps at FF, limit 60 ps
Skew across the unit              85.7 ps at SS, 59.9 ps at FF, limit 120 ps
================================  ==========================================

The worst flat end is ``issue_valid`` into the sequencer, as in the
layout tools' timing. The paths from the top into the tiles miss by up to
68.3 ps (into tile 7, the ring closure's receive half) and 43.8 ps (into
tile 0). In top-h10 the flat setup missed by 204.8 ps on 12,965 ends. The
unit's skew rose from 50.9 to 85.7 ps at SS, between the earliest spine
register and the latest closure register; it stays under 120 ps. The shift
and capture modes were not run flat.

9.2 Sign-off timing and electrical
----------------------------------

``signoff run signoff/scilla_vsu.toml --only slack,electrical -j 6`` ran in
76 minutes. Electrical passes 19 of 19 items; slack passes 40 of 54. Its
worst slack by mode and corner, in ps, is below.

=========  ======  =========  ========  =============================================
Mode       Corner  Setup      Hold      Worst path or miss
=========  ======  =========  ========  =============================================
func       SS      -207.7     +20.1     ``issue_valid`` into the sequencer; 1,660 of
                                        22,772 ends, TNS -36.6 ns; lane outputs
                                        -16.6 ps on 12 ends
func       TT      -47.6      +9.6      the same input, 32 ends
func       FF      +45.2      +3.6
shift      SS      -1,055.8   -157.9    lane inputs of pair 1 (1,040 ends);
                                        ``scan_out[91]`` -1,343.9 ps; hold on the
                                        core-to-fabric read data in test
shift      TT      -916.2     -123.1    the same
shift      FF      -846.8     -98.5     the same
capture    SS      +150.3     -157.9    ``scan_out[91]`` -1,343.9 ps; hold as in shift
capture    TT      +1,045.5   -123.1
capture    FF      +1,549.2   -98.5
=========  ======  =========  ========  =============================================

Against top-h10's run (section 7): the functional mode meets hold at every
corner, the lane outputs' miss falls from 44.5 to 16.6 ps, and the worst
setup at SS moves from -194.0 to -207.7 ps on the same issue input, which
still passes five hold buffers. The capture mode now meets setup, where
``scan_en`` missed the spine's scan enables by 657.5 ps. The shift mode's
lane inputs of pair 1 still count from ``shift_clk0``'s registers (section
7), and the output budget of ``scan_out[91]``, a chain of the top, misses
at SS only (+45.7 ps at TT).

9.3 Sign-off IR
---------------

``signoff run signoff/scilla_vsu.toml --only ir -j 2`` on top-h14 ran in
86 minutes and failed both items:

::

   FAIL  ir           0 of 2 items passed, 5186 s
           fail drop/VDD: 5.0711 % (at most 1.8), 35.5 mV at u_tile_3 (483.651, 59.217)
           fail drop/VSS: 6.127 % (at most 1.8), 42.9 mV at hold119068 (383.211, 0)
           note: static, with ideal supplies: VDD at the 255 points of power.sources;
                 VSS at the 243 points of power.sources

The voltage files were binned by 100 x 25 um. Two kinds of node exceed
the limit of 12.6 mV:

* The rows under the tiles (y under 8.64 um): 22 to 43 mV on VSS and 16 to
  22 mV on VDD, at the lane port buffers and their hold buffers. These
  rows have two M6 strap pairs tied to M7 every 10.8 um; run top-h15, which
  was to give them M6 straps, found them there already and changed nothing
  (``runs/top-revb.rst``, section 7). The cause is open.
* One node per tile, at the tile's middle (for example u_tile_3 at
  483.65, 59.22 um): 23 to 35 mV. The command draws each tile's whole
  current, its 39.8 mW from the tile's own run, at this one node; the tile
  draws it over its M6 straps. This part of the figure is the command's
  model of a hardened block, not a drop of the grid.

Elsewhere the drop is at most 12.8 mV on VSS (the closure channel east of
tile 7) and 14.0 mV on VDD (the spine's southern band), both at or just
over the limit.

9.4 Scan
--------

On the final netlists of tile-b8 and top-h15, whose placement and chains
are top-h14's, ``scripts/check_scan.py`` gives 92 chains of 951 to 954
flops (0.3% apart, at most 1,000), and ``make scan-shift-unit`` shifts
through all 92 chains with no mismatch in 1,912 cycles.

10 Fourth full run on top-h14
=============================

``signoff run signoff/scilla_vsu.toml --record -j 6`` on the committed
layout of top-h14 (commit d0a4d5a, the tile of tile-b8) ran for 2 hours 6
minutes and was then stopped by the machine's memory limit: the command's
own process had grown to 15 GB while a timing run of top-h18, the IR
script and flat timing ran beside it. Before that it gave the lines below;
the routing, drc, lvs, macros, parasitics, corners, ir, slack, clocks,
electrical, sdc, constrained, exceptions, levels and record checks did not
report, and ``runs/signoff.csv`` has no row for the top.

::

   PASS  lock, size, structure, design, rtl, bench, equiv, coverage, gatesim
   PASS  mutants      2 of 2 items passed, 1248 s
   PASS  placement    4 of 4 items passed, 2005 s
   PASS  crossings    9 of 9 items passed, 2655 s
   PASS  grid         7 of 7 items passed, 3459 s
   PASS  power        4 of 4 items passed, 7362 s
   N/A   antenna      the kit has no antenna rules

A full run of the top has now been stopped four times, three of them by the
memory limit beside other runs. It needs the machine to itself for four
hours or more.

11 Top of run top-h18
=====================

11.1 Own checks
---------------

On the final netlists of tile-b8 and top-h18 (commit fd97732):

================================  ==========================================
Check                             Result
================================  ==========================================
Flat timing, func, SS             setup -37.3 ps (748 ends, TNS -4.5 ns),
                                  hold -6.8 ps (4 ends)
Flat timing, func, FF             setup +137.1 ps, hold -31.3 ps (63 ends,
                                  TNS -1.4 ns)
Skew within each tile             13.6 ps at SS, limit 60 ps
Skew across the unit              104.7 ps, limit 120 ps
Equivalence, top                  pass (``make equiv-top``)
Scan chains                       92 chains of 951 to 954 flops, 0.3%
Scan shift, unit                  92 of 92 chains, no mismatch
Hold buffer area, top             13.86% (1,713 of 12,353 um2), under 7%
                                  asked
SLVT share, top                   26.5%, at most 35%
================================  ==========================================

The flat hold misses are all the issue fields into the sequencer's stage A
(``runs/top-revb.rst``, section 8.3). The flat setup's worst end is a
descriptor stage of the spine's group 2; the closure's receiving halves
miss by 25.5 ps into tile 0 and 29.5 ps into tile 7. The shift and capture
modes were not run flat.

11.2 Sign-off timing and electrical
-----------------------------------

``signoff run signoff/scilla_vsu.toml --only slack,electrical,clocks -j 2``
on top-h18 took 72 minutes to its slack and electrical results; its clocks
check was still auditing the functional mode at SS when this pass ended
and did not report. Electrical passes 19 of 19 items; slack passes 40 of
54. Its worst slack by mode and corner, in ps:

=========  ======  =========  ========  =============================================
Mode       Corner  Setup      Hold      Worst path or miss
=========  ======  =========  ========  =============================================
func       SS      -87.8      +7.7      lane outputs of tiles 3 to 6 (1,649 of 4,779
                                        output ends); lane inputs -67.7 (938 ends)
func       TT      +70.8      -10.6     hold: the issue fields into stage A (42 ends)
func       FF      +137.4     -22.8     hold: the same (101 ends)
shift      SS      -1,057.3   -82.4     lane inputs of pair 1; hold ``scan_in[89]``
                                        into the leg's first flop of its chain
shift      TT      -912.1     -81.6     the same
shift      FF      -842.7     -86.1     the same
capture    SS      -784.2     -82.4     ``scan_en`` into the spine's far stages, over
                                        a chain of 77 repair buffers; hold as in shift
capture    TT      +423.2     -81.6
capture    FF      +1,102.2   -86.1
=========  ======  =========  ========  =============================================

Against top-h14 (section 9.2): setup at SS in the functional mode moves
from -207.7 ps on the issue inputs to -87.8 ps on the lane outputs, TT now
meets (+70.8 ps, was -47.6 ps), and neither ``scan_out[91]`` nor the
core-to-fabric read data misses any longer. Three misses are new: hold on
the issue fields at TT and FF, where stage A's fields now load through one
gate and the flow's hold repair stopped short (``runs/top-revb.rst``,
section 8.3); hold on ``scan_in[89]``, whose chain now starts on a flop of
the leg; and ``scan_en`` in capture, whose net the repairs buffered in a
chain of small buffers 3.6 ns long to the spine's east end, where top-h14
met with 150 ps to spare. The lane inputs of pair 1 in shift mode still
count from ``shift_clk0``'s registers.

11.3 IR script
--------------

``make ir-modes`` ran on tile-b8 and top-h18 at TT and 0.7 V. Each tile
draws the tile's power in the mode at the vias where the top's M7 straps
land on its M6 pins. The drops below are at the modes' own power; the
table's judgement is at 1.25 times it, against 1.25 times the plan's split
(0.75% for the tile, 2.25% for the top).

==============  ======  ================================  =================
Level, mode     Rail    Worst at 1 x                      At 1.25 x
==============  ======  ================================  =================
tile, workload  VSS     3.43 mV                           0.61%, met
tile, peak      VDD     1.89 mV                           0.34%, met
tile, shift     VDD     0.62 mV                           0.11%, met
top, workload   VDD     31.9 mV, channel of tiles 3, 4    5.70%, exceeded
top, workload   VDD     23.5 mV at tile 3's connections   4.20%, exceeded
top, workload   VSS     28.5 mV, same channel             5.09%, exceeded
top, workload   VSS     21.6 mV at tile 2's connections   3.86%, exceeded
==============  ======  ================================  =================

The top's peak and shift modes were still solving when this pass ended, so
the script's table was not written. With the tiles' current spread over
their connections, the top's grid still drops 19.7 to 23.5 mV at the tiles
and more in the channels, whose cells have only M5 straps; the grid over
the tiles and in the channels is short of the plan, not only the sign-off
command's model.

12 Top of run top-h19
=====================

On the final netlists of tile-b8 and top-h19 (commit bfed9ad), with the flat
and view sessions choosing the budgets' reference on the wires:

================================  ==========================================
Check                             Result
================================  ==========================================
Flat timing, func, SS             setup -95.6 ps (623 ends, TNS -5.8 ns),
                                  hold +12.8 ps
Flat timing, func, FF             setup +123.5 ps, hold -6.8 ps (86 ends)
View timing, func, SS             setup -120.0 ps (1,504 ends), hold
                                  +20.3 ps
View timing, func, FF             setup +107.3 ps, hold +2.7 ps
View timing, capture, SS and FF   setup +408.5 ps, hold -24.6 ps (62 ends)
View timing, shift, SS and FF     setup -1,081.9 ps (1,040 ends), hold
                                  -24.6 ps (60 ends)
Skew within each tile             13.6 ps at SS, limit 60 ps
Skew across the unit              99.9 ps, limit 120 ps
Equivalence, top                  pass (``make equiv-top``)
Scan chains                       92 chains of 951 to 954 flops, 0.3%
Scan shift, unit                  92 of 92 chains, no mismatch
Hold buffer area, top             8.08% (927 of 11,480 um2), under 7%
                                  asked
SLVT share, top                   24.0%, at most 35%
================================  ==========================================

The flat setup's worst ends are ``issue_valid`` into the sequencer's ready
and valid registers (-95.6 and -70.9 ps) and the issue fields into stage A
(-30 to -43 ps), behind the hold buffers that shift and capture need. The
lane inputs miss by 14.5 to 33.5 ps in flat timing and by 58.9 to 94.3 ps
in the view sessions, whose tile view asks 165 to 174 ps of setup on
``lane_in_valid``. The lane outputs meet in both. Flat hold at FF misses by
up to 6.8 ps on the third input entry of lane 3 in tiles 4 to 7, where the
views, as sign-off reads the tiles, leave 4.8 to 7.1 ps: the ECO keeps 4 ps
by the views, and the flat netlist reads those inputs 7 to 12 ps faster.

The figures of section 11.1 for top-h18 counted from a reference register
chosen on the bare tree, and are not comparable. On top-h18 with the
reference chosen on the wires, the view sessions give -79.1 ps at SS (2,596
ends) and -21.8 ps of hold at FF (60 ends). TT and the shift and capture
modes of flat timing were not run on top-h19, nor any sign-off check.

13 Full run on top-h18, and sign-off's timing of top-h19
========================================================

13.1 Full run on top-h18
------------------------

``signoff run signoff/scilla_vsu.toml --record -j 3`` on the layout of
top-h18 (commit fd97732, the tile of tile-b8) ran to its end in 22,605 s
(6 hours 17 minutes), the first full run of the top to do so. It wrote the
top's 16 figures into ``runs/signoff.csv`` and ended in SIGNOFF FAIL with 26
checks passed. Four checks failed:

* slack and ir, the two misses listed in ``signoff/pending``
  (``scilla_vsu:slack`` with section 11.2's figures, and ``scilla_vsu:ir``);
* levels, which needs the tile's own run to say PASS on the same GDS and
  RTL and found none beside the top's;
* record, which had no earlier figures of the top to compare with.

The ir check failed both items after 14,344 s:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.10 % (at most 1.8), 35.7 mV at u_tile_3
           fail drop/VSS: 4.76 % (at most 1.8), 33.3 mV at u_tile_1

Against top-h14 (section 9.3) the bottom row's VSS rail, which top-h18 takes
away, no longer decides the VSS figure: both rails now peak at a tile's
midline node, where the command draws the tile's current. The drc check
passed, after 17,100 s. Of the figures written, setup slack (-1,057.3 ps)
and hold slack (-86.1 ps) are shift mode's misses of section 11.2, and the
power at the workload is 357.2 mW.

13.2 Sign-off's timing of top-h19
---------------------------------

``signoff run signoff/scilla_vsu.toml --only slack,electrical`` on top-h19
(commit bfed9ad) passed electrical (19 of 19 items) and failed slack. Its
worst figures, in ps:

=========  ======  =========  ========  =============================================
Mode       Corner  Setup      Hold      Worst path or miss
=========  ======  =========  ========  =============================================
func       SS      -118.3     \-        ``issue_valid`` into the sequencer's ready
                                        register (1,136 of 22,772 ends, with the
                                        issue fields and the lane inputs, worst
                                        -86.1 on ``lane_in_valid[1]``); lane outputs
                                        -4.1 on 2 ends of tile 7
func       FF      \-         -0.005    1 end
shift      SS      -1,073     \-        lane inputs of pair 1
shift      FF      \-         -28.2     ``scan_in[29]`` into tile 2 (61 ends)
capture    FF      \-         -28.2     the same (80 ends); output hold -6.9 on
                                        2 ends
=========  ======  =========  ========  =============================================

Against top-h18 the lane outputs move from -87.8 ps to -4.1 ps, and hold at
FF in the functional mode from -22.8 ps to -0.005 ps. The issue path and
the lane inputs now decide setup. A dash marks a figure that this record
does not keep.

13.3 The issue and lane inputs, read off the paths
--------------------------------------------------

``issue_valid`` reaches the sequencer's ready register through four hold
buffers of about 40 ps each. They were added for shift and capture, where
the leg's test clock arrives 62 ps after the mean of ``shift_clk0``'s
registers, and cost the functional mode the same 160 ps; the input's
external delay of 340 ps counts from the budgets' reference, whose clock
arrives at 598 ps.

The lane inputs count from a reference register too. An OpenSTA session
on top-h19's final netlist and SPEF with the tiles' views gave these
clock arrivals at SS, in ps:

================================  =============
Registers                         Mean arrival
================================  =============
All 3,767 of the top              562.5
The spine (1,827; 521 to 620)     576.0
Closure, east                     549.4
Closure, west                     560.2
Sequencer, hazard, AHB-Lite       540.6
Tile clock pins                   337.5
================================  =============

With the tiles' insertion of 204 ps, the tiles' registers sit at about
541 ps, so the reference, one of the closure's registers near the mean,
is some 22 ps later than the registers that launch into and capture from
the tiles. Its clock path shares only the trunk, to about 150 ps, with the
tiles', so the 5% OCV derates take some 50 ps more on about 500 ps of
unshared tree. The tile's view then asks 158 to 177 ps of setup on
``lane_in_valid`` (107 to 134 ps on ``lane_in_data``): inside the tile the
path runs through the input buffer, a NAND and OR, a rebuffer of fanout 32
(47 ps), an AO32 (70 ps) and two hold buffers (60 ps) to the input entry,
with +84 ps of slack against the tile's budget of 35% of the period from
outside. The hold buffers come from the tile's minimum input delay of 0.

The fix that these paths call for is a larger outside share for the tile's
lane inputs (about 55%, which holds the top's buffer, wire and OCV of some
137 ps) with a shorter path inside the tile, whose hold buffers a realistic
minimum input delay would take away. That is a new layout of the tile and
of the top, which this pass did not make.

14 Tile again, and the top of run top-h21
=========================================

14.1 Tile
---------

The tile, rebuilt from the committed files on a new machine at eight
threads, gave tile-b8's flow figures (-35.2 ps setup and -2.5 ps hold by
the flow's timing). ``signoff run signoff/vsu_tile.toml --record -j 6`` on
it ran in 6,005 s and ended as in section 8, with the same figures::

   PASS  lock, placement, size, design, structure, grid, lvs, equiv,
         crossings, rtl, coverage, bench, parasitics, electrical, slack,
         corners, routing, power, gatesim, drc, mutants, ir, exceptions,
         clocks, constrained, sdc
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.014698 hold_slack_ns=0.00261 power_mw=39.77
   SIGNOFF PASS vsu_tile: 26 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults, record

Its report stands under ``build/signoff/vsu_tile``, where the top's levels
check reads it.

14.2 Own checks on top-h21
--------------------------

On the final netlists of the tile and of top-h21 (commit c1aaf58), the
functional mode only:

================================  ==========================================
Check                             Result
================================  ==========================================
Flat timing, func, SS             setup -50.8 ps (843 ends, TNS -7.4 ns),
                                  hold +12.8 ps
Flat timing, func, FF             setup +149.8 ps, hold -5.8 ps (TNS
                                  -30.9 ps)
View timing, func, SS             setup -98.9 ps (1,378 ends), hold
                                  +22.2 ps
View timing, func, FF             setup +124.7 ps, hold +2.4 ps
Skew within each tile             13.6 ps at SS, limit 60 ps
Skew across the unit              102.1 ps at SS, limit 120 ps
Hold buffer area, top             7.35% (843 of 11,468 um2), under 7%
SLVT share, top                   25.4%, at most 35%
================================  ==========================================

The view session's worst ends are now the lane inputs, ``lane_in_valid``
of tiles 0, 1 and 4 at -91.7 to -98.9 ps (top-h19: -120.0 ps on
``issue_valid``). Flat timing's worst are the sequencer's ``c_lo`` and the
hazard tracker's ``done_seen`` registers (-48.3 to -50.8 ps), then paths into
tile 1's control (-45.8 ps); top-h19 gave -95.6 ps on ``issue_valid``. The shift and capture
modes were not run on top-h21, in either session kind.

The IR script (``make ir-modes``) was started on top-h21 and stopped:
with the denser grid the top's workload solve had run 50 minutes without
ending beside the sign-off runs, and was stopped so that sign-off's drc and
lvs could run. Its figures remain those of top-h18 (section 11.3).

14.3 Sign-off on top-h21
------------------------

Two runs on top-h21 (commit c1aaf58), each in its own folder:
``signoff run signoff/scilla_vsu.toml --only ir,grid,slack,electrical -j 3``
and ``--only drc,lvs,routing -j 2``. The second run was first stopped by
the machine's memory limit before it reported, and was started again. When
this record was written they had given:

::

   PASS  grid         7 of 7 items passed, 3616 s
   FAIL  ir           2 of 3 items passed, 11225 s
           fail pending/*: nothing fails under the pending row scilla_vsu:ir: remove the row
           note: static, with ideal supplies: VDD at the 768 points of power.sources;
                 VSS at the 729 points of power.sources
   PASS  lvs          7 of 7 items passed, 2389 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
                 cells' pins, and no device was extracted

Both drop items of the ir check pass; its only failing item is the stale
pending row, which is now removed. The solver's own report gives the worst
node of each rail at 1.60% on VDD (11.2 mV) and 1.62% on VSS (11.3 mV),
against 1.8% (5.10% and 4.76% on top-h18). The check's judged figure, the
worst at a cell that draws current, is no higher than these; the run's
report, which gives it, had not been written.

The first run then ended::

   PASS  electrical   19 of 19 items passed, 11740 s
   OPEN  slack        46 of 54 items passed, 11741 s
           fail setup/func/SS: -0.085358 ns, lane_in_valid[32] to u_tile_4/lane_in_valid[0];
                983 of 22772 endpoints miss
           fail setup/shift/SS: -1.0682 ns, lane_in_valid[16] to u_tile_2/lane_in_valid[0]
           fail hold/shift/FF: -0.035404 ns, issue_vl[7] to u_pass_seq.a_vl[7]$_DFFE_PP_/D;
                62 of 22863 endpoints miss
           fail hold/capture/FF: -0.035404 ns, the same; 70 of 26678 endpoints miss
   SIGNOFF FAIL scilla_vsu (not signed off): 2 passed; failed: ir; open: slack

Its worst slack by mode and corner, in ps, from the check's items and its
timing reports:

=========  ======  =========  ========  =============================================
Mode       Corner  Setup      Hold      Worst path or miss
=========  ======  =========  ========  =============================================
func       SS      -85.4      +16.1     ``lane_in_valid[32]`` into tile 4 (983 ends);
                                        lanes 0, 8, 48 and 55 within 3 ps
func       TT      +59.5      +10.5
func       FF      +132.8     +2.6
shift      SS      -1,068.2   +22.2     lane inputs of pair 1 (1,040 ends)
shift      TT      -916.5     -4.5      hold: ``issue_vl[7]`` (8 ends)
shift      FF      -843.7     -35.4     hold: ``issue_vl[7]`` and the issue fields
                                        (62 ends)
capture    TT      met        -4.5      hold: the same (8 ends)
capture    FF      met        -35.4     hold: the same (70 ends)
=========  ======  =========  ========  =============================================

Against top-h19 (section 13.2) the issue path no longer decides setup at
SS, the lane outputs and functional hold at FF now meet, and the issue
fields' hold in the test modes grows from 28.2 to 35.4 ps. The verdict's
one failed check, ir, failed on its pending row alone. The second run's
drc and routing checks had not reported when this pass ended; drc's
windows (531 cut from the GDS) were being read.

15 Tile-b9 and top-h22
======================

15.1 Top-h21's second run
-------------------------

The second run on top-h21 (``--only drc,lvs,routing``, section 14.3) went
on to pass its routing check, 5 of 5 items. Its drc check had not reported
when the machine was replaced, and no result of it is kept.

15.2 Sign-off's timing of top-h22
---------------------------------

``signoff run signoff/scilla_vsu.toml --only slack,electrical -j 4`` on
top-h22 (commit a065d9b's layout, with the tile-b9 views that keep the
tile's derates) ran in 5,560 s::

   PASS  electrical   19 of 19 items passed, 5559 s
   OPEN  slack        48 of 54 items passed, 5560 s
           fail setup/func/SS: -0.15608 ns, lane_in_valid[1] to u_tile_0/lane_in_valid[1];
                3482 of 22776 endpoints miss, by 104.7 ns in all
           fail setup/shift/SS: -1.1196 ns, lane_in_valid[25] to u_tile_3/lane_in_valid[1]
           fail setup/shift/TT: -0.95288 ns
           fail setup/shift/FF: -0.87529 ns
           fail hold/shift/FF: -0.025618 ns, issue_offset[7] to u_pass_seq.a_offset[7]$_DFFE_PP_/D;
                62 of 22867 endpoints miss
           fail hold/capture/FF: -0.025618 ns, the same; 64 of 26684 endpoints miss

Its worst slack by mode and corner, in ps, from the check's figures:

=========  ======  =========  ========  ========  =========
Mode       Corner  Setup      Hold      top-h21   top-h21
                                        setup     hold
=========  ======  =========  ========  ========  =========
func       SS      -156.1     +24.9     -85.4     +16.1
func       TT      +14.3      +15.1     +59.5     +10.5
func       FF      +94.4      +5.8      +132.8    +2.6
shift      SS      -1,119.6   +26.5     -1,068.2  +22.2
shift      TT      -952.9     +4.5      -916.5    -4.5
shift      FF      -875.3     -25.6     -843.7    -35.4
capture    SS      +408.2     +26.5     met       \-
capture    TT      +1,188.8   +4.5      met       -4.5
capture    FF      +1,609.8   -25.6     met       -35.4
=========  ======  =========  ========  ========  =========

Functional setup at SS is decided by the lane inputs, as on top-h21, and
misses by 70.7 ps more. The tile's view asks 228 ps of setup on
``lane_in_valid[1]`` at SS, against 158 to 177 ps in the views of tile-b8,
which were written without the tile's derates and before the lane ready
logic was repaired. The test modes' hold misses on the issue fields fall
from 35.4 to 25.6 ps, and those at TT now meet. Each failing item has its
own row in ``signoff/pending``.

15.3 Grid and IR of top-h22
---------------------------

``signoff run signoff/scilla_vsu.toml --only ir,grid -j 2`` passed the grid
check, 7 of 7 items, in 2,635 s. Its ir check did not run: the bench that
gives the activity did not build, because the copy of the testbench in the
run's tree still read two internal resets by name, which the committed
bench no longer does. A second run, ``--only ir -j 2``, on the same tree
with the committed bench, passed in 5,914 s::

   PASS  ir           2 of 2 items passed, 5914 s
           drop/VDD pass 1.5594 % (at most 1.8), 10.9 mV at closure_repeater52040 (991.926, 76.95)
           drop/VSS pass 1.6109 % (at most 1.8), 11.3 mV at closure_repeater51262 (986.958, 72.36)
           note: static, with ideal supplies: VDD at the 387 points of power.sources;
                 VSS at the 375 points of power.sources

The top's drop meets its 1.8% share with 43 bumps a rail on the single
50 um array, against 1.60% and 1.62% on top-h21 with about twice as many.

15.4 Full sign-off of tile-b9
-----------------------------

``signoff run signoff/vsu_tile.toml -j 6`` on tile-b9 ended::

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  sdc          29 of 29 items passed, 6226 s
   FAIL  record       13 of 17 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
                bench_boundary_latency, bench_group_register_cycles
           fail bench_far_register_cycles: 22.5, recorded as 21.2 (within 0.424)
           fail cell_area_um2: 7692.6, recorded as 7536.9 (within 151)
           fail synth_cells: 37621, recorded as 36763 (within 735)
   SIGNOFF FAIL vsu_tile (not signed off): 26 passed; failed: record

   figures: setup_slack_ns=0.023621 hold_slack_ns=0.002084 ir_drop_pct=0.3846 power_mw=39.735

Every check but record passes. Record compares the figures with those of
tile-b8 in ``runs/signoff.csv``: the repaired RTL adds 2.3% of synthesized
cells and 2.1% of cell area, the bench's far-slide figure is that of its
chain with two lead-lane slides, and two figures are new. A run with
``--record`` would write them; none has been made, so the tile of tile-b9
is not signed off. A first run on the same tree had failed its mutant and
gate-level checks, whose bench did not build from a copy of the testbench
that read internal resets by name; it was stopped and the run above made
with the committed bench.

16 Rebuild, equivalence and the tile's record
=============================================

16.1 Rebuild
------------

Both levels were built again from commit af861fb on another machine at
eight threads (``make final-tile views-tile sdc-tile``, then ``make
final-top``). The flow gave tile-b9's figures (-42.9 ps and -14,198 ps of
setup at SS, hold met, 7,737 um2) and top-h22's (-284.4 ps, -815,942 ps,
-8.9 ps of hold at FF), so the runs below keep those names.

16.2 Equivalence of the top
---------------------------

The top's proof of the repaired RTL had ended with no answer. It was run
again on each netlist of the rebuilt top:

=====================  ==========================================================
Netlist                Result
=====================  ==========================================================
synthesis              equivalent, under a minute
scan flops swapped     refused, since the scan inputs are open until the chains
                       are stitched at placement
placement              no answer after 900 s (no relation between the registers)
placement, hints       equivalent in seconds
final, hints           equivalent in 7 s
=====================  ==========================================================

The placed netlist differs from the synthesized one by 41,600 buffers,
3,268 resized cells, three gates that repair rebuilt under new names, the
stitched chains and two lockup latches, and the search found no pairing of
the registers within its budget. Given the stages of the level's synthesis
as hints, which the proof does not believe, it pairs them at once. A changed
gate (a NOR2 made an OR2 in the top's placed netlist, an OAI22 made an AOI22
in the tile's final netlist) still ends in a difference. ``make equiv-tile``
and ``make equiv-top`` now give each proof its level's stages, and the top's
proof fails again on anything but a pass.

16.3 Tile record
----------------

``signoff run signoff/vsu_tile.toml -j 6 --record`` on the rebuilt tile-b9
passed every check but record, which wrote the tile's 17 figures to
``runs/signoff.csv`` and failed only on the pending row that excused it::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row vsu_tile:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vsu_tile (not signed off): 26 passed; failed: record

The row was removed and the file committed as the command wrote it.

.. ==========================================================================
.. top-clocks.rst : top trees on routed wires and in test, runs top-h24a to top-h25
.. ==========================================================================

=================================================
Top clock trees on routed wires and in test
=================================================

1 What sign-off of top-h23 showed
=================================

Sign-off's timing of run top-h23 (``signoff.rst``, section 17) read the
top's trees apart where the clock tree stage had balanced them:

* In the functional mode at SS the top's registers reached from 558.6 to
  671.0 ps, and the sequencer's registers sat about 100 ps ahead of the
  budget reference, a closure register.
* In shift mode at FF the sequencer's registers came 112 ps after the
  budget reference, a spine register, and the issue fields missed hold by
  23.3 ps; in capture at FF tile 2's clock pin was 69 ps ahead of tile 1's,
  and seven links from tile 2 to tile 1 missed hold by 32.3 ps.
* In shift mode the lane inputs of pair 1, counted from ``shift_clk0``'s
  rising edge, had 1.25 ns to ``shift_clk1``'s next edge and missed setup
  by 1,125.4 ps at SS.
* The five hold buffers between ``issue_valid`` and its input buffer cost
  205 ps at SS, and the hold ECO, which walked back from a failing end
  through single-load buffers, stopped at the inverter ahead of
  ``u_pass_seq.ready_q``.

The clock tree stage balanced the trees on placement estimates. Timed
again on a global route of top-h23's tree, the trunks' 100 um steps came to
19 to 48 ps each at FF, against about 10 ps as estimated and 17 to 37 ps in
sign-off's extraction, and the trees' mean arrivals spread from 613.8 to
689.5 ps at SS in the functional mode and from 600.9 to 739.7 ps in test,
where each mux takes its shift clock over a trunk of its own.

2 Changes
=========

* Commit 75efac3, test constraints: the lane ports of each pair count from
  the pair's own clock in shift and capture, the inputs of pairs 1 to 3
  from its falling edge (``constraints/scilla_vsu_test.sdc``).
* Commit a239104, clock tree stage: the trees are balanced on a global
  route of the whole top; chains of delay buffers on each mux's
  shift-clock input balance the trees in test; the closure's early clocks
  are 45 ps (east) and 65 ps (west). Hold ECO: a hold buffer comes out
  wherever it stands ahead of an end that misses setup at SS, found forward
  through the logic, while every end that it feeds keeps 4 ps of hold at FF.
* Commit e33615c: the chains give each tree in test its functional arrival
  at FF less one common offset, in place of one common arrival.
* The trims of ``test_clock_trim`` (``flow/top/settings.tcl``), run
  top-h25.

3 Runs
======

All runs are the top from the floorplan at eight threads on the tile of
tile-b9. The flow's figures are its own timing of the final top on
extracted wires. The OpenSTA figures are the hold ECO's measure script
(``flow/top/eco_measure.tcl``) run on the final netlist and its extracted
wires, one mode and corner a session as sign-off times them, in ps.

Run top-h24a had the constraints of commit 75efac3 but with pair 0's lane
inputs also counted from ``shift_clk0``'s falling edge, test chains
balanced at SS, and the closure clocked 5 ps (east) and 45 ps (west) early.
The ECO's timing read pair 0's lane inputs 38.4 ps short of setup at SS in
shift and capture: the falling edge reached the reference register, a scan
lockup stage, at 866.7 ps, through delay buffers that take 29 to 31 ps for
a fall against 22 to 24 ps for a rise at SS. The constraints of commit
75efac3 count them from the rising edge. The ECO
took out 11,311 hold buffers and put in 6,938. OpenSTA on its final netlist,
with the constraints of commit 75efac3:

===============  =========  ==============================================
Mode, corner     Worst      Ends
===============  =========  ==============================================
func SS setup    -153.3     lane inputs (3,083 ends)
func TT setup    +11.7
func FF hold     +3.7
capture FF hold  -36.9      2 links from tile 1 to tile 2; issue fields
                            -1.9; tile resets -21.6
===============  =========  ==============================================

The closure's halves came out at -64.0 ps into tile 7 and -0.3 ps out of
tile 0 (west) and -49.7 ps into tile 0 and +54.6 ps out of tile 7 (east),
from which the early clocks of commit a239104 were set. The test trees,
balanced at SS, lay up to 52 ps apart at FF, since the trunks' wires keep
their delay there while the chains' cells lose about half of theirs.

Run top-h24b (commit a239104) balanced the test trees to one arrival at FF.
Ahead of its ECO the issue fields kept 13.1 ps of hold at FF in the
functional mode and missed by 34.4 ps in test: their hold is set in the
functional mode, where setup at SS bounds it, and a tree moved against the
others in test takes it away. The run was stopped in its final stage.

Run top-h24 (commit e33615c) gave each tree in test its functional arrival
at FF less one offset. The ECO took out 3,915 hold buffers and put in
6,902, and left 894 ends without the setup slack for the buffers they
needed. Flow: WNS -262.8 ps, TNS -1,025 ns at SS, hold -11.9 ps, 27 tracks
of overflow ahead of detailed routing, no router violation, hold buffers
13.58% of the cell area (1,667.3 of 12,275.3 um2, mostly on the links
between tile pairs), SLVT 26.6%. The top's registers reached from 539.9 to
621.9 ps at SS (mean 574.3 ps). OpenSTA on its final netlist:

===============  =========  ==============================================
Mode, corner     Worst      Ends
===============  =========  ==============================================
func SS setup    -195.7     lane inputs of pair 0 (tiles 2 to 7: -128.9
                            to -137.1), ``ready_q`` -99.8
func TT setup    +9.9
func FF hold     +2.5
shift FF hold    -36.7      issue fields; pair 0's lane inputs -3.8
capture FF hold  -50.6      59 links from tile 2 to tile 1; issue fields
                            -36.7
capture TT hold  -44.9      29 links from tile 2 to tile 1
===============  =========  ==============================================

Timed on the extracted wires, the trees' arrivals at FF in test less their
functional ones spread from 136.5 ps (``clk_core_pair[2]``, the tree of the
issue fields' budget reference) to 199.8 ps (``clk_core``, the sequencer),
where the clock tree stage's global routes gave 127.0 to 140.1 ps. The
difference of each tree from the largest became its trim in
``test_clock_trim``. Pair 0's lane inputs kept their hold buffers for their
hold in test, which is why they miss setup at SS by 55 ps more than the
other pairs' lanes.

Run top-h25 (commit 8231119) adds those trims. In test at FF the clock
tree stage placed the trees within 2.5 ps short of and 11.2 ps past their
asked arrivals on its global routes; 107 delay buffers stand on the shift
clocks. The ECO took out 2,592 hold buffers and put in 7,904, and left 154
ends without the setup slack for their buffers (133 lane inputs of tiles 0
and 1, 18 links between pairs, three tile resets). Flow: WNS -315.4 ps, TNS
-867 ns at SS, hold -7.0 ps at FF, 22 tracks of overflow ahead of detailed
routing, no router violation, hold buffers 13.70% of the cell area (1,670.2
of 12,187.1 um2; 28,985 buffers), SLVT 25.1%. The top's registers reach
from 519.4 to 616.4 ps at SS (mean 562.8 ps), the tiles' clock pins 354.2
to 358.3 ps. OpenSTA on its final netlist:

===============  =========  ==============================================
Mode, corner     Worst      Ends
===============  =========  ==============================================
func SS setup    -151.3     lane inputs (tiles 0 to 7, -138.2 to -151.3),
                            the spine's done pipe -94.4, the east
                            closure's registers -67.4, ``ready_q`` -64.0
                            (2,801 ends)
func TT setup    +12.9
func FF hold     +3.6
shift SS setup   +245.7
shift FF hold    -1.2       23 lane inputs of tile 0
capture SS       +245.7
capture FF hold  -46.9      21 links between pairs (tile 6 to tile 5
                            worst), 23 lane inputs of tile 0 (-1.2)
capture TT hold  -43.0      19 links between pairs
===============  =========  ==============================================

Against top-h23, setup at SS in the functional mode improves by 33.6 ps on
OpenSTA's reading, TT meets, the shift mode's setup meets and the issue
fields meet hold in test. The links between tile pairs take the derates on
both pair clocks' trees and the tester's 20 ps in test, so the ECO pads
most of them, and the hold buffers' share rises from 8.37% to 13.70%. A
link left short is one whose setup at SS cannot pay for the buffers, at
32 ps a buffer.

4 What is left
==============

* The trims hold while the shift clocks' trunks keep their routes; a
  change to the floorplan or the trunks needs them measured again (the
  trees' test arrivals less their functional ones, on extracted wires). A
  balance of the test trees on the routed top's extracted wires, as an ECO
  ahead of the hold ECO, would need no trims.
* The lane inputs miss setup at SS by about 150 ps: the tile's view asks
  about 228 ps of setup at its pin, which leaves the top no room for its
  port buffer and the 5% derates on two clock paths that share only the
  trunk's root. The tile's input path is where the time is.
* Clocking every pair from ``shift_clk0`` in capture, as review finding S2
  allows, would give the links between pairs a common clock path and no
  tester skew, and take most of the ECO's 7,904 hold buffers away.
* Sign-off of top-h25 (``signoff.rst``, section 18) finds the scan inputs
  of tiles 2 to 6 up to 364.1 ps short of hold in test, and
  ``scan_out[65]`` 92.1 ps short of its budget at SS. These ports count
  from the bare edge of a pair clock that only tiles take, and the test
  chains added about 200 ps to the tiles' clock paths at SS. The hold
  ECO's measure in OpenSTA counts the tiles' clock pins among the
  registers for the budgets' reference where sign-off does not, and
  measures hold at FF only, so it read these ports as met. Its measure
  has to take the reference as sign-off does, and hold at every corner,
  before the ECO can pad them.

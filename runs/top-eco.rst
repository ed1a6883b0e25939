.. ==========================================================================
.. top-eco.rst : the top's hold ECO timed as sign-off times it, runs top-h26a and top-h26
.. ==========================================================================

=====================================================
The top's hold ECO timed as sign-off times it
=====================================================

1 What sign-off of top-h25 showed
=================================

Sign-off's timing of run top-h25 (``signoff.rst``, section 18) found in both
test modes the scan inputs of tiles 2 to 6 up to 364.1 ps short of hold at
SS (313.4 ps at TT, 286.8 ps at FF), and ``scan_out[65]`` 92.1 ps short of
its 40% budget at SS. On run top-h23 these ports had met.

* The ports of tile pairs 1 to 3 count in test from ``shift_clk1`` to
  ``shift_clk3``, which reach no register of the top. Sign-off's lookup of
  the budgets' reference leaves hardened blocks out of the registers, so
  these ports count from the bare clock edge at the pin. The delay chains
  that balance the trees in test (``top-clocks.rst``) put up to 300 ps at
  SS on the pair clocks' paths to the tiles, which the scan inputs' hold
  and the scan outputs' budget take whole.
* The hold ECO measured the routed top in OpenSTA alone, where the same
  lookup finds no layout database and counts the tiles' clock pins among
  the registers; it read ``u_tile_2/scan_in[8]`` at +89 ps of hold at FF and
  gave it no buffer. It measured hold at FF only, and flat timing took the
  reference in the same way.
* ``scan_out[65]`` is driven from tile 5's scan output over 628 um to the
  west edge through 41 buffers of the smallest size (45 on
  ``scan_out[63]``), which the route stage's repair strung one every 15 um:
  1.87 ns at SS on top-h25.

2 Changes (commit 223ec98)
==========================

* ``flow/top/hard_blocks.tcl`` gives an OpenSTA session the tile as the one
  block master, in the form in which sign-off's lookup asks the layout
  database for it. The ECO's measure sessions then read ``shift_clk1`` to
  ``shift_clk3`` from their bare edges in test, and ``shift_clk0`` from a
  closure register, as sign-off does.
* The measure runs nine sessions, every mode at SS, TT and FF, and writes
  hold at every corner and setup at SS for every end.
* The ECO takes out each hold buffer without which every end that it
  reaches keeps 4 ps of hold at all three corners, first those ahead of ends
  that miss setup at SS; before, only buffers ahead of ends that missed setup
  were candidates.
* It puts in, ahead of each end that misses hold at some corner, as many
  buffers as the worst corner needs at the cell's delay there, and gives an
  end whose setup at SS cannot pay for all of them (32 ps a buffer, keeping
  10 ps) as many as it can.
* An output that misses setup at SS behind a chain of more buffers than one
  repeater every 80 um would need gets such repeaters (``BUFx4f``, LVT) on a
  straight line from its driver to its port buffer.
* Flat timing's view sessions write the reference that they find, each flat
  session takes the one of its mode and corner and fails without it, and
  flat timing runs at TT too.

3 Runs
======

Both runs are the hold ECO and the final stage, at eight threads, on the
routed database of run top-h25 (commit 8231119), whose stages up to
detailed routing the committed files still build unchanged. Ahead of the
ECO, the measure read the routed top's hold as follows (worst slack in ps,
ends that miss):

=========  ================  ================  ================
Mode       SS                TT                FF
=========  ================  ================  ================
func       +24.7             +13.4             +6.1
shift      -351.5 (21)       -304.6 (34)       -280.1 (74)
capture    -351.5 (849)      -304.6 (1,968)    -280.1 (3,348)
=========  ================  ================  ================

and setup at SS at -174.5 ps in the functional mode and -193.5 ps in test
(``scan_out[65]``).

Run top-h26a took each buffer's delay as the median over the routed top's
buffers of the cell (27.2, 17.6 and 12.4 ps at SS, TT and FF). It took out
5,529 hold buffers, replaced the chains of ``scan_out[63]`` and
``scan_out[65]`` by 7 repeaters each, and put in 7,163 hold buffers for
3,637 ends, 139 of which had setup for fewer than they needed. Its hold
buffers took 11.59% of the top's cell area. The measure script on its
final netlist and wires met hold in both test modes at SS and TT and setup
in test, but at FF the scan inputs' chains of about 28 buffers came out up
to 12.1 ps short.

Run top-h26 (commit 223ec98) takes the 20th percentile of the cell's delay
(25.0, 16.3 and 11.6 ps), since a buffer in such a chain drives only the
next one. The ECO took out 5,529 hold buffers, rebuilt the same two chains
and put in 7,554 hold buffers for 3,637 ends, 142 of them without the setup
for all (135 lane inputs of tiles 0 and 1, the resets of tiles 2 and 4 and
five links between pairs). It routed with no router violation. Flow: WNS
-317.0 ps, TNS -854 ns at SS, hold -6.5 ps at FF (the flow's own timing, on
both corners in one session), 22 tracks of overflow ahead of detailed
routing (top-h25's), hold buffers 11.80% of the cell area (1,406.0 of
11,918.3 um2), SLVT 26.2%. The measure script on its final netlist and
wires, in ps:

=========  ================  ================  ================
Mode       Setup at SS       Hold at SS / TT   Hold at FF
=========  ================  ================  ================
func       -151.7 (2,830)    +24.0 / +12.4     met
shift      +38.7             +9.3 / +5.2       -1.2 (28 lane inputs
                                               of tile 0)
capture    +38.7             +9.3 / +5.2       -10.7 (tile 4's
                                               reset), -1.2 (28 lane
                                               inputs of tile 0),
                                               -1.0 (one link)
=========  ================  ================  ================

By this measure the scan inputs meet hold at every corner and
``scan_out[65]`` meets its budget.

Sign-off's timing of top-h26 (``signoff.rst``, section 19) agrees at SS and
TT: the scan outputs meet their budget (``scan_out[68]`` binds at +171.3
ps), the scan inputs meet hold, and capture misses hold at TT by 1.2 ps on
one link from tile 4 to tile 3. At FF it finds the scan inputs of tiles 2
to 5 up to 21.0 ps short of hold in both modes, where the measure read them
at +0.3 ps or more. Sign-off extracts the routed wires itself, and its
extraction gives the top 316.0 pF of capacitance against the flow's 334.4
pF; on ``scan_in[54]`` into tile 4 the data path took 553.4 ps at FF in the
measure's timing and 501.9 ps in sign-off's, with the clock path within 5
ps. The scan inputs' long wires and chains of buffers feel that most.

4 What is left
==============

* Hold buffers take 11.80% of the top's cell area, against under 7% and
  8.37% on top-h23. Of the ECO's 7,554, about 460 pad the 40 scan inputs
  of pairs 1 to 3, which change at the bare edge of a clock that their
  tiles take about 650 ps later at SS, and about 6,700 pad 3,179 links
  between tile pairs for capture, whose clocks share no cell in test and
  take 20 ps of tester skew. Clocking every pair from ``shift_clk0`` in
  capture (review finding S2) would take most of the links' buffers away.
* The ECO's measure reads the flow's extraction of the routed wires, 5.8%
  heavier than sign-off's, so it reads long paths slow at FF and pads them
  short: an extraction of the routed top as sign-off makes it, read by the
  measure sessions, would close the scan inputs' 21.0 ps at FF.
* The lane inputs of tiles 0 and 1 and tile 4's reset stay short of hold at
  FF in test, and the lane inputs miss setup at SS in the functional mode,
  so the ECO cannot pay for their buffers.
* Flat timing of top-h26 with the new reference lookup reads the tiles'
  clock arrivals 17 to 29 ps later than the flat script before the change
  on the same layout, which gave 16.1 ps of skew within a tile and 59.3 ps
  across the unit at FF (the tile alone: 16.0 ps) where the new one gives
  27.4 and 72.9 ps. A reference pin should not move clock arrivals; the
  cause was not found, and the flat figures of top-h26 are open to that
  doubt.

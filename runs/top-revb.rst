.. ==========================================================================
.. top-revb.rst : top of revision B, clock copies and ring closure
.. ==========================================================================

=====================================
Top of revision B
=====================================

1 Design changes in the flow
============================

Revision B clocks the spine's registers of each tile group, and the closure
register that the source gives that group, from a copy of the core clock
mux beside the group's tile pair (finding S9). Placement puts each pair's
mux and its copy in a region above the channel between the pair's tiles,
and lays a trunk of repeaters from each clock port to the muxes. The core
and shift clocks enter between tiles 3 and 4, climb to a hub in the spine
and branch to a node between pairs 0 and 1 and one between pairs 2 and 3,
so that every pair sits at the same trunk length and a pair's two muxes
share one tap. The closure's reset is a single register a direction, placed
with its hop codes. Every switching port has a buffer at its pin: the lane
ports' buffers stand in the rows under the tiles, and the clock ports' are
the first buffers of their trunks. The floorplan check now also requires a
buffer within 17.3 um of every lane pin and each pair's mux above its
channel. Both checks fail on the layout of run top-f1.

Synthesis joined the core mux, pair 0's mux and the four copies into one
cell with the first revision-B sources. Placement made that cell again for
each of them in runs top-h1 to top-h4, until the sources kept each clock
net's mux, from run top-h5 on.

2 Ring closure
==============

2.1 Why the wire was slow
-------------------------

The closure's worst send half of run top-f1 at global route was read stage
by stage, with each net's global-route guide. Its repeaters stood about
100 um apart, and each stage took 70 to 120 ps. Of the closure's horizontal
wire, 49% lay on M4, 43% on M6 and 8% on M2, against a layer range of M4 to
M7. Three causes were found.

* The layout tools price crosstalk. The 1,264 closure wires run side by
  side at the least spacing and switch in the same part of the cycle, and
  the tools count each neighbour's coupling twice on a late edge. The same
  routes read 200 ps better with coupling counted once, which is how the
  sign-off command reads an extracted layout. On the routed top-f1 the
  sign-off timing gave -157 ps for the worst receive half where the flow's
  own final timing gave -454 ps.
* Each wire climbed to its own track of the spine and came down again to
  its register, which stood in a band at the bottom of the spine, so the
  halves were 1.2 to 1.7 times as long as the distance that they span.
* The tracks were crowded. At 72 um the spine's M4 and M6 tracks could not
  hold the closure and the descriptor buses, and long stretches fell to M2.

The layer range given to the closure nets changes nothing in global
routing: M4 to M7, M5 to M7 and M6 to M7 gave the same guides to the
micron. A rule of double spacing on M4 and M6 (run top-h2) sent 56% of the
closure onto M2, whose spacing it did not widen. The same rule on every
layer from M2 up, tried on the same placement, kept the closure off M2 but
made it zig-zag with twice the vertical wire, and its sums came to -606 to
-936 ps. Neither the range nor the rule decides anything, and no rule is
used.

2.2 Runs at global route
------------------------

Each run below was judged at global route at SS with the flow's own timing,
each with the change that it made to the one before. The sum of a
direction's two halves does not depend on where its register stands; the
range over the eight fields of both directions is given.

=========  ==============================================  ========  ========  ========  ===================
Run        Change                                          WNS (ps)  TNS (ns)  Overflow  Half sums (ps)
=========  ==============================================  ========  ========  ========  ===================
top-h1     revision B, clock copies and trunks, lane port  -222.0    -143.9    16        -251 to -349
           buffers, spine 72 um, repeaters every 100 um
top-h2     spine 100 um, double spacing on the closure,    -417.2    -514.2    8         -618 to -687
           repeaters every 80 um
top-h3     no spacing rule, repeaters every 60 um          -139.8    -99.3     7         -179 to -263
top-h4     closure registers in a column by pin height,    -141.7    -99.5     6         -162 to -228
           each wire at its register's height
top-h5     closure band over the spine's whole height      -117.2    -57.6     7         -97 to -204
top-h6     spine 120 um, registers 70 um off the middle    -103.8    -48.3     5         -109 to -175
top-h7     closure channels 50 um, repeaters every 50 um   -94.5     -89.3     9         -132 to -184
=========  ==============================================  ========  ========  ========  ===================

Run top-h4 brought the send halves' length to 1.01 to 1.12 times their
distance, but packed the wires into 64 um and put 11% of them on M2 again.
Spreading them over the spine (top-h5) and a taller spine (top-h6) took the
closure to 0.75 to 0.9 ps a micron. Run top-h7 was worse in TNS and brought
the SLVT share to 40%, so top-h6's settings stand. Its halves are listed
below.

::

   top-h6, groute_closure.rpt (ps)
   direction  field          send    receive        sum
   east       data          -78.4      -96.2     -174.6
   east       be            -64.0      -60.2     -124.2
   east       hops          -74.6      -84.5     -159.1
   east       wait          -50.8      -73.1     -123.9
   west       data         -103.8      -69.7     -173.5
   west       be            -59.1      -59.2     -118.3
   west       hops          -77.3      -91.7     -169.0
   west       wait          -43.7      -64.8     -108.5

With crosstalk counted once, the same placement gave sums of +70 to +133 ps
before repair. Repeaters of the fast threshold on the send halves gained
another 45 to 70 ps on each sum, but would take the SLVT share well over
35%.

3 Routed top
============

Run top-h8 took top-h6 through the clock trees, detailed routing, fill and
the final views, and run top-h10 repeated it on the final scripts with the
same figures. Run top-h9 moved the delay that evens out the pairs'
trees from the muxes' outputs to their trunk taps, so that it is common to
the two trees of a pair. It added 1,300 hold buffers and lost 19 ps of setup,
and was taken back. The figures are the flow's own, on extracted wires, with
5% derates.

=====================  ===========================  ===========================
Figure                 top-f1 (revision A)          top-h8 and top-h10
=====================  ===========================  ===========================
Setup WNS / TNS, SS    -454.2 ps / -1,381 ns        -287.3 ps / -1,153 ns
Setup WNS / TNS, FF    -82.4 ps / -7.0 ns           -8.4 ps / -0.009 ns
Hold WNS / TNS, SS     -82.4 ps / -61.6 ns          -5.9 ps / -0.008 ns
Hold WNS / TNS, FF     -57.7 ps / -70.4 ns          -15.6 ps / -0.71 ns
Closure half sums, SS  \-                           -372 to -445 ps
Router violations      0                            0
Tile clock pins, SS    391 to 466 ps                614 to 636 ps
Top registers, SS      649 to 717 ps                816 to 857 ps
Standard cells         66,608                       81,558
Hold-buffer area       17.3%                        16.5% (24,282 buffers)
SLVT share             35.3%                        20.5%
Die                    1,019.1 x 203.9 um           1,019.6 x 252.5 um
=====================  ===========================  ===========================

The closure loses about 270 ps of its half sums between global route and
the routed top, to the derates on its clock paths. Its halves run between
tile 7 (pair 3), the closure registers (copies 1 and 2) and tile 0
(pair 0), whose clock paths are common only up to the hub. The tree behind
pair 3's copy is 517 ps deep, because its group's first spine stage stands
about 520 um west of it, and every other tree is padded to match it, so the
registers sit 816 to 857 ps from the clock pin and the trunk, 370 ps of it,
is the only shared part.

The worst setup end is now the issue input (-287.3 ps), which meets its
register through six hold buffers. The lane inputs miss setup by up to
220.7 ps at SS and meet hold (+17.5 ps at SS, +6.2 ps at FF), each behind its
port buffer and up to three hold buffers; the lane outputs miss setup by
132.1 ps. Their budgets count from a register at the mean arrival, 845 ps
late at SS, while the tiles are captured early, and no clock path is common
to both.

The hold buffers lie on the lane inputs (7,724), on the links between tile
pairs (7,200 on the data bits of the three links that join two pairs,
against 150 on a link inside a pair), in the spine (1,803) and on the issue
and register inputs. Inside a pair the copies serve as intended.

4 Next
======

The trees must become shallow before hold and the closure close. Group 3's
first spine stage would have to stand within about 250 um of pair 3's copy,
or that copy would need a repeated branch of its own to its far stages, and
the trunk, at 0.8 ps a micron, wants larger repeaters. The port budgets would
gain from a reference register behind each pair's own copy (a change of the
constraints). Whether the layout tools should count crosstalk once on the
top, as sign-off does, is to be decided from a sign-off timing run.

5 Not run
=========

The sign-off command, the flat timing across the tiles, the shift and
capture modes, the equivalence proof, the scan shift simulation and the IR
script were not run on these layouts. The DRC of the merged GDS was not run.

6 Shallower clock trees
=======================

6.1 Diagnosis
-------------

The clock paths of the routed top-h11 were read stage by stage at SS.
From the clock pin to the mux of a pair, eight trunk stages of
``BUFx12f_ASAP7_75t_L`` took 260 to 270 ps and the mux 50 to 70 ps. Behind
the mux, each tree but one began with a chain of six to nine delay buffers
of 25 ps, and then five or six tree levels of 40 to 50 ps. The one tree
without a chain was copy 3's: beside pair 3 at x = 872 um, it clocked
registers from x = 342 um (group 3's first spine stage) to 890 um, eleven
levels deep and 475 ps long, and every other tree was padded to it. The
registers thus sat 780 to 830 ps behind the clock pin at SS.

A path from a port shares no clock cell with its register, so the 5% derates
take about a tenth of the whole latency from it, early and late. On the
issue inputs at FF the reference register and the capturing register stood
75 ps apart after derates; the hold repair padded them with six to nine
buffers, which cost 280 to 340 ps at SS, and ``issue_valid`` missed setup by
334.7 ps behind them.

6.2 Runs
--------

Each run is judged on the routed top at SS and FF with the flow's timing.

* top-h12: each core clock copy stands above the channel nearest the middle
  of its registers' span, on a trunk tap of its own (copies 1 to 3 move one
  channel west), and the trunk and tree cells take the fast threshold. The
  registers arrive at 674 to 692 ps (was 881 to 905 ps at the same stage),
  with 35 delay buffers in place of 82. Hold buffers fell from 15.8% to
  7.6% of the cell area and the setup TNS from -1,208 to -896 ns, but the
  SLVT share rose to 40.4%: with the lane outputs now within reach, setup
  repair moved 2,900 of their port buffers to the fast threshold for a few
  picoseconds each.
* top-h13: the port buffers are kept from the repairs after placement's
  electrical repair, and a copy's tap may also hang from the hub (copy 2,
  above the channel next to the hub, reached its mux at 438 ps through the
  west node in top-h12). SLVT 27.7%, registers at 660 to 677 ps, but the
  lane outputs of pair 3 missed hold at FF by 21.7 ps (TNS -42 ns), since
  hold repair left the kept buffers alone.
* top-h14: hold repair may again work on the port buffers, after the last
  setup repair.

=====================  ==============  ==============  ==============  ==============
Figure                 top-h11         top-h12         top-h13         top-h14
=====================  ==============  ==============  ==============  ==============
Placed WNS             -112.7 ps       -102.7 ps       -110.9 ps       -110.9 ps
Global route WNS       -110.8 ps       -117.2 ps       -113.6 ps       -113.6 ps
Overflow (tracks)      19              15              15              15
Registers behind pin   881 to 905 ps   674 to 692 ps   660 to 677 ps   660 to 677 ps
 (SS, at the tree)
Setup WNS / TNS, SS    -334.7 / -1208  -333.1 / -896   -334.2 / -802   -317.5 / -789
 (ps / ns)
Setup WNS, FF          -12.1 ps        -0.5 ps         -18.2 ps        -8.0 ps
Hold WNS, SS / FF      -2.5 / -11.4    0.0 / -16.0     -18.7 / -21.7   -9.4 / -17.6
Hold TNS, FF           -7,089 ps       -24.8 ps        -42,306 ps      -34,748 ps
Closure half sums, SS  -422 to -498    -422 to -526    -393 to -452    -403 to -456
Hold buffer area       15.77%          7.62%           8.41%           7.34%
SLVT share             21.5%           40.4%           27.7%           28.5%
Router violations      0               0               0               0
=====================  ==============  ==============  ==============  ==============

Top-h14's scripts are kept. The hold buffers fall from 1,973 to 829 um2
and the cells from 81,418 to 65,157, and every timing total improves, while
the worst path is still ``issue_valid`` (-317.5 ps), now behind five hold
buffers instead of nine. The remaining hold misses are the lane outputs of
pair 3 at FF (-17.6 ps, TNS -34.7 ns), which hold repair on global
routes did not reach: their tiles' registers run early against the top's
reference register at FF, while the trees are balanced at SS only.

6.3 Still open
--------------

The floor of the trees is now the pair muxes' trunk (about 380 ps from the
pin at SS) plus the tile's own tree (204 ps), so the next gain must come
from the trunk. Hold on the port paths stays the main cost: a minimum input
delay of 0 at the mean register and 5% derates on some 650 ps of clock
with no common cell ask for 40 to 60 ps of padding at FF, which the SS
corner pays three times over.

7 Rows under the tiles (taken back)
===================================

Sign-off's IR check on top-h14 (``runs/signoff.rst``, section 9.3) found
its worst drops away from the tiles' own nodes in the 8.64 um of rows
between the die's south edge and the tiles: 16 to 22 mV on VDD and 22 to
43 mV on VSS, at the lane port buffers and their hold buffers, against
12.6 mV. The grid stage takes the M6 shapes out of the channels below the
spine, and these rows were read as fed only through the channels' M5
straps. Run top-h15 (commit 6db13fb) kept the rows' M6 shapes. It took out
1,425 shapes where top-h14 took out 1,429, and the DEF shows why: the two
M6 strap pairs of these rows, at y 0.513 and 5.913 um, start in the leg and
were never taken out, and they meet the M7 straps every 10.8 um in both
runs. Sign-off's IR check on top-h15 gave the same 5.07% on VDD, with the
same 16.2 to 22.5 mV in these rows; its VSS net was not solved, as the run
was stopped.

=====================  ==============  ==============
Figure                 top-h14         top-h15
=====================  ==============  ==============
Setup WNS / TNS, SS    -317.5 / -789   -319.5 / -791
 (ps / ns)
Hold WNS, SS / FF      -9.4 / -17.6    -11.5 / -17.8
Hold buffer area       7.34%           7.34%
SLVT share             28.5%           28.5%
Sign-off IR, VDD       5.07%           5.07%
Router violations      0               0
=====================  ==============  ==============

The change was taken back (commit 3ddcb14), and the committed files build
top-h14 again. The cause of the drop in these rows is open. The rows hold
the top's densest current, the 9,117 port buffers and their hold buffers,
on rails 0.018 um wide that reach the M6 straps only through the M5 straps
every 5.4 um; this was not measured.

8 Issue path, closure skew, fabric tree, scan loops
===================================================

8.1 Diagnosis on top-h14
------------------------

* ``issue_valid`` reached the sequencer's stage A through the enables of its
  60 field registers: an inverter of size 13 and two load buffers took
  111 ps at SS behind five hold buffers (171 ps), and the capturing
  registers stood 138 ps ahead of the reference register after derates.
* The closure registers were the latest registers of the top (625 to
  652 ps at SS against a mean of 606), so each direction's receiving half
  lost what its sending half gained: by the flow's timing the receiving
  halves missed by 229 to 300 ps and the sending ones by 137 to 188 ps.
* In test the fabric's registers take ``shift_clk0`` over the core's long
  trunk, yet its tree had been balanced on ``hclk``, which has a short trunk
  of its own: 16 delay buffers put the fabric 300 ps behind the core
  registers in test, and the core-to-fabric read data missed hold by
  158 ps in shift and capture.
* The top's chains ran one after the other across the row, so the last one
  ended at the row's east end and its output crossed the die through 70
  small buffers (``scan_out[91]``, -1,344 ps at SS).
* Sign-off's IR check found the bottom row's VSS rail under the tiles at
  30 to 43 mV, against 19 mV on the next rail up. The lane pins on M3 and
  M5 along the south edge leave that rail 8 via stacks to the M5 straps
  over 170 um, where the next rail has 31.

8.2 Runs
--------

* top-h16 (commits f1bf9cc and 48c1624): stage A loads its fields whenever
  ready is offered; each direction's closure registers hang on a root of
  their own, asked to lead by 35 and 65 ps (the tree gave 24 and 51); the
  fabric's tree is balanced in test; the top's chains are loops in bands
  from the leg's west edge, and a closure register's scan hop longer than
  5 um leaves through a buffer; the bottom row is taken away. A first
  placement without the hop buffers gave one closure register 158 ps from
  clock to output behind a 29 um scan hop.
* top-h17 (not committed): asked the closure registers to lead by 70 and
  105 ps. The tree gave 48 and 98 ps, setup on global routes fell to
  -372.9 ps on the sending half, and hold repair on global routes found
  5,186 ends and stopped at its buffer limit after 29,600 buffers
  (RSZ-0060), on the scan hops between the early closure registers and the
  spine's registers. The leads of top-h16 were kept.
* top-h18 (commit fd97732): top-h16 with the operation count of the
  sequencer taking an acceptance one cycle late, so that ``issue_valid``
  reaches only the flow registers. The closure leads came out at 22.5 and
  47.4 ps.

=====================  ==============  ==============  ==============
Figure                 top-h14         top-h16         top-h18
=====================  ==============  ==============  ==============
Placed WNS             -110.9 ps       -111.5 ps       -107.4 ps
Global route WNS       -113.6 ps       -97.1 ps        -97.2 ps
Overflow (tracks)      15              33              22
Setup WNS / TNS, SS    -317.5 / -789   -233.2 / -697   -246.6 / -1030
 (ps / ns)
Hold WNS, SS / FF      -9.4 / -17.6    0.0 / -11.0     -1.5 / -11.3
Closure half sums, SS  -403 to -456    -327 to -365    -348 to -420
Hold buffer area       7.34%           6.22%           13.86%
SLVT share             28.5%           24.8%           26.5%
Router violations      0               0               0
Flat setup, SS         -197.9 ps       -105.0 ps       -37.3 ps
Worst flat path        issue inputs    issue_valid     a spine stage of
                                       to the count    group 2; closure
                                                       -29.5 into tile 7
=====================  ==============  ==============  ==============

The figures are the flow's timing, which counts crosstalk twice, except the
flat rows (``sta``, crosstalk once). Top-h18's scripts and RTL are kept.
Its flat timing at SS improves from -105.0 ps (top-h16) to -37.3 ps on 748
ends, since the issue inputs no longer bind; the worst end is a descriptor
stage of the spine's group 2, and the closure's receiving
halves fall to -25.5 ps into tile 0 and -29.5 ps into tile 7 (top-h14:
-43.8 and -68.3 ps).

8.3 What top-h18 costs
----------------------

Hold buffers rose from 702 um2 in top-h16 to 1,713 um2 (13.86% of the cell
area), 11,899 of them under the tiles on the lane ports (3,103 in top-h14).
The trees are balanced by delay buffers of 25 ps to the mean of the latest
tree. In top-h16 the trees of pairs 2 and 3 got none and stood at 653 ps
against a target of 669 ps; in top-h18 they were padded to 676 ps, and
their tiles' clock pins came 20 ps later at both corners (376 ps at SS,
214 ps at FF). The lane ports' budgets count from a register of the top
that shares no clock cell with the tiles, so the lane inputs' hold at FF
was padded by that much more, and sign-off's setup at SS moved from the
lane inputs (-94.9 ps in top-h16) to the lane outputs (-87.8 ps in
top-h18). The lane ports have no position of the tiles' trees that meets
both at once on these layouts: the 5% derates on some 600 ps of clock with
no common cell take about 60 ps from the 35% budgets at each end.

Stage A's fields now load in every cycle that offers ready, so their
inputs reach the registers through one gate: flat timing finds hold missed
by up to 31.3 ps at FF on 63 of them (6.8 ps at SS on 4), where the flow's
own timing gave -7.0 ps, and sign-off gives -10.6 ps at TT. The flow's hold
repair stopped short of its margin there (RSZ-0064), and the top has no
ECO stage for the last hold misses.

8.4 Still open
--------------

* The ring closure: each direction's two halves sum to -348 to -420 ps by
  the flow's timing, about -60 ps in flat timing.
* The lane ports, as in 8.3.
* In shift mode the lane and scan inputs of pairs 1 to 3 still count from
  ``shift_clk0``'s registers, as no register of the top runs on
  ``shift_clk1`` to ``shift_clk3``.

9 Port budgets on the wires, scan enable tree, hold ECO
=======================================================

9.1 Diagnosis on top-h18
------------------------

* The port budgets count from the register nearest the mean clock arrival,
  which the SDC looks up when it is read. Each stage after the tree read it
  once before its wires were estimated, so the route stage's repairs
  counted from ``u_spine.tile_desc[667]``, 40.4 ps after the mean at SS and
  34.5 ps after it at FF, where a register of the spine's group 1 lies
  within 6.4 ps of the mean at both corners. The hold repair on global
  routes therefore put four buffers behind each of about 2,400 lane outputs
  (9,654 of its 20,171 hold buffers), and sign-off found those outputs
  87.8 ps short of setup at SS with 80 to 113 ps of hold in hand at FF.
  The same late reference left the issue fields 22.8 ps short of hold.
* The project's flat and view sessions read the constraints before the
  SPEF as well. Their port figures counted from a reference chosen on the
  bare tree.
* Repair alone buffered ``scan_en``, as a chain of 77 small buffers along
  the spine, and capture mode missed setup there by 784 ps.

9.2 Changes
-----------

* Each stage after the tree reads the constraints again once its wires are
  estimated or extracted (``flow/top/timing.tcl``).
* The clock tree stage gives the scan enable a tree of its own, built from
  the sinks up: 256 leaf buffers of at most 24 pins each, then 32 and 4
  larger ones, to 3,823 pins. Repair then added repeaters on the upper
  levels' long wires, 351 buffers in all (largest fanout 15).
* A hold ECO stage follows routing (``flow/top/eco.tcl``). Six sessions of
  OpenSTA time the routed top as sign-off does, in each mode at SS and FF,
  with the constraints read on the extracted wires. The edit then takes out
  hold buffers ahead of ends that miss setup at SS, where the end's hold
  slack at FF, the least over the modes, keeps 4 ps, and puts buffers in
  ahead of ends that miss hold where setup at SS covers them. It routes the
  12,232 changed nets again.
* The flat and view sessions read the wires, then the constraints, then
  the wires again.

9.3 Run top-h19
---------------

Run top-h19 starts from top-h18's global route. The route stage, reading
the budgets on its wires, now padded the tiles' inputs instead: 12,339 hold
buffers stood on them and 182 on the lane outputs. The ECO took out 7,815 and
put in 2,780, and 63 ends kept their hold miss for want of setup slack.

The table gives the flow's timing and the view sessions (``sta`` on the
top's final netlist and SPEF with the tiles' views, the reference chosen
on the wires) of both runs.

===============================  ==================  ==================
Figure                           top-h18             top-h19
===============================  ==================  ==================
Flow, setup WNS / TNS at SS      -246.6 ps / -1,030  -247.2 ps / -722
 (ns)
Flow, hold WNS at FF             -11.3 ps            -8.8 ps
View, func setup at SS           -79.1 ps, 2,596     -120.0 ps, 1,504
                                 ends                ends
View, lane outputs at SS         -57.2 to -79.1 ps   +1.6 to +37.1 ps
View, lane inputs at SS          -56.8 to -77.6 ps   -58.9 to -94.3 ps
View, func hold at FF            -21.8 ps, 60 ends   +2.7 ps
View, capture setup at SS        \-                  +408.5 ps
View, shift and capture hold FF  \-                  -24.6 ps, 62 ends
View, shift setup at SS          \-                  -1,081.9 ps
Hold buffer area                 13.86%              8.08%
Cells (no fill or taps)          76,766              68,440
SLVT share                       26.5%               24.0%
Router violations                0                   0
===============================  ==================  ==================

Top-h18's test modes were not run in the view sessions; sign-off gave it
-784 ps in capture and -1,057 ps in shift at SS (``runs/signoff.rst``,
section 11.2).

9.4 Still open
--------------

* The worst end of top-h19 at SS is ``u_pass_seq.ready_q``, -120.0 ps from
  ``issue_valid`` behind four hold buffers (165 ps). Those buffers hold the
  issue inputs in shift and capture, where the sequencer's registers stand
  later against ``shift_clk0``'s mean arrival than against ``clk``'s in the
  functional mode: with them, hold there is +1.4 ps, against +58.0 ps in the
  functional mode. The 62 issue fields that miss hold by up to 24.6 ps in
  shift and capture have no setup slack at SS for a buffer (-36.6 ps on
  ``a_vl[5]``).
* The lane inputs have no window at the top. The tile's view asks for
  165 to 174 ps of setup at SS on ``lane_in_valid``, which enables the
  input buffer's clock gate, and the inputs of tiles 4 to 7 keep
  only 4.8 to 7.1 ps of hold at FF. Each hold buffer there buys about 13 ps
  at FF for 30 to 40 ps at SS, so the top cannot meet both; the input path
  inside the tile must be shortened.
* The ring closure by the ECO's timing of the routed top: the west
  direction's sending half has +19.3 ps and its receiving half -49.4 ps,
  the east direction's +29.9 ps and -33.5 ps.
* In shift mode the lane inputs of pair 1 still count from ``shift_clk0``'s
  registers (-1,081.9 ps).

9.5 Core trees balanced in test (run top-h20, taken back)
---------------------------------------------------------

In capture at FF the sequencer's registers stood 62 ps after the mean
arrival of ``shift_clk0``'s registers, against 1 ps after ``clk``'s in the
functional mode: in test the leg's core mux takes ``shift_clk0`` over three
more trunk buffers than the copies beside the tile pairs. Run top-h20 put
two delay buffers on the shift input of every core mux that takes
``shift_clk0``, the copies and pair 0's mux, which brought their registers
within 15 ps of the leg's in test by the tree stage's estimate (42 to
56 ps before). On the routed top it did not pay:

=================================  ==============  ==============
Figure                             top-h19         top-h20
=================================  ==============  ==============
Func setup at SS, views            -120.0 ps       -144.3 ps
Issue field hold, capture, FF      -24.6 ps        -23.1 ps
Capture hold at FF, views          -24.6 ps        -61.0 ps
Hold buffer area                   8.08%           9.64%
=================================  ==============  ==============

Pair 0's tiles, later in test, now took hold buffers on their lane inputs
and on the ring inputs from tile 2, which runs on ``shift_clk1``: the lane
inputs of tiles 0 and 1 fell to -144.3 ps at SS, and tile 1's ring inputs
missed hold by 61.0 ps in capture. The issue fields gained 1.5 ps only.
The change was taken back. Balancing in test has to move the four pairs'
clocks together, not only ``shift_clk0``'s.

10 Top grid (run top-h21)
=========================

10.1 Diagnosis
--------------

Sign-off's IR check of top-h18 read 5.10% on VDD (35.7 mV at tile 3) and
4.76% on VSS (33.3 mV at tile 1) against 1.8% (``runs/signoff.rst``,
section 13.1). The check draws each tile's current, 39.8 mW or 57 mA, at
one node on each of the tile's M6 supply straps, on the tile's midline, and
feeds each rail at three points of an M9 strap under each bump. From the
midline the current had three runs to make: along M6 to the nearest M7
strap (at most 5.4 um), along M7 to the nearest M8 strap of its rail (at
most 12.5 um), and then along single 1.6 um straps of M8 (a pair every
25 um) and M9 (a pair every 50 um) to a bump, up to 25 um on each, with a
tile's whole current shared among a few of them.

To weigh the parts, the layout tool's solver (``analyze_power_grid``) ran on
the grid stage's database with each tile drawing its 39.8 mW as sign-off
places it, with sign-off's sheet and cut resistances and its feed points,
and with no current in the top's own cells. That is the tiles' part of the
figure only; on top-h18 the same set-up gave 4.98% where sign-off, with the
top's cells, read 5.10%.

==========================================  ========  ========
Grid                                        VDD       VSS
==========================================  ========  ========
top-h19: M7 10.8 um, M8 25 um, M9 50 um     4.98%     4.67%
M8 and M9 a pair every 5.556 um             2.34%     2.12%
and M7 every 5.4 um everywhere              1.62%     1.51%
or M7 every 5.4 um over the tiles only      1.37%     1.59%
or M7 every 2.7 um over the tiles only      1.24%     1.17%
==========================================  ========  ========

The meshes on M8 and M9 halve the drop. The rest lies under the tiles,
where the tiles' position against the M7 pattern moves each tile's figure
by 3 to 4 mV: the denser M7 over the tiles takes most of it.

10.2 Change
-----------

Commit c1aaf58 makes M8 and M9 meshes of 1.6 um straps, a pair every
5.556 um (nine to a bump pitch, 1.18 um apart for the deck's spacing of wide
metal), and puts M7 every 2.7 um over the tiles in their macro grid, where
the top routes no signal; pdngen takes the top grid's M7 off the tiles'
area. The bumps keep their columns and rows, and each 16 um pad feeds the
M9 straps of its rail beneath it, three points a strap.

10.3 Result
-----------

=================================  ==============  ==============
Figure                             top-h19         top-h21
=================================  ==============  ==============
Placed setup at SS, estimate       -107.4 ps       -110.5 ps
Global-route setup at SS           -97.2 ps        -104.5 ps
Global-route overflow              22 tracks       49 tracks
Final setup at SS, flow            -247.2 ps       -235.2 ps
Final hold at FF, flow             -8.8 ps         -16.8 ps
Router violations                  0               0
Hold buffer area                   8.08%           7.35%
=================================  ==============  ==============

The global route's overflow rose from 22 to 49 tracks, 31 of them on M3;
the detailed router ended with no violation. Sign-off's results on
top-h21 are in ``runs/signoff.rst``, section 14.

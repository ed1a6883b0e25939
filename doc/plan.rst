.. ==========================================================================
.. plan.rst : Scilla-VSU specification, floorplan and clocking
.. ==========================================================================

===============================
Scilla-VSU specification
===============================

Scilla-VSU is the vector slide and segment-shift unit of a 64-lane vector
core. It is built in ASAP7 for 1.47 GHz (680 ps) at the SS corner (0.63 V,
100 C), as eight identical hardened tiles in a row and a top level that
holds the sequencer, the hazard tracker, the AHB-Lite registers, the clock
muxes and the ring closure. The ports, operations and registers are
specified in ``doc/interface.rst``; this document gives the architecture,
the sizes and margins derived from it, the floorplan and the clocking.

1 Levels and sizes
==================

The unit has two hardened levels, whose names are used by the limits in
``signoff/``.

===========  =================  ================================  ================
Level        Module             Instances                         Cell estimate
===========  =================  ================================  ================
Tile         ``vsu_tile``       ``u_tile_0`` to ``u_tile_7``      30,000 each
Top          ``scilla_vsu``     one                               28,000 own
===========  =================  ================================  ================

``LANES_PER_TILE`` sets the size. It is 8, which gives N = 64 lanes and
W = 4 words per lane and register. The first full-size synthesis and the
resulting cell counts are recorded in ``runs/`` (section 11).

2 Operation
===========

2.1 Split of a slide
--------------------

A slide by k' = min(k, VLMAX) elements is split as k' = aN + s with
0 <= s < N. The destination element i of lane L = i mod N takes the source
element of lane (L - s) mod N for a slide up, one slot lower by a, or by
a + 1 where the lane index wraps (the carry lanes). Slide down mirrors this.
Viewed from a source lane, every word moves s lanes, and inside the lane
stream it moves by the byte displacement B = a x SEW / 8 = 8q + r. The carry
lanes move by B + SEW / 8. Because r is a multiple of SEW / 8, r + SEW / 8
is at most 8, so a funnel of two adjacent words with a byte offset of 0 to 8
serves both kinds of lane, and every lane of an operation shares the word
displacement q.

For a slide up, destination word j of a source lane is made from stream
words j - q - 1 and j - q. For a slide down it is made from words j + q and
j + q + 1, with zero past the last word of the group. The slide down
therefore funnels the head word of the lane's input buffer with the word
behind it, and the buffer has three entries so that one beat can launch in
every cycle with a registered ready.

2.2 Stream alignment
--------------------

The word displacement q is taken by aligning the streams. A slide up
returns its first q destination beats with no source and byte enables low,
and takes and discards its last q source beats. A slide down takes and
discards its first q source beats and returns its last q destination beats
as zeros with enables set by vstart and vl. An operation on m registers
thus takes m W + q beat slots, and q saturates at m W for k >= VLMAX. Every
operation takes exactly m W source beats and returns exactly m W
destination beats, so the next operation's stream always starts on its own
beat 0.

2.3 Segment shifts
------------------

A segment shift is a slide within aligned segments of G = 2 to 64 elements,
with the elements that would cross a segment edge masked. At 64 lanes G
divides N, so a segment never spans two slots, a = 0 and s = k, and a
segment shift is a pure inter-lane shift. The masks depend only on
i mod G = L mod G, so each lane's segment masks are constant for the whole
operation.

3 Tile
======

3.1 Pipeline
------------

The tile is a streaming pipeline of eight lanes. All tiles take the same
beat in the same cycle, so the ring needs no arbitration. Its stages are
listed below.

===============  ====================  ===============================================
Stage            Module                Work
===============  ====================  ===============================================
Lane input       ``vsu_lane_in``       three-entry buffer a lane, registered ready
Rotate and mask  ``vsu_rotate``        byte funnel, byte enables, zero fill
Butterfly        ``vsu_butterfly``     rotation by 1, 2 and 4 lanes inside the tile
Hop router       ``vsu_hop_router``    eastbound and westbound link registers
Lane output      ``vsu_lane_out``      insertion delay line and output register
Tile control     ``vsu_tile_ctrl``     descriptor queue, slot sequence, pacing
===============  ====================  ===============================================

Rotate amounts and mask bounds reach every byte of the tile's 512 bits, so
the tile control keeps a registered copy of them for each lane, computed one
stage ahead of their use.

3.2 Constant latency
--------------------

A word crosses 0 to 4 link registers, and one more if it passes the closure
in the top. The lane output places each arriving word into a per-lane delay
line at the position given by the register count of its path, so that every
word is presented the same number of cycles after its beat was launched.
Two words that reach a lane in the same cycle come from different beats and
so enter different positions. Words therefore never overtake each other at a
lane, and an operation never waits for the previous operation's words to
drain (findings R2 and S4 of ``doc/design_review.rst``). The
price is five delay stages of 72 bits a lane.

3.3 Latency
-----------

Latency counts from the cycle in which the later of the source words that
supply a destination word's bytes is taken to the cycle in which the word
is presented.
The longest path holds nine registers: the input buffer, the rotate and
butterfly registers, four link registers, the closure and the output
register. Every word is timed to that path, so the latency of a word whose
beat launches at once is nine cycles. A beat may wait for its launch slot
while the previous beat's spacing runs out, at most S - 1 = 4 cycles, and
the input buffer's ready is held so that no taken word waits longer. The
worst latency is thus 14 cycles, equal to the target.

A carry lane of a slide up whose byte offset r + SEW / 8 is 8 takes its
whole word from the source word before the one that the other lanes need.
Launched with its beat, that word would have waited a whole beat spacing
already and reached 17 cycles at d = 32. In a slide up with H >= 2 such
lanes therefore run one beat ahead of the others (lead lanes, finding S10).
The tile launches one beat more, at the start, in which only the lead lanes
take part, and the lead lanes sit out the last launch. A per-word live bit
travels with the controls, so that a word that sits out takes no link slot
and is not delivered. The extra launch costs one beat slot an operation.

A second closure register stage was studied (finding S7) and rejected. It
adds a cycle to the constant latency and to the spacing of far beats, and
the last word of a far slide down takes its bytes from the last source word,
which the beat before already needed, so it would wait a beat spacing of
six cycles: 1 + 6 + 9 = 16 cycles, over the target. Lead lanes cannot help
there, because that lane needs the same source word for two destination
words.

4 Ring and pacing
=================

4.1 Routing
-----------

Each word is routed east or west, whichever is shorter, over the lane
distance d = min(s, N - s), at most N / 2. Inside the tile the butterfly
rotates the words by d mod 8 lanes. A word whose lane index wraps inside the
tile needs one hop more than the others, so a beat's largest hop count is
H = ceil(d / 8), at most 4. The link from tile t's east edge enters tile
t + 1's west edge. Between tile 7 and tile 0 the link runs along the spine
through the closure register in the top (``vsu_ring_closure``), which passes
every field unchanged and counts as one more register.

Each link carries one slot per lane and direction. A slot holds 64 data
bits, 8 byte enables, a 4-bit hop code and a 3-bit delay code, so each
tile edge has 2 x 8 x (64 + 8 + 4 + 3) = 2 x 8 x 79 = 1,264 link pins.

The hop code is a thermometer code. Bit k is set while at least k + 1 link
registers remain, counting the one that holds the word, and an empty slot
reads zero. The receiving tile delivers the word when bit 0 alone is set
and passes it on when bit 1 is set, with the code shifted down by one bit,
so that each choice takes a single gate behind the link pins. The delay
code is the word's position in the destination lane's delay line, from 0
to 4.

4.2 Spacing rule
----------------

A word injected into tile t's link register at cycle c occupies tile
t + j's link register at cycle c + j, or c + j + 1 once it has passed the
closure. A later beat injects into every tile's link register in its launch
cycle, so it may not launch in any cycle in which an earlier word still
sits in a link register. For a word of h hops those cycles are c + 1 to
c + h - 1 + 1. Hence the gap after a beat must be at least 1 for H <= 1 and
H + 1 for H >= 2. The rule holds across operation boundaries whatever the
next operation's direction. It is checked by the ring model in
``doc/models.rst``, which also shows the counterexample of the plan's first
rule (spacing from the smaller hop count).

4.3 Rate
--------

The rate with the lanes keeping up follows from the spacing rule.

==========  ===  =========================  ==========================
d           H    Cycles a beat              Cycles a register (W = 4)
==========  ===  =========================  ==========================
0 to 8      0-1  1                          4
9 to 16     2    3                          12
17 to 24    3    4                          16
25 to 32    4    5                          20
==========  ===  =========================  ==========================

Any two cuts of the ring are crossed by 32 slots a cycle, so a slide by
N / 2 needs at least two cycles a beat even with both directions in use.
Reaching four cycles a register at d = 32 would need about 2,400 link pins
a tile edge, twice what the edge holds (section 9.2). The unit uses one
direction per operation, so far slides run at 2.5 times the ring's bound.
Both shortfalls are listed as misses.

5 Top
=====

The top holds the logic in the west leg and the pipelines in the spine.
Its modules are listed below.

=========================  ====================================================
Module                     Work
=========================  ====================================================
``vsu_pass_seq``           takes operations, checks them, computes the descriptor
``vsu_hazard``             eight-pass tracker, credits in pass order
``vsu_ahb_regs``           AHB-Lite slave and the core register file
``vsu_spine``              descriptor, reset and completion pipelines
``vsu_ring_closure``       closure registers of the ring
``vsu_clock_mux``          clock mux wrapper
``vsu_clock_gate``         clock gate wrapper (ICG with test enable)
``vsu_sync``               two-flop synchronizer wrapper
=========================  ====================================================

The sequencer sends each legal operation's descriptor to all tiles once,
through the spine, with the same latency to every tile. Each tile queues up
to eight descriptors and paces its own beats from its actual launches, and
launches a beat only when every lane of the tile holds its operand words.
Since every tile sees the same descriptors and the same lane valids, the
tiles stay in step without a handshake between them.

The spine has three register stages each way. The first two are shared by
each pair of tiles and are spread along the row towards it, and the third
sits beside each tile. The synchronized core reset follows the same stages,
each with a reset register of its own, so that no reset wire spans more
than one stage, and only valids and hop codes are reset. The reset's third
stage is the tile's own first register. The tile's reset input clears its
lane ready and valid registers a cycle ahead of the rest of the tile, and
the sequencer and the tracker clear their ready and credit registers from a
copy of the top's reset one stage ahead, so that no port takes a transfer
at an edge at which the logic behind it is reset.

6 Ports and budgets
===================

6.1 Top level
-------------

The port budgets are shares of the period of the clock that times the
port, in every mode. They are derived as follows.

==========  ========  ========  ==================================================
Interface   Budget    Delay     Reason
==========  ========  ========  ==================================================
Lanes       35%       238 ps    the lanes' own register and wire to the tile edge
Issue       50%       340 ps    the sequencer in the notch is next to the leg
Credits     55%       374 ps    as issue, one more gate on the consumer side
AHB-Lite    45%       900 ps    fabric interconnect ahead of the slave
Scan        40%       2 ns      tester skew and pad delay at 200 MHz
==========  ========  ========  ==================================================

Behind the tree each budget counts from the register nearest the mean clock
arrival of its clock, which the constraints look up when they are read. The
flow reads them again once a stage's wires are estimated or extracted, since
a lookup on the bare tree took a register 35 to 40 ps from the mean. The
routed top then passes a hold ECO that is timed as sign-off times it, one
mode and corner a session, with the budgets' reference that sign-off takes,
which leaves the tiles' clock pins out of the registers: a clock that
reaches only tiles, as ``shift_clk1`` to ``shift_clk3`` do, counts from its
bare edge. The ECO takes out each hold buffer without which every end that
it reaches keeps 4 ps of hold at SS, TT and FF, first those ahead of ends
that miss setup at SS; replaces a chain of more buffers than one repeater
every 80 um would need, ahead of an output that misses setup, by such
repeaters; and puts buffers in where hold misses at any corner, as many as
setup at SS has room for. Flat timing takes the reference that the top's
timing on the tiles' views finds.

In both test modes the lane ports of each pair count from the pair's own
clock, the inputs from its falling edge, since the tester changes them
midway between the pair's edges. The other ports of the test modes count
from ``shift_clk0``, or for the scan ports from their pair's clock.

6.2 Tile boundary
-----------------

Every tile port other than the lanes is driven by a register and ends in a
register, on the same clock, so each crossing has one cycle for a
clock-to-output, a wire across a channel or along the spine and a setup.
The budgets used by the tile's constraints are as follows.

==================  ========  ========  ==========================================
Ports               Input     Output    Basis
==================  ========  ========  ==========================================
``lane_*``          35%       35%       the top-level budget, no top logic between
``*_rx_*``          50%       \-        launched by the neighbour's register
``*_tx_*``          \-        70%       captured by the neighbour's register
``ctl_*``           50%       \-        spine register to tile register
``rst_n``           30%       \-        reaches every register of the tile
``done_*``          \-        60%       tile register to spine register
``tile_id``         5%        \-        strapped, never switches
``scan_*``          40%       40%       the top-level budget
==================  ========  ========  ==========================================

A link bit leaves its register through an inverter (the scan flop has an
inverted output only), which drives the pin as the port's buffer. Both are
placed against the edge at the pin's height, so the 30% left inside the
sending tile covers them, and the ring closure in the top gains what the
tile no longer spends. The receiving tile keeps 50%, because a passing word
crosses the whole tile to the far link register, and the codes of an
arriving word pass the delivery decode and a clock gate enable ahead of the
lane's delay line (run tile-b7, ``runs/tile-links.rst``).

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below.

================  =========  ==========  =====================================
Clock             Period     Modes       Use
================  =========  ==========  =====================================
``clk``           680 ps     func        core: tiles, sequencer, tracker
``hclk``          2 ns       func        AHB-Lite slave, asynchronous to clk
``shift_clk0``    5 ns       test        tiles 0 and 1, the top's registers
``shift_clk1``    5 ns       test        tiles 2 and 3
``shift_clk2``    5 ns       test        tiles 4 and 5
``shift_clk3``    5 ns       test        tiles 6 and 7
================  =========  ==========  =====================================

The uncertainty is 20 ps for setup and 8 ps for hold, with a 5% derate on
cells and nets, early and late. The tile's timing views are written with the
tile's derates on. The view writer applies them to the views' setup and hold
checks but not to their delay arcs (clock insertion and clock to output), so
the top's cell derates fall on the tile instances as on every other cell: a
cell delay derate does not act on a timing check, so each arc and each check
carries 5% OCV once. The skew targets in the functional mode are 60 ps within
a tile and 120 ps across the unit.

Each tile pair has a clock mux, selected by ``test_mode``, and the top has
two, for the core and the fabric. Beside each pair's mux stands a copy of
the core mux, which clocks the spine's registers of that pair's group and
the closure register above it (finding S9). A register of the spine and the
tiles that it talks to then share their clock path up to the pair, so the
derates fall only on the trees below the two muxes. In test every copy
passes ``shift_clk0``, so the top still shifts with the first pair. Each
tile has the single clock port ``clk``. The clock gates are the kit's ICG
cell, with its test enable on ``scan_en``.

The trees behind the muxes are balanced at SS by chains of delay buffers at
their roots, timed on a global route of the whole top, with two exceptions.
Each direction's closure registers hang on a root of their own beside their
copy's mux and are clocked early, the eastbound ones by 45 ps and the
westbound ones by 65 ps, so that the sending and receiving halves of each
direction come out about even (useful skew; the figures come from OpenSTA's
timing of run top-h24a's final netlist, ``flow/top/settings.tcl``). The
fabric's tree is balanced in test, where it takes ``shift_clk0`` like the
core registers whose data it reads; in the functional mode ``hclk`` is
asynchronous to ``clk``, and only the crossings' bounds, which ignore
latency, join the two. In test each mux then takes its
shift clock over a trunk of its own, so chains of the same delay buffers on
the muxes' shift-clock inputs, which only test passes, give every tree in
test the arrival at FF that it has in the functional mode, less one common
offset, with the four shift clocks timed together as capture pulses them.
Test times only hold, and the ports' and the links' hold at FF is set in
the functional mode, where setup at SS bounds it; trees balanced to one
arrival at FF in test cost the issue fields 47 ps of hold against the
functional mode (run top-h24b).

7.2 Modes
---------

The modes are fixed by name.

==========  =====================================  ===========  =========
Mode        Clocks                                 test_mode    scan_en
==========  =====================================  ===========  =========
func        clk 680 ps, hclk 2 ns, asynchronous    0            0
shift       shift_clk0 to 3, 5 ns, rising at 0,    1            1
            1.25, 2.5 and 3.75 ns
capture     shift_clk0 to 3, 5 ns, one edge        1            free
==========  =====================================  ===========  =========

``scan_en`` is left free in the capture mode and in the flow's repair
constraints, and is timed there as a scan input, so that the scan paths
behind clock gates and the enable's own buffer tree are timed.

7.3 Resets
----------

Both domains reset synchronously. ``rst_n`` passes a two-flop synchronizer
and reaches the tiles through the spine pipeline. ``ahb_hresetn`` is the
fabric's synchronous reset with no synchronizer, because AHB-Lite releases
it on an ``hclk`` edge and a slave cannot refuse the first transfer after
it. What each reset does alone is given in ``doc/interface.rst``, section 7.

7.4 Scan
--------

Scan is full scan with the kit's muxed-scan flip-flop, which has an inverted
output only, so the chains invert between stages. The chains stay inside a
level, hold at most 1,000 flops, and are balanced within 5% over the whole
unit. A chain of the top never mixes the core and fabric trees without a
lockup latch, and no chain ends on a synchronizer's first stage.

Every scan port is on the leg's west edge, so each of the top's chains is a
loop that starts and ends there: the top's flops are cut into one band a
chain by height, and a chain runs east through the lower half of its band
and back west through the upper half.

``scan_en`` has a buffer tree of its own in the top, built in the clock tree
stage from the sinks up. Groups of at most 24 scan pins, split across the
longer side of their box, each get a buffer at their centre. These buffers
are grouped in the same way, at most ten a group, level by level, until the
port drives no more than ten.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an L. The tiles sit in a row at the south, tile 0 at the
west, with their lane pins on the die's south edge in lane order. The spine
runs above the row and carries the closure, the descriptor broadcast and the
completions. The leg on the west spans the full height and rises above the
spine, and its east edge there faces the vector sequencer in the notch,
which holds the issue and credit pins. AHB-Lite and scan pins are on the
leg's west edge. The router takes only rectangles, so the notch is a
placement and routing blockage on every layer, and the project's own
floorplan check counts the L.

8.2 Sizes
---------

The first estimate of each region is given below, with its basis. The
synthesized figures replace it in section 11.

=========================  ==========  ======================================
Region                     Size        Basis
=========================  ==========  ======================================
Tile                       103 x 103   cell area at 62% utilization
Channel between tiles      8 um        straight link wires, hold buffers
Closure channels           35 um       1,264 link wires turning north, at
                                       each end of the row
Spine                      120 um      1,300 wires along the row, spread
Leg                        60 um       the top's logic at about 50%
=========================  ==========  ======================================

The synthesized tile of revision B (36,763 cells) at 62% starting
utilization gives a tile of 103.3 x 103.4 um, against the first estimate of
80 x 80 um. The outline follows from it, west to east and south to north,
with every edge snapped to the site and track grids.

=============================  ===========  ==================================
Part                           Size (um)    Basis
=============================  ===========  ==================================
Leg                            60.0         the top's logic at about 50%
West closure channel           35.0         closure wires turning to tile 0
Tiles and channels             889.6        8 x 103.3 and 7 x 9.0
East closure channel           35.0         closure wires turning to tile 7
Die width                      1,019.6
Pin gap under the tiles        8.6          lane pins and their port buffers
Tile                           103.4
Spine                          120.2        closure spread over its height
Leg above the spine            20.3         issue and credit pins on the notch
Die height                     252.5
=============================  ===========  ==================================

The die's bounding rectangle is therefore 1,019.6 x 252.5 um, or
257,405 um2, and the L outline, less the notch of 959.6 x 20.3 um, is
237,974 um2. With the spine of 72 um of the first routed runs it was
207,750 and 188,330 um2.

Each closure channel carries the 1,264 link wires of the closure between
the spine and its end tile on the vertical layers M3, M5 and M7. Their pitches of 36,
48 and 64 nm give 64 tracks a micron, so 35 um at 55% use holds them. The
spine carries the same 1,264 wires and the descriptor and completion buses
along the row on M2, M4 and M6 (36, 48 and 64 nm). The first estimate of
45 um, at about 45% use of their tracks, overflowed in global routing by
1,867 tracks (run top-g0), because the lower layers lose most of their
tracks to the spine's own cells and pins. At 72 um, with the closure wires
spread over the whole spine, the overflow falls to 186 tracks (run top-g1),
and to 17 with the second closure channel (run top-g2). The spine is now
120 um high. The closure wires run side by side the whole length of the row
and switch together, so each one's delay depends on how densely its
neighbours are packed: at 72 um they filled the M4 and M6 tracks and fell
to M2, and the halves' sums improved from -251 to -349 ps to -109 to
-175 ps at 120 um (runs top-h1 and top-h6).

The closure register was meant to sit near the middle of the row, so that
each half would be about 350 um and fit a cycle. With the wider tiles each
direction crosses about 1,150 um in two cycles. Its registers now stand in
a column by their pins' height 70 um off the middle, each wire runs at its
register's height, and repeaters stand every 60 um (``runs/top-revb.rst``,
finding S7). The closure turned over the leg at
its west end until it had a channel of its own there (finding S8).

8.3 Pins
--------

A tile's east and west edges each hold 1,264 link pins on the horizontal
layers M4 and M6. On an 80 um edge, pins on every second track give 833
sites on M4 and 625 on M6, so the links use 87% of the 1,458 sites. The tile may grow
taller, still near-square, if pin access fails. The south edge holds
8 x 139 = 1,112 lane pins on M5 and M3, 57% of their sites at the same
spacing. The north edge holds the descriptor, reset, completion, tile index
and scan pins.

8.4 Layers and power
--------------------

Tiles route on M1 to M6 and the top on M1 to M7. Each tile has its own grid
up to M6. The top's grid rises through M7 to M8 and M9, fed from a bump
array at 50 um pitch: one bump stands on each site, VDD and VSS alternate
along rows and columns, and each bump's pad, 16 um wide, lands on the M9
straps of its rail beneath it. M8 and M9 carry
no signal and are dense meshes of 1.6 um straps, a pair every 5.556 um
(nine to a bump pitch). M7 runs at a pair every 10.8 um in the spine and
the leg, where the top also routes signals on it, and every 2.7 um over
the tiles, which take their supply from their M6 straps through it. A
sparser grid, M8 at 25 um and M9 at 50 um, left the top's drop at 5.1% in
sign-off's IR check (run top-h18), most of it on runs of up to 25 um along
single M8 and M9 straps. The static IR target of 3% at 1.25 times each mode's
peak is split as 2.4% at the peak itself, 0.6% for the tile and 1.8% for the
top, since the drops of the two levels add.

9 Verification
==============

The reference model ``model/vsu_model.py`` gives every destination byte and
enable from the operation and the source group, with the slot counts, the
rate and the credits. The self-checking testbench ``tb/vsu_tb.sv`` is
written from this specification and checks the RTL and the netlists against
its own scoreboard and the model's directed cases in ``tests/cases``. Its
runs are listed in ``tb/runs.txt``, and each review finding's run is named
in ``doc/design_review.rst``. Two Murphi models check the ring and the
sequencer and tracker before their RTL (``doc/models.rst``).

10 Sign-off
===========

Each level is judged by the sign-off command with its configuration in
``signoff/``. The targets that the command does not measure are covered by
the project's own scripts in ``scripts/`` and listed with their results in
the README.

11 Synthesis and area
=====================

The figures of the first full-size synthesis are recorded in ``runs/``.

.. ==========================================================================
.. top-p1.rst : first placement of the top level
.. ==========================================================================

=====================
Top placement, top-p1
=====================

The first placement of the top (die 1,008 x 180 um, tiles at a pitch of
114 um with 8.6 um channels, the closure channel of 35 um, the spine 45 um
high, the leg 60 um wide) used a provisional tile view taken from a tile
placement that had not met timing. It missed 680 ps by about 420 ps, with a
TNS of -845 ns. Hold was +15 ps with ideal clocks. The failing paths fell
into four groups.

=================================  ==========  ======================================
Group                              Worst (ps)  Cause
=================================  ==========  ======================================
core reset broadcast               -419        one synchronized reset to all eight
                                               spine chains, about 2,000 loads over
                                               1 mm in one cycle
ring closure                       -270 to     each half about 500 um, not the
                                   -400        planned 350, since the tile is
                                               105 um wide
descriptor and completion spine    -210 to     sequencer to the far tiles about
                                   -440        750 um in one stage
tile pins                          -159        lane_in_valid through the port
                                               buffers; links between tiles
=================================  ==========  ======================================

The leg holds 1,567 um2 of the top's own cells and is 14.5% full. The die
and the tile pitch follow from the tile's real size, 105 x 105 um against
the planned 80 x 80 um.

The fixes are a registered reset tree along the spine with resets only on
the bits that need them, three spine stages placed along the row, upper
layers for the closure wires, and the link budgets of the tile. The latency
bound of 14 cycles, met exactly, rules out a second closure register.

.. ==========================================================================
.. tile-placement.rst : tile placement at 680 ps
.. ==========================================================================

=====================
Tile placement
=====================

1 Run tile-p1
=============

The first placement of the full-size tile (103 x 103 um, 62% starting
utilization, 68% placed) missed 680 ps by 52.8 ps, with 1,643 failing
endpoints. Almost all ran from the link inputs through the binary hop-count
decode into the output delay lines, across about 150 um of the tile.

::

   Startpoint: east_rx_hops[3] (input port clocked by clk)
   Endpoint: g_lane_out[1].u_lane_out.slot_word[311]$_DFF_P_
      340.0  340.0 ^ input external delay
       65.1  429.5 v _36307_/Y (OR3x2_ASAP7_75t_SL)
       49.2  478.7 v _36567_/Y (OR4x2_ASAP7_75t_SL)
      125.4  679.3 v _38225_/Y (AO332x1_ASAP7_75t_SL)
                             -52.8   slack (VIOLATED)

The placement stage ran only electrical repair, so the drivers on these
paths were left at the sizes that synthesis chose for short wires.

2 Fixes
=======

Two fixes followed. The placement stage now runs setup repair at the slow
corner after electrical repair (run tile-p2). The RTL then replaced the
3-bit hop count with a 4-bit thermometer, so that deliver and pass are one
gate each, and built the delay-line select from the deliver bit and a short
wait decode (run tile-p3). The raw ``lane_in_valid`` no longer runs deep
into the tile control.

3 Results
=========

The runs compare as follows.

=======  ==========  ========  ===========  =================================
Run      Commit      WNS (ps)  TNS (ps)     Worst path
=======  ==========  ========  ===========  =================================
tile-p1  5e2390d     -52.8     -26,111      east_rx_hops to slot_word
tile-p2  a154853     0.0       0            east_rx_hops to slot_word
tile-p3  b2429fa     0.0       0            west_rx_hops to slot_word, +26
=======  ==========  ========  ===========  =================================

In tile-p3 the worst paths are the link inputs into the delay line
(+26.0 ps) and the link outputs (+28.3 ps). The clock tree, routing and
hold are not run yet, so these figures are estimates from placement.

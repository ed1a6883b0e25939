.. ==========================================================================
.. tile-links.rst : tile link ends and timing views, revision B
.. ==========================================================================

==============================
Tile link ends and views
==============================

1 Rebuild, run tile-b1
======================

The tile was synthesized again from the revised RTL, which adds lead lanes to
the tile control, a live bit for each word through the butterfly and the hop
router, and one descriptor bit. Synthesis gave 36,763 cells and 10,467
registers (36,218 and 10,407 before). With the flow and budgets of run
tile-r3 the route stage stopped at its gate on global-route slack, -72.4 ps
against the bound of -68 ps. Every failing end was a tx pin.

::

   Startpoint: u_router.g_link[0].east_data[13]$_DFF_P_
   Endpoint: east_tx_data[13] (output port clocked by clk)
     2    2.7   42.9  100.7  339.4 v u_router.g_link[0].east_data[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   21.2   83.9  111.7  451.1 ^ rebuffer1666/Y (INVx3_ASAP7_75t_SL)
     1   10.5   60.9   71.6  522.7 ^ output6393/Y (BUFx2_ASAP7_75t_SL)
                                -72.4   slack (VIOLATED)

Timing-driven placement spreads registers along long paths, and a passing
word crosses the whole tile between its rx pin and the tx pin on the far
edge. The link registers therefore sat inside the tile, and each tx inverter
drove 15 to 21 fF of wire to its port buffer. Read with 75% of the period
outside at both link ends, the same layout missed by 177 ps at the tx pins
and by 232 ps at the rx pins.

2 Link ends
===========

The tx side was changed first. Each link register and the inverter behind
its QN are placed against the edge at the height of their tx pin before
global placement and held there while it runs, and a strip 6 um wide along
the edge keeps them near it afterwards. The output buffers that placement
puts on the tx pins are taken out again, so the inverter drives the pin and
stands as the port's buffer. The strip alone (run tile-b2) kept the registers
near the edge but not at their pins' height, and a buffer still drove 16 fF
to the pin. Placed at the pins' height (run tile-b3), the worst tx end was the
bare register and inverter, -7.3 ps at 75% outside before sizing.

The rx side could not follow to 75%. Behind an rx pin lie the pass choice,
which selects 75 link register inputs and enables their clock gate on the far
edge, and the delivery decode of the hop and wait codes, which selects one of
five 72-bit slots of the lane's delay line and enables the delay line's
clock gate. At 75% the delivery paths missed by 143 ps at placement with ideal
clocks.

::

   Startpoint: west_rx_hops[29] (input port clocked by clk)
   Endpoint: g_lane_out[7].u_lane_out.slot_word[134]$_DFF_P_
                      510.0  510.0 v input external delay
     1    2.7   20.0    5.0  515.0 v west_rx_hops[29] (in)
     1   10.0   20.4   26.2  541.2 v input6196/Y (BUFx6f_ASAP7_75t_SL)
     2    4.8   15.8   18.6  559.8 ^ remap8676/Y (INVx8_ASAP7_75t_SL)
     1   12.4   39.1   39.6  599.4 ^ remap10025/Y (AND2x4_ASAP7_75t_SL)
     5   10.3   26.1   25.4  624.8 v rebuffer3698/Y (INVx8_ASAP7_75t_SL)
     2    9.8   25.3   36.8  661.6 v remap10057/Y (OR2x6_ASAP7_75t_SL)
     5    6.9   22.0   18.2  679.9 ^ rebuffer9299/Y (INVx5_ASAP7_75t_SL)
     2   10.5   22.8   13.2  693.1 v rebuffer9300/Y (INVx6_ASAP7_75t_SL)
    11    9.0   26.0   24.7  717.7 ^ rebuffer9302/Y (INVx5_ASAP7_75t_SL)
     1    1.1   25.4   42.5  760.2 ^ _47724_/Y (AO332x1_ASAP7_75t_SL)
                             -142.6   slack (VIOLATED)

At 60% (run tile-b4) placement came within 32 ps, but each lane's link pins
were spread by the pin placer over 70 to 90 um of the edge, so the pass
choice of a lane fanned out along the whole edge after crossing the tile.
The lane's link pins now take one stretch of each edge, in the lane order
0, 7, 1, 6, 2, 5, 3, 4 from south to north, which puts the lanes whose
arriving words cross the whole tile to their lane output nearest the lane
pins. Placement then met 680 ps (run tile-b5, -0.6 ps), but after the clock
tree the clock gate enables behind the rx pins missed by 96 ps. A gate's
clock pin sits 85 to 96 ps ahead of its registers' and its setup at SS is
45 to 84 ps, so an enable behind an rx pin has about 100 ps less than a
register input. Repair took the target for out of reach and left the
control paths at -113 ps. The rx share therefore stays at 50% (run tile-b6),
where the tree stage met setup.

At 75% outside, the tx pins then missed by 80 ps on global routes (run
tile-b6), because hold repair put about 100 ps of buffers between register
and pin. A tx pin holds the 27.2 ps floor by its own hold check, with 8 ps
of hold uncertainty and the derates on the reference register, and the edge
registers were clocked 5 to 12 ps ahead of the mean at FF. The path from the
register's clock to the pin must thus last about 48 ps at FF, which with
these cells is 120 to 130 ps at SS, all that the 75% share leaves once the
uncertainty and the derates are taken. The tx share is therefore 70% (run
tile-b7), which routed with the figures of section 4.

The runs compare as follows. Slack is the flow's own estimate of setup at
SS, and the tree and global-route figures are taken after hold repair.

=======  ==========  ======================================  ========  ========  ========  ===============
Run      Outside     Change                                  Placed    Tree      Global    Final setup /
         tx / rx                                                                 route     hold (ps)
=======  ==========  ======================================  ========  ========  ========  ===============
tile-b1  60% / 50%   revised RTL, flow of tile-r3            0.0       -41.9     -72.4     stopped
tile-b2  75% / 75%   link registers in edge strips, no       -137.3    \-        \-        \-
                     tx port buffers
tile-b3  75% / 75%   registers at their pins' height         -142.6    \-        \-        \-
tile-b4  75% / 60%   rx share                                -31.9     -133.1    -136.9    stopped
tile-b5  75% / 60%   link pins grouped by lane               -0.6      -113.5    -112.9    stopped
tile-b6  75% / 50%   rx share                                0.0       +1.4      -77.0     stopped
tile-b7  70% / 50%   tx share                                0.0       -24.1     -41.7     -33.5 / +0.2
=======  ==========  ======================================  ========  ========  ========  ===============

Runs tile-b2 and tile-b3 were judged at placement only. Sign-off reads run
tile-b7 better than the flow does. Its setup slack at SS is +21.9 ps on the
tx pins and +23.8 ps on the delay line's clock gate enable, and its hold
slack at FF is +18.1 ps on the tx pins (section 4).

3 Timing views
==============

The top applies its own 5% derates to the tile's view, so the view is now
written after the tile's derates are taken off. The insertion delay of the
tree stays in the arcs, and each corner is still written in a session of its
own. The SS views compare as follows, read at a clock and data slew of
20 ps and a load of 10 fF. Clock to output counts from the tile's clock pin.

==============================  ================  ================  ==========
View                            east_tx clock     east_rx setup     Minimum
                                to output (ps)    (ps)              period (ps)
==============================  ================  ================  ==========
tile-r3, derates on             375.2 to 452.4    -67.9 to 142.2    698.4
tile-b7, derates on             334.7 to 381.0    2.6 to 114.4      665.5
tile-b7, derates off            334.6 to 380.9    -14.9 to 100.0    626.9
==============================  ================  ================  ==========

Taking the derates off lowers the setup checks of the rx pins by 14 to
18 ps, their hold checks by about 11 ps and the minimum period by 38.6 ps
(5.8%). The clock-to-output arcs do not change, since the timing model
writes them without derates in either case. The insertion delay of the SS
view is 183 to 220 ps, so the tx pins of run tile-b7 change 115 to 164 ps
after the registers' clock, against 153 to 233 ps in run tile-r3. The west
edge gives 339.1 to 383.5 ps and -22.9 to 87.7 ps. With the top's derate the
minimum period reads 658 ps, under the 680 ps period.

4 Results
=========

Run tile-b7 gives the results below.

===================================  ==========================================
Item                                 Result
===================================  ==========================================
Setup at SS, flow                    -33.5 ps, TNS -17.9 ns, tx pins of the west edge
Hold at SS and FF, flow              met, worst +0.2 ps at FF on a tx pin
Setup at SS, sign-off                +21.9 ps (tx pins), +23.8 ps (rx to a clock gate)
Hold at FF and SS, sign-off          +2.8 ps and +14.5 ps (scan paths)
Router violations                    0
Equivalence of the final netlist     pass
Cells                                49,800 without taps and fillers
Hold buffers                         6.65% of cell area (under 7%)
SLVT share                           20.1% of cells (at most 35%)
Functional skew                      22.7 ps at SS, 11.8 ps at FF
===================================  ==========================================

The sign-off command's slack, electrical, clocks and sdc checks on run
tile-b7 gave these lines, in 85 minutes, most of it in the constraint audit
of the capture mode.

::

   PASS  electrical   19 of 19 items passed, 500 s
   PASS  slack        45 of 45 items passed, 501 s
   PASS  clocks       15 of 15 items passed, 5117 s
   PASS  sdc          29 of 29 items passed, 5124 s
   figures: period_ns=0.68 setup_slack_ns=0.021913 hold_slack_ns=0.002776
   output_setup/func/SS  0.021913 ns, u_router.g_link[0].west_data[55]$_DFF_P_/QN to west_tx_data[55]
   setup/func/SS         0.023796 ns, east_rx_hops[29] to g_lane_out[7].u_lane_out.u_gate.u_icg/ENA
   output_hold/func/FF   0.01814 ns, u_router.g_link[0].west_data[19]$_DFF_P_/QN to west_tx_data[19]
   hold/func/FF          0.002776 ns, u_router.west_tx_hops[15]$_SDFF_PP0_/QN to u_router.g_link[3].west_data[24]$_DFF_P_/SI
   port_skew/func/SS/clk 0.0080816 ns (at most 0.034); 0 of 5958 port registers over

The clock skew at sign-off is 14.6 ps and the tree's mean latency 214 ps at
SS.

5 Not done
==========

Link shares of 75% at the rx pins and at the tx pins were not met, for the
reasons in section 2. A larger rx share needs fewer gates behind the rx pins
or a later clock at the clock gates of the delay lines and the link
registers. A full sign-off run was not made, and the top was not rebuilt on
the new views.

.. ==========================================================================
.. top-closure.rst : closing the top at placement and global route
.. ==========================================================================

=====================================
Top placement and global route
=====================================

1 Placement
===========

After run top-p1 (WNS -419 ps) the top's reset, spine and closure were
reworked, judged by the placement estimate at SS in the functional mode
(run top-p2, commit 98f3b5e).

======================================================  ==========  ===========
Change                                                  WNS (ps)    TNS (ps)
======================================================  ==========  ===========
top-p1, provisional tile view                           -419.4      -844,621
registered reset tree, three-stage spine, resets only   -400.2      -544,033
on valids and hop codes, top scan swap and stitch
BUFx12f repeaters every 65 um on the closure nets       -178.6      -301,398
repeaters kept from repair, fast receive halves         -202.4      -195,343
repeater at each tile pin, hazard compares registered   -130.4      -103,003
completions
falling-edge lockup flops in place of DLLx1, fast       -105.1      -75,928
closure registers
fabric flops inside chain 0 (top-p2)                    -102.8      -76,047
======================================================  ==========  ===========

The worst path of top-p2 is the closure's send half from tile 7,
``east_tx_data`` to the closure register, 695 um with a launch of 170 ps
inside the tile.

2 Global route
==============

The placement estimate takes one wire resistance for every net. Run top-g0
judged top-p2 at global route instead, with parasitics from the routed
layers.

::

   global route, top-p2:  WNS -1,129 ps, TNS -1,208 ns, overflow 1,867 tracks on 1,126 edges

The 1,264 closure wires had been packed into a 14 um band of the 45 um
spine. They detoured onto M2 and zig-zagged, and the spine overflowed.
Keeping the closure nets to M6 and M7 alone gave the same routes. The fixes
of run top-g1 (commit 74a6247) followed from the congestion map.

================================================  ===========  ==============  ============
Change                                            Placed WNS   Global route    Overflow
                                                  (ps)         WNS (ps)        (tracks)
================================================  ===========  ==============  ============
top-p2 (98f3b5e)                                  -102.8       -1,129          1,867
sequencer ready from registers                    -108.6       -1,096          1,670
spine 72 um high                                  -108.6       -965            138
closure wires spread over the spine and the leg   -244.5       -262            193
repeaters every 100 um, repair after global       -306.6       -264            261
route
west closure wires turn over the leg (top-g1)     -311.8       -275            186
================================================  ===========  ==============  ============

The placement estimate prices the spread routes badly, so the closure is
judged at global route from here on. In top-g1 the closure accounts for
143 of the 144 ns of TNS.

3 Remaining paths
=================

The worst paths of top-g1 at global route are the closure's send halves
(-254 ps on ``west_out_be``, -223 ps on ``east_out_data``, about 1 ps a
micron of wire), the hop codes into the tiles (-170 and -155 ps, since the
tile's receive setup is about 333 ps), and one spine stage left on a
724 um detour by the repair after global route (-275 ps).

4 Next
======

Two changes to the tile's link budgets are expected to give most of the
gap: an output budget of 85% on the link outputs, so that the tile drives
each pin straight from its register (about 100 ps on each send half), and
an input budget of 75% on the hop and delay codes (about 180 ps). With the
closure register back near the middle, about -60 ps would remain on each
half. A second closure register would close the wire but adds a cycle to
every word through it and to the pacing of far slides, which the latency
bound of 14 cycles, met exactly today, does not allow. Detailed routing,
hold with a clock tree and the equivalence proof of the top were not run.

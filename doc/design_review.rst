.. ==========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ==========================================================================

=========================
Scilla-VSU design review
=========================

The plan was reviewed against the requirements by reviewers with no part in
it, each working concrete cases through it. A second review of the plan gave
six more cases. Every finding that held is listed in the table below, with
the fix that the specification (``doc/plan.rst``, ``doc/interface.rst``)
now carries and the test or run that covers it. Runs named ``test=NAME`` are
runs of the top-level testbench ``tb/vsu_tb.sv``. The ring and pipeline
models are described in ``doc/models.rst``.

1 Findings
==========

The first eight rows come from the first review, S1 to S6 from the
second. S7 and S8 come from the top's global-route runs, which changed the
floorplan, S9 from its first routed run, and S10 from the study of S7.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Slide up by 9 lanes with beats one cycle apart. A word that wraps in
       the butterfly needs two hops and meets the next beat's injection in
       tile 1's eastbound slot 0. Distances 9 to 15, 17 to 23 and 25 to 31
       collide alike.
     - serious
     - Beat spacing from the largest hop count H = ceil(d / LPT): one cycle
       for H <= 1, H + 1 cycles for H >= 2. The gap after a beat is set by
       that beat's spacing.
     - Ring model at d = 1 to 4 on its small ring; ``test=sweep`` at d = 9,
       12, 17, 25, 28, 31, 32 both ways; assertion in the bench that every
       word arrives with its data.
   * - R2
     - Slide up by 1 followed by slide down by 1: the second operation's
       local words reach lane 0 before the first one's words through the
       closure.
     - serious
     - Every word is presented a fixed number of cycles after its beat
       launches, the short paths waiting in a delay line at the output, so
       no word overtakes another at a lane.
     - Ring model with operation pairs of different distances and
       directions; ``test=pairs`` (up 32 then up 1, up 33 then down 1, up 2
       then up 1, up 1 then down 1) with a per-lane order check.
   * - R3
     - Slide up by 32 at SEW 64: holding the carry lanes for one beat puts
       their words at 14 cycles, with nothing to spare.
     - serious
     - The carry lanes take their extra element in the funnel (byte offset
       0 to 8) and share the word displacement q. Latency counts from each
       word's own operand words.
     - ``test=latency``: slides up and down by 31 and 32 and down by 70,
       ``FIGURE first_word_latency`` held to 14 by the limits.
   * - R4
     - Slide down by 64 at SEW 64 needs a fifth beat slot, and slide up by
       64 never takes its source beat 3, so every later stream is one beat
       off.
     - serious
     - Both directions take and discard source beats with no destination
       and return destination beats with no source. An operation takes
       m W + q beat slots, with q saturating at m W.
     - ``test=align``: slides by 64 at SEW 64, k = VLMAX and k > VLMAX,
       each followed at once by another operation.
   * - R5
     - Segment shift by 32 in 64-element segments runs one beat every 5
       cycles, 20 cycles a register against 4. No pacing reaches the rate
       within the link pin budget.
     - serious
     - None within the pin budget. The rate is tabulated for every distance
       and the shortfall for d > 8 is listed as a miss.
     - ``test=workload`` (``FIGURE register_cycles``, held to 4);
       ``test=sweep`` checks the tabulated rate and prints
       ``FIGURE far_register_cycles``.
   * - R6
     - Four-hop segment shifts load the tiles' registers once in five
       cycles, while back-to-back slides within one tile distance load them
       every cycle.
     - serious
     - The workload is back-to-back single-element slides; a second run is
       the named four-hop peak; static IR is judged at 1.25 times the
       heavier of the two in each mode.
     - ``test=workload`` and ``test=peak``; sign-off's power and ir on the
       workload; the project's IR script at 1.25 times the heavier.
   * - R7
     - With ``scan_en`` held constant in every mode, the shift paths behind
       clock gates are untimed and the enable's own tree is timed nowhere.
     - serious
     - ``scan_en`` is free in the capture mode and in the flow's repair
       constraints, timed as a scan input at 40% of the shift period.
     - ``signoff run --early`` in capture mode at both levels; a buffer
       tree on ``scan_en`` in the placed design.
   * - R8
     - With a two-flop synchronizer on the fabric reset, a write in the
       first hclk cycles after release is lost with an OKAY response.
     - serious
     - ``ahb_hresetn`` is the fabric's synchronous reset with no
       synchronizer. The core reset keeps its synchronizer and the core's
       ports hold ready low until it has ended.
     - ``test=reset_fabric`` and ``test=reset_core``: each reset alone in
       mid-traffic and an access in the first cycle after it ends.
   * - S1
     - Slide by 32 lanes with the lanes' data late: the top paces beats
       without knowing when operands arrive, so a late beat launched next to
       the following one collides on the ring.
     - serious
     - Each tile paces from its own actual launches and launches a beat
       only when every lane of the tile holds its operand words. All tiles
       see the same valid and descriptor, so they stay in step.
     - ``test=reset_core``, ``test=reset_fabric`` and ``test=illegal`` run
       random operations, far distances among them, with random gaps in
       ``lane_in_valid``; the ring model launches beats at arbitrary later
       cycles.
   * - S2
     - Capture with four tester clocks: 100 ps between ``shift_clk0`` and
       ``shift_clk1`` breaks hold on the links between tile pairs, while
       sign-off sees them together.
     - serious
     - The interface bounds the skew between any two pair clocks in capture
       at 20 ps (``doc/interface.rst``, section 8), which the capture
       constraints add as uncertainty on every path between pair clocks.
       The requirements ask only that capture pulse all four clocks
       together, so 100 ps is not designed out.
     - Flat timing of capture at FF on run top-h26, with the 20 ps as
       uncertainty: the links between pairs meet hold by 26.5 ps at the
       least (tile 4 to tile 3), so they hold about 46.5 ps of skew, and
       100 ps would break them by about 53.5 ps. The hold ECO pads them on
       the tiles' views at every corner; sign-off's timing of the same
       layout reads one link 1.2 ps short at TT in capture. The finding is
       open, with rows in ``signoff/pending`` (the capture hold items).
       Clocking every pair from ``shift_clk0`` in capture would design the
       case out and take most of the ECO's hold buffers away; it is not
       done.
   * - S3
     - Slide down by 128 at SEW 64: the alignment rule and the zero rule
       disagree on the last two beats.
     - serious
     - Beats of a slide down with no source are zeros with byte enables
       set by vstart and vl; only slide up returns beats with enables low.
     - ``test=align`` (slide down by 128 at SEW 64).
   * - S4
     - Alternating slides up and down by 1: the overtaking wait costs two
       idle cycles an operation, six cycles a register.
     - serious
     - Fixed latency from launch to every lane (R2's fix) removes the wait.
     - ``test=workload`` alternates up and down; ``FIGURE
       register_cycles`` held to 4.
   * - S5
     - Slide down by 1 at SEW 64: with the funnel of current and previous
       word, the last destination beat needs a fifth slot.
     - serious
     - The slide down funnels the buffer's head word with the word behind
       it, zero after the group's last word, with one more buffer entry.
     - ``test=workload`` and ``test=align``.
   * - S6
     - Slide by 32 lanes uses one ring direction and runs at 20 cycles a
       register, 2.5 times the ring's own bound.
     - moderate
     - Not built. Using both directions for far slides is listed as a
       miss with its measured rate.
     - ``test=sweep`` prints ``FIGURE far_register_cycles``.
   * - S7
     - Ring closure at 680 ps with tiles 103 um wide: each direction
       crosses about 1,150 um of wire in two cycles, and the two halves
       together are 260 to 450 ps short at SS whatever the closure
       register's position.
     - serious
     - Open. A second closure register stage fits the wire but is
       rejected: it needs the spacing H + 2 for H >= 2 (ring model), and
       the last word of a far slide down, whose bytes come from the last
       source word that the beat before already needed, then waits a beat
       spacing and is presented 1 + 6 + 9 = 16 cycles after it. Sending
       some lanes a beat ahead cannot help there (``doc/plan.rst``, section
       3.3). The single register stays, and the wire is to be closed in
       the layout: repeaters every 110 to 165 um on M4 ran at 0.8 to 1 ps
       a micron, where repeated M6 wire is estimated at about 0.5.
     - Global-route runs top-g2 to top-g5 (``runs/top-closure.rst``); ring
       model runs ``ring_4x2_two_stages`` and ``ring_two_stages_h1``
       (``doc/models.rst``).
   * - S8
     - All 1,264 closure wires turn down to tile 0's west edge over the
       leg's logic, which overflowed there (186 tracks).
     - moderate
     - A 35 um closure channel west of tile 0, as east of tile 7.
     - Run top-g2: overflow 17 tracks.
   * - S9
     - Every path between the top and a tile, and every input port, times
       a clock path of 650 to 720 ps at SS whose trees share only the clock
       port, so the 5% derates ask 70 to 130 ps of hold padding on each:
       21,600 hold buffers (17.3% of the top's area) and lane inputs 82 ps
       short of hold.
     - serious
     - The core clock's mux is copied beside each tile pair for the spine
       and closure registers there, so that they share their pair's clock
       path up to the pair. In test each copy passes ``shift_clk0``.
     - Run top-f1 (``runs/top-back-end.rst``) before the change; the
       top's runs of revision B after it.
   * - S10
     - Slide up by 25 to 33 at SEW 64: a carry lane's byte offset is 8, so
       its word comes wholly from the source word taken a beat earlier,
       and it is presented 17 cycles after that word, against the limit of
       14 counted from the words that supply a destination word.
     - serious
     - In a slide up with H >= 2 whose carry lanes have the offset 8, the
       carry lanes run one beat ahead of the others. The operation takes
       one beat slot more, and the tile gives each launched word a live
       bit so that a lane can sit out a launch.
     - ``test=latency`` (latency counted from the supplying words) and
       ``test=sweep`` (rate with the extra slot).


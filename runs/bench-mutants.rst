.. ==========================================================================
.. bench-mutants.rst : mutant and coverage runs of the testbench
.. ==========================================================================

==============================
Testbench mutants and coverage
==============================

The sign-off command's mutant check drew 30 mutants over all modules and 20
more in control logic (``signoff run signoff/scilla_vsu.toml --only
mutants`` on RTL b2429fa and the bench of be133f1). The bench
caught 27 of the 30, with one more proved equal, and 20 of the 20. The
bars are 26 and 14.

The three survivors were each given a directed test, and none of them is
caught. The reasons found for each are given below. They rest on reading
the RTL and on a queue-depth monitor in a scratch copy of the bench, not on
a proof.

==================================================  =================================================
Survivor                                            Reason no output changes
==================================================  =================================================
``vsu_tile_ctrl.sv`` line 426, phase test           an operation with q = 0 is loaded straight into
stuck at 1 in ``op_end``                            phase B and ends there; the register reloads only
                                                    when the next operation starts, so the phase is
                                                    never A or C at the last slot
``vsu_tile_ctrl.sv`` line 171, queue write of       at most 8 legal operations wait for credit and
entry 7 stuck at 0 in ``u_tile_6``                  the tile holds 3 of them outside its queue, so the
                                                    queue holds at most 6 and entries 6 and 7 are never
                                                    written; the new test drives it to 6
``vsu_pass_seq.sv`` line 220, ``!b_seg`` stuck at   for a segment shift up with k below G the raised
1 in ``slide_above``                                lower bound masks only elements below k, which the
                                                    segment mask already masks at 64 lanes
==================================================  =================================================

The second survivor shows that two entries of each tile's eight-entry
descriptor queue are never used. That is a weakness of the sizing, not of
the test, and is listed here.

Coverage over all runs is 98.3% of lines (747 of 760) and 97.9% of
branches (283 of 289), against 90%. The misses are three arms of the
AHB-Lite slave (one the default of unused state codes), the test select of
the clock mux, and two arms of the hazard tracker's completion counter,
which only inputs outside the lane contract reach. The bench simulates for
4.0 s over its 12 runs in Verilator; the sign-off bench check takes 55 to
62 s with its build.

Mutant run on RTL fd97732
=========================

``signoff run signoff/scilla_vsu.toml --only mutants`` on the RTL of commit
fd97732 (the sequencer's two timing changes) passed both items in 1,454 s,
with the same five survivors as the full sign-off run on the RTL of
d0a4d5a. Three are the survivors of the table above (their line numbers
moved). The other two are lost resets. Neither can change a port under a
core reset of the length that the specification sets (Scilla-VSU
interface, section 7), so no test was added for them, and both stay
survivors for the reasons below.

==================================================  =================================================
Survivor                                            Reason no output changes
==================================================  =================================================
``vsu_spine.sv`` line 147, ``stage_reset[2]``       tile 4's last completion stage passes on its
stuck at 1 in ``u_spine.g_done[4].done_pipe``       input for two cycles after its reset, but the
                                                    tracker reads tile 4 only in its lane check,
                                                    and its own reset clears that check before the
                                                    stale value is compared
``vsu_tile_ctrl.sv`` line 129, reset of             ``input_valid`` can stay high in the first cycle
``u_tile_1.u_ctrl.input_valid`` lost                of the tile's reset, and every register that
                                                    reads it is reset in the next cycle
==================================================  =================================================

In the first mutant, the last of tile 4's three completion registers takes
the value of the register before it while the reset is applied, instead of
clearing. Its output therefore carries up to two completions that the RTL
drops, in the two cycles after the reset reaches it. The hazard tracker
counts passes on tile 0's completions alone. It takes tile 4's completion
and lane error bits only into ``done_seen`` and ``lane_error_seen``, which
are compared in the next cycle into ``lane_sync_error`` and from there set
``ERROR.LANE_SYNC``. The tracker's reset passes through three registers
after the synchronizer and the stage's reset through one, so the tracker
clears ``done_seen`` and ``lane_sync_error`` before the extra completions
can be compared. This holds for a reset of any length, and the mutant is
equal to the RTL at every port. The sign-off command's proof gave no verdict
within its time limit, which leaves it a survivor.

The second mutant is named after the net
``u_tile_1.g_lane_in[0].u_lane_in.rst_n``, which is the name that the
flattened design gives to tile 1's reset. It removes only the reset of
``input_valid`` in tile 1's control. A descriptor that is in the broadcast's
tile stage when the reset arrives then keeps ``input_valid`` high for one
more cycle. The queue count, the pending beat count and the ready registers
read it, and all of them are reset in that next cycle. Its write goes to
queue entry 0, which the first descriptor after the reset writes again
before the count lets it be read. The mutant therefore shows at a port only
when the tile's reset lasts a single cycle, that is when ``rst_n`` is low
for one ``clk`` cycle. The specification defines the core reset for at
least 8 cycles and says nothing of a shorter one, so the bench drives no
such pulse.

Each mutant was applied by hand to a copy of ``rtl/`` outside the
repository (COPY below). The bench was built against the copy with the
simulator of the sign-off bench check, with the RTL files in the order of
``design.json``, and run from the root of the repository.

::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
       -Wno-style -Wno-UNOPTFLAT --top-module vsu_tb -o bench -Itb -ICOPY \
       COPY/vsu_pkg.sv ... COPY/scilla_vsu.sv \
       tb/models/ICGx1_ASAP7_75t_R.sv tb/vsu_tb_pkg.sv tb/vsu_tb.sv
   obj_dir/bench +test=reset_core +seed=7 +period_ns=0.68

All 12 runs end in BENCH PASS on both copies, as on the RTL, where they took
12.8 s together in this pass. A scratch copy of the bench that also writes
every output port at each edge of ``clk`` and ``hclk`` gave the same trace
on the RTL and on both mutants over the 27,737 cycles of the core-reset run,
although the mutated registers differ from the RTL's in 14 and in 6 cycles
of that run. The same copy, with ``rst_n`` pulsed low for 1, 2 and 8 cycles
at 40 points of traffic, again gave equal traces, except for the second
mutant with the pulse of one cycle. There tile 1 alone raises
``lane_in_ready`` on lanes 8 to 15 in the first cycle that differs.

``signoff run signoff/scilla_vsu.toml --only bench`` on this bench passed
16 of 16 items in 118 s with its build, and its 12 runs simulated for
10.0 s.

Mutant run on RTL 7781b7b
=========================

``signoff run signoff/scilla_vsu.toml --only mutants,coverage -j 4`` on the
RTL of commit 7781b7b (streaming register groups, lane ready by the word's
own operation, ports closed before reset) with the bench of fc12767 passed
all four items in 891 s. The bench caught 27 of 30 mutants over all modules
(bar 85%) and 19 of 20 in control logic (bar 70%), and covered 98.5% of
lines and 98.6% of branches. Three survivors are those of the tables above:
the spine's ``stage_reset[2]`` in ``u_spine.g_done[4]``, the queue write of
``u_tile_6``, and the lost reset of ``input_valid`` in tile 1, which the
tile's own reset register ``logic_rst_n`` now drives. The fourth is new.

==================================================  =================================================
Survivor                                            Reason no output changes
==================================================  =================================================
``vsu_tile_ctrl.sv`` line 716, ``early_count[1]``   the mutated sum is read only for the outcome in
stuck at 0 in ``u_tile_5.u_ctrl.g_ready[1]``        which a word is taken and the slot does not
                                                    advance; with two early words held the active
                                                    operation is in its last unpaced slot, which
                                                    always advances
==================================================  =================================================

The reason for the new survivor rests on reading the ready logic, not on a
proof or a monitor in the bench, and is listed as a weakness of the bench.

Tile mutant run on tile-b9
==========================

The full sign-off run of the tile on tile-b9, rebuilt from commit af861fb,
drew its mutants into ``u_tile_0`` of the unit's testbench. Its mutant check
passed its bars, and five mutants survived:

======  ============================================================  ============================
Number  Change                                                        Outcome
======  ============================================================  ============================
10      ``vsu_tile_ctrl.sv`` line 739, ``phase_then == PHASE_A``      killed by the new slide-down
        stuck at 0 in ``g_ready[1].limit``                            pairs of the corner group
97      ``vsu_tile_ctrl.sv`` line 775, ``early_total == 2'd1``        no test, equivalent
        inverted in ``g_ready[2].next_ready``
105     ``vsu_lane_in.sv`` line 91, ``dequeue`` stuck at 0 as the     killed by the new slide-up
        condition of ``entry1 <= entry2``                             pairs
110     ``vsu_lane_in.sv`` line 95, ``accept && write_slot[2]``       killed by the new slide-up
        stuck at 0                                                    pairs
111     ``vsu_tile_ctrl.sv`` line 765, the phase B term of            no test, listed
        ``final_phase`` stuck at 1 in ``g_ready[1]``
======  ============================================================  ============================

The bench had never filled the third entry of a lane's input buffer. A
paced slide followed at once by a slide up with q = 2 fills it, because the
later operation takes three words while its empty slots wait out the paced
beat, and at m = 2 the third word feeds a funnelled beat. Twelve such pairs
now end the corner group (``+test=corner``), each checked for its data and
for the gap between first words. Each of mutants 10, 105 and 110, applied
by hand to every tile (105 and 110 also to one lane alone), fails the
corner run in the four-state simulator and in Verilator, with 4 to 20
errors (for 10, a first word 16 cycles after the earlier operation's
against 14). Without the mutation the 12 runs pass at 8 and 4 lanes a tile,
and the sign-off bench check passes (16 of 16). The bench's figures are
unchanged on every run.

Mutant 97 can only act when a slot advances with no word taken, the next
operation already owns an early word and the coming slot is the active
operation's last. Early words are admitted only once the coming slot is
among the last two, and a slot of the final phase whose own words are all
taken never stalls, so the state cannot arise. This rests on reading
lines 458 to 776 and on 16,000 random operations with lane gaps of 0 to
45%, in which the mutated term never changed the ready output; no proof was
run.

Mutant 111 is reachable. In phase A, or in phase B with q > 0, an unpaced
operation that has taken all its words admits the next operation's first
source word up to three cycles early. Lane data, byte enables, credits
and ``issue_ready`` are unchanged. In a directed trial the word was taken
3 cycles sooner and its latency rose from 10 to 13 cycles, a case that the
interface (section 4.4) exempts from the 14-cycle bound because the earlier
operation still has slots to pace. No rule fixes the ready cycle there, so
no test can kill it, and it is listed as a weakness of the bench.

The sign-off run that drew these mutants used the bench before the new
pairs. The tile's next full sign-off run, with the pairs, drew the same
mutants and left only 97 and 111 (``signoff.rst``, section 16.6).

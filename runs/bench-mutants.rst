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
moved). Two were not examined in this pass and have no directed test yet:

* ``vsu_spine.sv`` line 147, ``u_spine.g_done[4].stage_reset[2]`` stuck at 1
  in the completion pipeline's reset;
* ``vsu_tile_ctrl.sv`` line 129, ``u_tile_1.g_lane_in[0].u_lane_in.rst_n``
  stuck at 1 in the reset of ``input_valid``.

Both are resets of registers that a reset in mid-traffic would have to
catch; they are listed here as open weaknesses of the bench.

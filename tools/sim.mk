# ----------------------------------------------------------------------------
# sim.mk : simulator calls of the project's own benches
# ----------------------------------------------------------------------------

# Four-state run of one bench: $(RUN_SIM4) FILELIST TOP [PLUSARGS]
RUN_SIM4 = poppy sim --seed 1 -f

# ----------------------------------------------------------------------------
# equiv.mk : equivalence of each level's last netlist with its RTL
# ----------------------------------------------------------------------------

# Netlist of a saved stage: BUILD and STAGE come from the environment of the recipe
RUN_NETLIST = $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/netlist.tcl

# Proof: $(RUN_EQUIV) TOP NETLIST OUTDIR RTL...
RUN_EQUIV   = tools/equiv.sh

# ----------------------------------------------------------------------------
# timing.mk : flat timing, skew across the unit, hold by mode
# ----------------------------------------------------------------------------

STA           ?= sta
TIMING_BUILD  ?= build/timing
TIMING_MODES  := func shift capture
TIMING_CORNERS := SS TT FF

# Inputs
# The top's final netlist and SPEF once it is routed. Before that, FLAT_TOP_STAGE names a saved top stage
# (placed, groute, cts) whose DEF gives the netlist and estimated wires (make top-estimate), or
# FLAT_TOP_SPEF=none leaves the top's wires unannotated.
FLAT_TOP_STAGE    ?= final
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF     ?= $(TOP_BUILD)/final.spef
else
FLAT_TOP_NETLIST  ?= $(TIMING_BUILD)/top_$(FLAT_TOP_STAGE)/top.v
FLAT_TOP_SPEF     ?= $(TIMING_BUILD)/top_$(FLAT_TOP_STAGE)/top.spef
endif
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/final.v
FLAT_TILE_SPEF    ?= $(TILE_BUILD)/final.spef
FLAT_TILE_LIB_SS  ?= $(TILE_BUILD)/vsu_tile_SS.lib
FLAT_TILE_LIB_TT  ?= $(TILE_BUILD)/vsu_tile_TT.lib
FLAT_TILE_LIB_FF  ?= $(TILE_BUILD)/vsu_tile_FF.lib

HOLD_TABLE        ?= $(TIMING_BUILD)/hold_by_mode.rst

SKEW_UNIT_LIMIT_PS ?= 120
SKEW_TILE_LIMIT_PS ?= 60

TIMING_SCRIPTS := scripts/flat_timing.tcl scripts/timing.mk flow/common/kit.tcl flow/top/hard_blocks.tcl
TIMING_TOP_SDC := $(sort $(wildcard constraints/scilla_vsu_*.sdc))
TIMING_TILE_SDC := $(sort $(wildcard constraints/vsu_tile_*.sdc))
TIMING_SESSION = THREADS=$(THREADS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(TIMING_BUILD)
TIMING_MEASURE = /usr/bin/time -f '%e s, %M KB' -o $(TIMING_BUILD)/logs/$(notdir $(basename $@)).time

.PHONY: top-estimate flat-timing skew-unit hold-table

# ----------------------------------------------------------------------------
# Top netlist and estimated wires from a saved stage
# ----------------------------------------------------------------------------

$(TIMING_BUILD)/top_%/top.spef: $(TOP_BUILD)/%.def $(TILE_LEF) $(FLAT_TILE_LIB_SS) scripts/top_parasitics.tcl
	@mkdir -p $(dir $@) $(TIMING_BUILD)/logs
	TOP_DEF=$< TILE_LEF=$(TILE_LEF) TILE_LIB=$(FLAT_TILE_LIB_SS) OUT=$(dir $@) THREADS=$(THREADS) \
	$(RUN_OPEN) scripts/top_parasitics.tcl > $(TIMING_BUILD)/logs/top_$*.log 2>&1 \
	|| { tail -20 $(TIMING_BUILD)/logs/top_$*.log; exit 1; }

$(TIMING_BUILD)/top_%/top.v: $(TIMING_BUILD)/top_%/top.spef ;

top-estimate: $(TIMING_BUILD)/top_$(FLAT_TOP_STAGE)/top.spef

# ----------------------------------------------------------------------------
# Sessions: one a level, mode and corner
# ----------------------------------------------------------------------------

# A flat session of the whole unit takes about 5 GB; run make with -j 2 at most. It takes the port budgets'
# reference that the view session of its mode and corner found.
$(TIMING_BUILD)/flat_%.summary: $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_TILE_NETLIST) \
                                $(FLAT_TILE_SPEF) $(TIMING_SCRIPTS) $(TIMING_TOP_SDC) $(TIMING_BUILD)/view_%.summary
	@mkdir -p $(TIMING_BUILD)/logs
	rm -f $@
	LEVEL=flat TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TILE_SPEF=$(FLAT_TILE_SPEF) $(TIMING_SESSION) $(TIMING_MEASURE) $(STA) -no_splash -threads $(THREADS) \
	-exit scripts/flat_timing.tcl > $(TIMING_BUILD)/logs/flat_$*.log 2>&1 || { tail -5 $(TIMING_BUILD)/logs/flat_$*.log; exit 1; }
	test -s $@

$(TIMING_BUILD)/view_%.summary: $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_TILE_LIB_SS) \
                                $(FLAT_TILE_LIB_TT) $(FLAT_TILE_LIB_FF) $(TIMING_SCRIPTS) $(TIMING_TOP_SDC)
	@mkdir -p $(TIMING_BUILD)/logs
	rm -f $@
	LEVEL=view TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	TILE_LIB=$(FLAT_TILE_LIB_$(word 2,$(subst _, ,$*))) $(TIMING_SESSION) $(TIMING_MEASURE) \
	$(STA) -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(TIMING_BUILD)/logs/view_$*.log 2>&1 \
	|| { tail -5 $(TIMING_BUILD)/logs/view_$*.log; exit 1; }
	test -s $@

$(TIMING_BUILD)/tile_%.summary: $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(TIMING_SCRIPTS) $(TIMING_TILE_SDC)
	@mkdir -p $(TIMING_BUILD)/logs
	rm -f $@
	LEVEL=tile TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) $(TIMING_SESSION) $(TIMING_MEASURE) \
	$(STA) -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(TIMING_BUILD)/logs/tile_$*.log 2>&1 \
	|| { tail -5 $(TIMING_BUILD)/logs/tile_$*.log; exit 1; }
	test -s $@

TIMING_RUNS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_BUILD)/$(1)_$(mode)_$(corner).summary))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Flat timing in every mode at SS, TT and FF, against the top's own timing on the tiles' views
flat-timing: $(call TIMING_RUNS,flat) $(call TIMING_RUNS,view) $(call TIMING_RUNS,tile)
	$(PYTHON) scripts/timing_tables.py flat --folder $(TIMING_BUILD) --top-stage $(FLAT_TOP_STAGE) \
	    --out $(TIMING_BUILD)/flat_timing.rpt

# Functional skew within each tile and across the unit, from the flat sessions
skew-unit: $(TIMING_BUILD)/flat_func_SS.summary $(TIMING_BUILD)/flat_func_FF.summary
	$(PYTHON) scripts/report_skew.py --results $(TIMING_BUILD)/skew_flat_func_SS.txt $(TIMING_BUILD)/skew_flat_func_FF.txt \
	    --limit-ps $(SKEW_UNIT_LIMIT_PS) --tile-limit-ps $(SKEW_TILE_LIMIT_PS) > $(TIMING_BUILD)/skew_unit.rpt; \
	status=$$?; cat $(TIMING_BUILD)/skew_unit.rpt; exit $$status

# Hold in every mode and corner for the tile, the top on views and the unit flat
hold-table: $(call TIMING_RUNS,tile) $(call TIMING_RUNS,view) $(call TIMING_RUNS,flat)
	$(PYTHON) scripts/timing_tables.py hold --folder $(TIMING_BUILD) --top-stage $(FLAT_TOP_STAGE) \
	    --out $(HOLD_TABLE)

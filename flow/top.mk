# ----------------------------------------------------------------------------
# top.mk : top build stages with content stamps
# ----------------------------------------------------------------------------

include tools/top.mk

# Top sources and views
# The tiles enter the top as hardened blocks, by the abstract and slow-corner model of the tile build.
TOP_RTL       ?= rtl/vsu_pkg.sv $(filter-out rtl/vsu_pkg.sv,$(TOP_ONLY_MODULES:%=rtl/%.sv))
TOP_PARAMS    ?= LANES_PER_TILE=8 SCAN_CHAINS_TILE=11 SCAN_CHAINS_TOP=4
TOP_SDC       := constraints/scilla_vsu_func.sdc
TOP_SDC_FILES := $(sort $(wildcard constraints/scilla_vsu_*.sdc))
TOP_BUILD     := build/scilla_vsu
TILE_LEF      ?= $(TILE_BUILD)/vsu_tile.lef
TILE_LIB      ?= $(TILE_BUILD)/vsu_tile_SS.lib
TILE_LIB_FAST ?= $(TILE_BUILD)/vsu_tile_FF.lib
TILE_LIB_TT   ?= $(TILE_BUILD)/vsu_tile_TT.lib
TILE_GDS      ?= $(TILE_BUILD)/final.gds

TOP_SCRIPTS   := flow/top/settings.tcl flow/top/load.tcl flow/common/kit.tcl flow/common/save.tcl \
                 flow/common/scan_swap.tcl flow/common/supply.tcl flow/top/scan_stitch.tcl flow/top/closure_report.tcl

.PHONY: synth-top floorplan-top pdn-top scan-top place-top groute-top image-top modes-top \
        cts-top route-top eco-top final-top

TOP_ENV = BUILD=$(TOP_BUILD) THREADS=$(THREADS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TILE_LIB_FAST=$(TILE_LIB_FAST)

# Synthesis
$(TOP_BUILD)/synth.inputs: $(TILE_LIB) $(TILE_LEF) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FILES) $(TILE_LIB) flow/common/kit.tcl $(TOOL_FILES_SYNTH_TOP),$(TOP_PARAMS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	@mkdir -p $(TOP_BUILD)/logs
	SYNTH_TOP=scilla_vsu SYNTH_RTL='$(TOP_RTL)' SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_BUILD) \
	SYNTH_PARAMS='$(TOP_PARAMS)' SYNTH_RESETS='rst_n ahb_hresetn' SYNTH_MACRO_LIBS=$(TILE_LIB) THREADS=$(THREADS) \
	$(RUN_SYNTH_TOP) > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }

synth-top: $(TOP_BUILD)/synth.v

# Layout stages: each reads the database of the one before
# $(1) stage, $(2) script, $(3) file it reads, $(4) further inputs
define top_stage
$(TOP_BUILD)/$(1).inputs: $(3) FORCE
	$$(call stamp,$(3) $(2) $(TOP_SCRIPTS) $(TILE_LEF) $(TILE_LIB) $(TOP_SDC_FILES) $(TOOL_FILES_TOP) $(4),$(TOP_PARAMS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).inputs
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) $$(RUN_LAYOUT) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,floorplan,flow/top/floorplan.tcl,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,pdn,flow/top/pdn.tcl,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,scan,flow/top/scan.tcl,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,placed,flow/top/place.tcl,$(TOP_BUILD)/scan.odb))
$(eval $(call top_stage,groute,flow/top/groute.tcl,$(TOP_BUILD)/placed.odb))

# Back end at both corners
# The tree is built on the global-route stage, whose repair on routed wires it keeps. The route stage
# routes the tree and the repairs anew.
TOP_CORNER_FILES := flow/common/load_corners.tcl flow/common/report.tcl flow/top/timing.tcl $(TILE_LIB_FAST)

$(eval $(call top_stage,cts,flow/top/cts.tcl,$(TOP_BUILD)/groute.odb,$(TOP_CORNER_FILES)))
$(eval $(call top_stage,route,flow/top/route.tcl,$(TOP_BUILD)/cts.odb,$(TOP_CORNER_FILES)))

# Hold ECO on the routed top
# Slack by end as sign-off times it, one session a mode and corner, then the edit on the routed database.
ECO_SESSIONS := $(foreach corner,SS TT FF,func_$(corner) shift_$(corner) capture_$(corner))
ECO_FILES    := flow/top/eco_measure.tcl flow/top/hard_blocks.tcl $(TOP_CORNER_FILES) $(TILE_LIB_TT)
ECO_TILE_LIB  = $(if $(filter SS,$(1)),$(TILE_LIB),$(if $(filter TT,$(1)),$(TILE_LIB_TT),$(TILE_LIB_FAST)))

$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route.odb $(TILE_LIB_TT) $(TILE_LIB_FAST) FORCE
	$(call stamp,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_BUILD)/route.v flow/top/eco.tcl $(ECO_FILES) \
	    $(TOP_SCRIPTS) $(TILE_LEF) $(TILE_LIB) $(TOP_SDC_FILES) $(TOOL_FILES_TOP),$(TOP_PARAMS))

$(TOP_BUILD)/eco/slack_%.tsv: $(TOP_BUILD)/eco.inputs
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/eco
	rm -f $@
	BUILD=$(TOP_BUILD) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	TILE_LIB=$(call ECO_TILE_LIB,$(word 2,$(subst _, ,$*))) \
	$(STA) -no_splash -threads $(THREADS) -exit flow/top/eco_measure.tcl > $(TOP_BUILD)/logs/eco_$*.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/logs/eco_$*.log; exit 1; }
	test -s $@

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs $(ECO_SESSIONS:%=$(TOP_BUILD)/eco/slack_%.tsv)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) $(RUN_LAYOUT) flow/top/eco.tcl > $(TOP_BUILD)/logs/eco.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/eco.log; exit 1; }

$(eval $(call top_stage,final,flow/top/finish.tcl,$(TOP_BUILD)/eco.odb,$(TOP_CORNER_FILES)))

floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top:       $(TOP_BUILD)/pdn.odb
scan-top:      $(TOP_BUILD)/scan.odb
place-top:     $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png
groute-top:    $(TOP_BUILD)/groute.odb $(TOP_BUILD)/groute_congestion.png
cts-top:       $(TOP_BUILD)/cts.odb
route-top:     $(TOP_BUILD)/route.odb
eco-top:       $(TOP_BUILD)/eco.odb
final-top:     $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# GDS from the final DEF, the kit's cell layouts and the tile's own GDS
# The DEF reader looks for a relative LEF path beside the DEF, so the tile's abstract is given in full.
TOP_GDS_LEFS := $(TILE_GDS_LEFS) $(abspath $(TILE_LEF))

$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/final.odb FORCE
	$(call stamp,$(TOP_BUILD)/final.def flow/common/merge_gds.py $(TILE_GDS_CELLS) $(TILE_GDS) $(TOP_GDS_LEFS) $(TILE_GDS_TECH),)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd def=$(TOP_BUILD)/final.def -rd gds=$@ \
	    -rd tech=$(TILE_GDS_TECH) -rd lefs='$(TOP_GDS_LEFS)' -rd cells='$(TILE_GDS_CELLS)' -rd blocks='$(TILE_GDS)' \
	    > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

# Test modes of the placed top, one session each
modes-top: $(TOP_BUILD)/placed.odb flow/top/modes.tcl
	for mode in shift capture; do \
	    $(TOP_ENV) MODE=$$mode $(RUN_LAYOUT) flow/top/modes.tcl > $(TOP_BUILD)/logs/modes_$$mode.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/modes_$$mode.log; exit 1; }; \
	    cat $(TOP_BUILD)/reports/placed_$${mode}_summary.rpt; \
	done

# Picture of the placed top
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb flow/top/image.tcl
	$(TOP_ENV) STAGE=placed $(RUN_OPEN) flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/logs/image.log; exit 1; }

image-top: $(TOP_BUILD)/placed.png

# Picture of the final top
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/top/image.tcl
	$(TOP_ENV) STAGE=final $(RUN_OPEN) flow/top/image.tcl > $(TOP_BUILD)/logs/image_final.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/logs/image_final.log; exit 1; }

# Overflow of the global route over the die
$(TOP_BUILD)/groute_congestion.png: $(TOP_BUILD)/groute.odb flow/top/congestion.py
	$(PYTHON) flow/top/congestion.py --def $(TOP_BUILD)/groute.def --report $(TOP_BUILD)/reports/groute_congestion.rpt \
	    --lef $(TILE_LEF) --out $@

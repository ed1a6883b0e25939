# ----------------------------------------------------------------------------
# Makefile : Scilla-VSU build
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include flow/flow.mk
include flow/top.mk
include tb/scan/scan.mk
include tools/ir.mk
include scripts/ir.mk
include scripts/timing.mk

SIGNOFF  ?= signoff
PYTHON   ?= python3
CI_OUT   := build/ci

.PHONY: all place model model-test cases xprop bench-lanes4 bench-lanes8 equiv-tile equiv-top \
        ci ci-function ci-flow ci-early ci-checks ci-equiv

all: place

place: place-tile place-top

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Murphi models of the ring and the pass pipeline, about four minutes
model:
	model/murphi/run_models.sh

model-test:
	$(PYTHON) model/test_model.py

# The directed cases are generated; the committed file must equal a fresh one
cases:
	@mkdir -p build/cases
	$(PYTHON) model/gen_cases.py build/cases/directed.hex
	cmp build/cases/directed.hex tests/cases/directed.hex

# ----------------------------------------------------------------------------
# Four-state run: no control output unknown after reset
# ----------------------------------------------------------------------------

xprop:
	@mkdir -p build/xprop
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > build/xprop/files.f
	echo tb/models/ICGx1_ASAP7_75t_R.sv >> build/xprop/files.f
	echo tests/xprop/vsu_xprop_tb.sv >> build/xprop/files.f
	timeout 300 $(RUN_SIM4) build/xprop/files.f --top vsu_xprop_tb > build/xprop/sim.log 2>&1 || { tail -5 build/xprop/sim.log; exit 1; }
	tail -1 build/xprop/sim.log

# ----------------------------------------------------------------------------
# Testbench in the four-state simulator, at 8 and at 4 lanes a tile
# ----------------------------------------------------------------------------

# Every run of tb/runs.txt, with the RTL's own assertions on, which the sign-off bench does not compile.
# A run passes only if it ends in BENCH PASS and the simulator exits 0. About 15 s at 4 lanes.
BENCH_SIM_OUT := build/bench_sim

bench-lanes4 bench-lanes8: bench-lanes%:
	@mkdir -p $(BENCH_SIM_OUT)/lanes$*
	echo +define+VSU_LANES_PER_TILE=$* > $(BENCH_SIM_OUT)/lanes$*/files.f
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" >> $(BENCH_SIM_OUT)/lanes$*/files.f
	echo tb/models/ICGx1_ASAP7_75t_R.sv >> $(BENCH_SIM_OUT)/lanes$*/files.f
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))" >> $(BENCH_SIM_OUT)/lanes$*/files.f
	@failed=0; while read -r run; do \
	    log=$(BENCH_SIM_OUT)/lanes$*/$$(echo "$$run" | tr -d '+' | tr ' ,=' '___').log; \
	    timeout 300 $(RUN_SIM4) $(BENCH_SIM_OUT)/lanes$*/files.f --top vsu_tb $$run > $$log 2>&1; status=$$?; \
	    if [ $$status = 0 ] && tail -1 $$log | grep -q '^BENCH PASS'; then echo "pass  $$run"; \
	    else echo "FAIL  $$run  (exit $$status, $$log)"; failed=1; fi; \
	done < tb/runs.txt; test $$failed = 0

# ----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------------

TILE_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/vsu_tile.json'))['files']))")
TOP_RTL_FILES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The last netlist of each level's flow: each level's final stage, with the stages of its synthesis as
# hints for the proof. Only a pass passes.
equiv-tile: $(TILE_BUILD)/final.odb
	@mkdir -p $(TILE_BUILD)/equiv
	BUILD=$(TILE_BUILD) STAGE=final $(RUN_NETLIST) > $(TILE_BUILD)/logs/netlist.log 2>&1
	EQUIV_HINTS=$(TILE_BUILD)/stages $(RUN_EQUIV) vsu_tile $(TILE_BUILD)/equiv/final.v $(TILE_BUILD)/equiv/run $(TILE_RTL_FILES)

equiv-top: $(TOP_BUILD)/final.odb
	@mkdir -p $(TOP_BUILD)/equiv
	BUILD=$(TOP_BUILD) STAGE=final $(RUN_NETLIST) > $(TOP_BUILD)/logs/netlist.log 2>&1
	EQUIV_BLACKBOXES=vsu_tile EQUIV_HINTS=$(TOP_BUILD)/stages EQUIV_CLOCKS="'clk', 'hclk'" \
	EQUIV_CONSTANTS="scan_en: 0, test_mode: 0" EQUIV_EXTRA="control_rule: off" \
	$(RUN_EQUIV) scilla_vsu $(TOP_BUILD)/equiv/final.v $(TOP_BUILD)/equiv/run $(TOP_RTL_FILES)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The functional checks and the flow run side by side
ci:
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-early ci-checks ci-equiv

ci-function: model-test cases xprop bench-lanes8 bench-lanes4
	$(SIGNOFF) run signoff/scilla_vsu.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/scilla_vsu
	$(SIGNOFF) run signoff/vsu_tile.toml --only lock,design,bench --out $(CI_OUT)/vsu_tile

# Both levels through detailed routing; the top's GDS merge is left to make final-top
ci-flow: final-tile views-tile sdc-tile $(TOP_BUILD)/final.odb

ci-early: ci-flow
	$(SIGNOFF) run signoff/vsu_tile.toml --early $(TILE_BUILD)/placed.def --out $(CI_OUT)/vsu_tile.early
	$(SIGNOFF) run signoff/scilla_vsu.toml --early $(TOP_BUILD)/placed.def --out $(CI_OUT)/scilla_vsu.early

# Router violations fail unless signoff/pending lists them for the level; $(3) names the routing stage
ROUTER_DRC = test -f $(1)/reports/$(3)_drc.rpt && { test ! -s $(1)/reports/$(3)_drc.rpt \
             || grep -q '^$(2)_route_drc ' signoff/pending \
             || { echo "router DRC violations in $(1)/reports/$(3)_drc.rpt"; exit 1; }; }

ci-checks: ci-flow
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_BUILD)/placed.def --start-def $(TILE_BUILD)/scan.def \
	    --settings flow/tile/settings.tcl --chains $(TILE_BUILD)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_BUILD)/placed.def --settings flow/top/settings.tcl \
	    --lef $(TILE_LEF) --chains $(TOP_BUILD)/scan_chains.txt
	$(PYTHON) scripts/check_slack.py --stage final vsu_tile=$(TILE_BUILD)/reports/final_summary.rpt
	$(call ROUTER_DRC,$(TILE_BUILD),vsu_tile,route)
	$(PYTHON) scripts/report_skew.py --def $(TILE_BUILD)/final.def
	$(PYTHON) scripts/check_slack.py --stage placed scilla_vsu=$(TOP_BUILD)/reports/placed_summary.rpt
	$(PYTHON) scripts/check_slack.py --stage groute scilla_vsu=$(TOP_BUILD)/reports/groute_summary.rpt
	$(PYTHON) scripts/check_slack.py --stage final scilla_vsu=$(TOP_BUILD)/reports/final_summary.rpt
	$(call ROUTER_DRC,$(TOP_BUILD),scilla_vsu,route)
	$(call ROUTER_DRC,$(TOP_BUILD),scilla_vsu,eco)
	$(PYTHON) scripts/check_scan.py tile=$(TILE_BUILD)/scan_chains.txt=8 top=$(TOP_BUILD)/scan_chains.txt=1
	cmp $(TOP_BUILD)/bumps.toml signoff/scilla_vsu_bumps.toml || { echo "signoff/scilla_vsu_bumps.toml differs from the grid's bump feeds"; exit 1; }
	$(PYTHON) scripts/check_cells.py --def $(TILE_BUILD)/final.def --name vsu_tile
	$(PYTHON) scripts/check_cells.py --def $(TOP_BUILD)/final.def --name scilla_vsu
	$(MAKE) scan-shift-tile scan-shift-fault
	$(MAKE) scan-shift-unit

ci-equiv: equiv-tile equiv-top

# ----------------------------------------------------------------------------
# Sign-off: both levels from the committed files to GDS, the sign-off command at each level, then the
# project's own checks (make -k signoff goes on past a failure)
# ----------------------------------------------------------------------------

signoff: final-tile views-tile sdc-tile final-top
	$(SIGNOFF) run signoff/vsu_tile.toml -j 4 --out build/signoff/vsu_tile
	$(SIGNOFF) run signoff/scilla_vsu.toml -j 4 --out build/signoff/scilla_vsu
	$(MAKE) flat-timing skew-unit hold-table ir-modes scan-shift-tile scan-shift-unit
.PHONY: signoff

# ----------------------------------------------------------------------------
# Picture for the README, from the routed top
# ----------------------------------------------------------------------------

# RUN names the layout run that the picture shows; the README's caption is rewritten to name it.
picture: $(TOP_BUILD)/final.png
	@test -n "$(RUN)" || { echo "picture: give RUN=<layout run>, named in the README's caption"; exit 1; }
	convert $(TOP_BUILD)/final.png -resize 1200x doc/img/scilla_vsu_final.png
	sed -i 's/^The routed top level of revision B (run [^)]*)/The routed top level of revision B (run $(RUN))/' README.rst
	grep -q '^The routed top level of revision B (run $(RUN))' README.rst
.PHONY: picture

# ----------------------------------------------------------------------------
# ir.mk : static IR per mode at 1.25 times each mode's peak
# ----------------------------------------------------------------------------

IR_BUILD      ?= build/ir
IR_MODES      := workload peak shift
IR_SCRIPTS    := scripts/ir_modes.py scripts/ir_modes.tcl scripts/ir.mk tools/ir.mk

# Corner and limits
# The drop limits are the plan's split at each mode's peak itself (2.4% in all, 0.6% for the tile and 1.8%
# for the top). The table judges the drops at 1.25 times the peak against 1.25 times these.
IR_CORNER     ?= TT
IR_SUPPLY     ?= 0.70
IR_SCALE      ?= 1.25
IR_TOTAL      ?= 2.4
IR_TILE_SHARE ?= 0.6
IR_TOP_SHARE  ?= 1.8
IR_TOP_DEF    ?= $(TOP_BUILD)/final.def

.PHONY: ir-modes ir-activity ir-tile ir-top

# Activity files are kept, so that an unchanged one does not redo its analysis
.SECONDARY: $(IR_MODES:%=$(IR_BUILD)/sim/%.saif) $(IR_MODES:%=$(IR_BUILD)/tile/%_activity.tcl)

# ----------------------------------------------------------------------------
# Activity from the testbench
# ----------------------------------------------------------------------------

# The windows are the bench's own throughput windows, in output beats of lane 0 (four beats an
# operation): operations 40 to 200 of the workload and 10 to 110 of the four-hop segment shifts.
IR_WINDOW_workload := +test=workload +seed=1 +first_beat=160 +last_beat=800
IR_WINDOW_peak     := +test=peak +seed=2 +first_beat=40 +last_beat=440
IR_BENCH_TOP       := vsu_power_tb
IR_TILE_SCOPE      := $(IR_BENCH_TOP).bench.dut.u_tile_0
IR_TOP_SCOPE       := $(IR_BENCH_TOP).bench.dut

IR_BENCH_FILES := $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
    print(' '.join(d['files'] + ['tb/models/ICGx1_ASAP7_75t_R.sv'] + d['bench']['files'] + ['tb/power/vsu_power_tb.sv']))")

$(IR_BUILD)/sim/files.f: design.json scripts/ir.mk
	@mkdir -p $(dir $@)
	printf '%s\n' $(IR_BENCH_FILES) > $@

# A first run finds the window's start, and a second records the activity from there to its end.
$(IR_BUILD)/sim/%.saif: $(IR_BUILD)/sim/files.f $(IR_BENCH_FILES) scripts/ir.mk tools/ir.mk
	$(RUN_SIM4) $< --top $(IR_BENCH_TOP) $(IR_WINDOW_$*) > $(IR_BUILD)/sim/$*_window.log 2>&1 \
	    || { tail -20 $(IR_BUILD)/sim/$*_window.log; exit 1; }
	grep -q '^WINDOW errors 0$$' $(IR_BUILD)/sim/$*_window.log || { echo "bench errors in the $* window"; exit 1; }
	start=$$(awk '/^WINDOW first/ {print $$3}' $(IR_BUILD)/sim/$*_window.log); \
	$(call run_activity,$<,$(IR_BENCH_TOP),$(IR_TOP_SCOPE),$$start,$@) $(IR_WINDOW_$*) \
	    > $(IR_BUILD)/sim/$*.log 2>&1 || { tail -20 $(IR_BUILD)/sim/$*.log; exit 1; }
	grep -q '^WINDOW errors 0$$' $(IR_BUILD)/sim/$*.log || { echo "bench errors in the $* activity run"; exit 1; }

ir-activity: $(IR_BUILD)/sim/workload.saif $(IR_BUILD)/sim/peak.saif

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

IR_SDC_workload := constraints/vsu_tile_func.sdc
IR_SDC_peak     := constraints/vsu_tile_func.sdc
IR_SDC_shift    := constraints/vsu_tile_shift.sdc
IR_PERIOD_func  := 680

# Shift mode: random shift data, see scripts/ir_modes.py
$(IR_BUILD)/tile/shift_activity.tcl: $(TILE_BUILD)/final.def $(IR_SCRIPTS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/ir_modes.py activity --def $< --random-shift --clock clk --out $@

$(IR_BUILD)/tile/%_activity.tcl: $(IR_BUILD)/sim/%.saif $(TILE_BUILD)/final.def $(IR_SCRIPTS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/ir_modes.py activity --def $(TILE_BUILD)/final.def --saif $< --scope $(IR_TILE_SCOPE) \
	    --period-ps $(IR_PERIOD_func) --clock clk --out $@

# The tile is fed where sign-off feeds it. Each feed is a square as wide as the strap that lands on it, the
# top's M7 over a tile and a bump's M9 strap at the top.
$(IR_BUILD)/tile/VDD.vsrc: signoff/vsu_tile.toml $(IR_SCRIPTS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/ir_modes.py sources --config $< --volts $(IR_SUPPLY) --size 0.544 --out $(dir $@)

$(IR_BUILD)/tile/%.log: $(IR_BUILD)/tile/%_activity.tcl $(IR_BUILD)/tile/VDD.vsrc scripts/ir_modes.tcl \
                        $(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef $(TILE_SDC_FILES)
	IR_LEVEL=tile IR_MODE=$* IR_OUT=$(IR_BUILD)/tile IR_CORNER=$(IR_CORNER) IR_SUPPLY=$(IR_SUPPLY) \
	IR_MACRO_LEFS= IR_DEF=$(TILE_BUILD)/final.def IR_SPEF=$(TILE_BUILD)/final.spef IR_SDC=$(IR_SDC_$*) \
	IR_ACTIVITY=$< THREADS=$(THREADS) \
	/usr/bin/time -v env $(RUN_OPEN) scripts/ir_modes.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	$(PYTHON) scripts/ir_modes.py worst --prefix $(IR_BUILD)/tile/$* --supply $(IR_SUPPLY) \
	    --out $(IR_BUILD)/tile/$*_worst.txt
	mv $@.new $@

ir-tile: $(IR_MODES:%=$(IR_BUILD)/tile/%.log)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's own cells take their activity from the same windows. Each tile draws the tile's power in the
# mode at the vias where the top's straps land on its supply pins, and the connections fail when one is
# missing. Without a routed top database the top's part is reported as not run, and the table fails.
IR_TOP_SDC_workload := constraints/scilla_vsu_func.sdc
IR_TOP_SDC_peak     := constraints/scilla_vsu_func.sdc
IR_TOP_SDC_shift    := constraints/scilla_vsu_shift.sdc
IR_TOP_SPEF         ?= $(wildcard $(TOP_BUILD)/final.spef)
IR_TILE_MASTER      := vsu_tile

$(IR_BUILD)/top/connections.csv: $(wildcard $(IR_TOP_DEF)) $(IR_SCRIPTS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/ir_modes.py connections --def $(IR_TOP_DEF) --lef $(TILE_LEF) --master $(IR_TILE_MASTER) \
	    --out $@.new --lef-out $(IR_BUILD)/top/feeds.lef
	mv $@.new $@

$(IR_BUILD)/top/%.log: $(IR_BUILD)/tile/%.log $(IR_SCRIPTS) $(wildcard $(IR_TOP_DEF)) \
                       $(if $(wildcard $(IR_TOP_DEF)),$(IR_BUILD)/top/connections.csv)
	@mkdir -p $(dir $@)
	rm -f $@ $(IR_BUILD)/top/$*.notrun
	if [ ! -f $(IR_TOP_DEF) ]; then echo "no final database ($(IR_TOP_DEF))" > $(IR_BUILD)/top/$*.notrun; exit 0; fi; \
	if [ $* = shift ]; then \
	    $(PYTHON) scripts/ir_modes.py activity --def $(IR_TOP_DEF) --random-shift --clock shift_clk0 \
	        --out $(IR_BUILD)/top/$*_activity.tcl; \
	else \
	    $(PYTHON) scripts/ir_modes.py activity --def $(IR_TOP_DEF) --saif $(IR_BUILD)/sim/$*.saif \
	        --scope $(IR_TOP_SCOPE) --period-ps $(IR_PERIOD_func) --clock clk --out $(IR_BUILD)/top/$*_activity.tcl; \
	fi || exit 1; \
	$(PYTHON) scripts/ir_modes.py sources --config $(TOP_BUILD)/bumps.toml --volts $(IR_SUPPLY) --size 1.6 \
	    --out $(IR_BUILD)/top || exit 1; \
	$(PYTHON) scripts/ir_modes.py feeds --connections $(IR_BUILD)/top/connections.csv --lef $(TILE_LEF) \
	    --master $(IR_TILE_MASTER) --cells $(IR_BUILD)/tile/$*_cells.csv --log $< --mode $* \
	    --out $(IR_BUILD)/top/$*_feeds.csv > $(IR_BUILD)/top/$*_feeds.log \
	    || { tail -5 $(IR_BUILD)/top/$*_feeds.log; exit 1; }; \
	IR_LEVEL=top IR_MODE=$* IR_OUT=$(IR_BUILD)/top IR_CORNER=$(IR_CORNER) IR_SUPPLY=$(IR_SUPPLY) \
	IR_MACRO_LEFS=$(TILE_LEF) IR_DEF=$(IR_TOP_DEF) IR_SPEF=$(IR_TOP_SPEF) IR_SDC=$(IR_TOP_SDC_$*) \
	IR_ACTIVITY=$(IR_BUILD)/top/$*_activity.tcl IR_TILE_MASTER=$(IR_TILE_MASTER) \
	IR_FEEDS=$(IR_BUILD)/top/$*_feeds.csv IR_FEED_LEF=$(IR_BUILD)/top/feeds.lef THREADS=$(THREADS) \
	/usr/bin/time -v env $(RUN_OPEN) scripts/ir_modes.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }; \
	$(PYTHON) scripts/ir_modes.py worst --prefix $(IR_BUILD)/top/$* --supply $(IR_SUPPLY) \
	    --out $(IR_BUILD)/top/$*_worst.txt || exit 1; \
	mv $@.new $@

ir-top: $(IR_MODES:%=$(IR_BUILD)/top/%.log)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

ir-modes: ir-tile ir-top
	$(PYTHON) scripts/ir_modes.py table --results $(IR_BUILD) --modes $(IR_MODES) --supply $(IR_SUPPLY) \
	    --scale $(IR_SCALE) --total $(IR_TOTAL) --tile-share $(IR_TILE_SHARE) --top-share $(IR_TOP_SHARE) \
	    --out $(IR_BUILD)/ir_modes.txt

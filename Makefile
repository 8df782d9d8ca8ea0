# Dosso-MFM build: RTL lists, tests, flow and sign-off
SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
PYTHON := /usr/bin/python3

# RTL by level
RTL_COMMON := rtl/mfm_pkg.sv rtl/mfm_clock_gate.sv rtl/mfm_sync.sv
RTL_TILE := rtl/mfm_tile_pkg.sv rtl/mfm_sram_256x128.sv rtl/mfm_sram_256x64.sv \
  rtl/mfm_seq_compare.sv rtl/mfm_tile_fifo.sv rtl/mfm_tile_decide.sv \
  rtl/mfm_tile_occupancy.sv rtl/mfm_tile_drain.sv rtl/mfm_tile_credit.sv \
  rtl/mfm_tile_return.sv rtl/mfm_tile.sv
RTL_INGRESS := rtl/mfm_crc32c.sv rtl/mfm_ingress_lane.sv rtl/mfm_ingress_bank.sv \
  rtl/mfm_ingress_rehash.sv rtl/mfm_ingress_map.sv rtl/mfm_ingress.sv
RTL_TOP := rtl/mfm_reset_sync.sv rtl/mfm_spine_stage.sv rtl/mfm_spine_register.sv \
  rtl/mfm_return_arbiter.sv rtl/mfm_return_fifo.sv rtl/mfm_return_router.sv \
  rtl/mfm_move_merge.sv rtl/mfm_drain_assembler.sv rtl/mfm_stream_slice.sv \
  rtl/mfm_gray_counter.sv rtl/mfm_stream_counters.sv rtl/mfm_regs.sv rtl/mfm.sv
RTL_ALL := $(RTL_COMMON) $(RTL_TILE) $(RTL_INGRESS) $(RTL_TOP)
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  tb/models/AO22x1_ASAP7_75t_L.sv

.PHONY: all check unit latency function early vt-share selftest clean
all: check

# unit benches and the latency test, in Verilator
VERILATOR := verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

define unit_bench
$(BUILD)/unit/$(1)/V$(1): $(2) $(SIM_MODELS) tb/unit/$(1).sv
	@mkdir -p $$(@D)
	$(VERILATOR) --top-module $(1) --Mdir $$(@D) -o V$(1) $(2) $(SIM_MODELS) tb/unit/$(1).sv > $$(@D)/build.log 2>&1 || (tail -20 $$(@D)/build.log; exit 1)

unit-$(1): $(BUILD)/unit/$(1)/V$(1)
	@for seed in $(3); do \
	  $$< +seed=$$$$seed > $(BUILD)/unit/$(1)/run_$$$$seed.log 2>&1; status=$$$$?; \
	  last=$$$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/unit/$(1)/run_$$$$seed.log | tail -1); \
	  if [ $$$$status -ne 0 ] || [ "$$$${last%% *}" != "BENCH" ] || [ "$$$$(echo $$$$last | cut -d' ' -f2)" != "PASS" ] \
	     || grep -q '^BENCH FAIL' $(BUILD)/unit/$(1)/run_$$$$seed.log; then \
	    echo "FAIL $(1) seed $$$$seed: $$$$last"; exit 1; \
	  fi; \
	  echo "PASS $(1) seed $$$$seed"; \
	done
.PHONY: unit-$(1)
endef

$(eval $(call unit_bench,mfm_tile_tb,$(RTL_COMMON) $(RTL_TILE),1 2 3))
$(eval $(call unit_bench,mfm_ingress_tb,$(RTL_COMMON) $(RTL_INGRESS),1 2))
$(eval $(call unit_bench,mfm_top_units_tb,$(RTL_COMMON) $(RTL_TOP),1 2))

unit: unit-mfm_tile_tb unit-mfm_ingress_tb unit-mfm_top_units_tb

# latency from a lane port to a tile's first bucket access, inside the design
$(BUILD)/latency/Vmfm_latency_tb: $(RTL_ALL) $(SIM_MODELS) tb/mfm_latency_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) --top-module mfm_latency_tb --Mdir $(@D) -o Vmfm_latency_tb $(RTL_ALL) $(SIM_MODELS) tb/mfm_latency_tb.sv > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

latency: $(BUILD)/latency/Vmfm_latency_tb
	@$< > $(BUILD)/latency/run.log 2>&1; status=$$?; grep -E '^(FIGURE|BENCH)' $(BUILD)/latency/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(BUILD)/latency/run.log || grep -q '^BENCH FAIL' $(BUILD)/latency/run.log; then \
	    echo "FAIL latency"; exit 1; fi

# Design-side port probe around the top bench: every word's hash, every
# insert's tile and home bucket, and each map's placement against linear
# probing, on the three throughput runs. Its self-test breaks the bucket
# mask in a copy of the RTL and must see the probe fail.
PROBE_TESTS := workload distinct near_limit
probe_sources = $(addprefix $(1)/,$(RTL_ALL)) $(SIM_MODELS) model/mfm_model_pkg.sv tb/mfm_tb.sv model/mfm_port_probe.sv

$(BUILD)/probe/base/Vmfm_port_probe: $(call probe_sources,.)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module mfm_port_probe --Mdir $(@D) -o Vmfm_port_probe $(call probe_sources,.) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(BUILD)/probe/bad_mask/Vmfm_port_probe: $(RTL_ALL) tests/cases/port_probe_bad_mask.patch $(SIM_MODELS) model/mfm_model_pkg.sv tb/mfm_tb.sv model/mfm_port_probe.sv
	@rm -rf $(@D) && mkdir -p $(@D)/tree
	@cp --parents $(RTL_ALL) $(@D)/tree/
	@patch -d $(@D)/tree -p1 -s < tests/cases/port_probe_bad_mask.patch
	$(VERILATOR) --top-module mfm_port_probe --Mdir $(@D) -o Vmfm_port_probe $(call probe_sources,$(@D)/tree) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

.PHONY: port-probe port-probe-selftest
port-probe: $(BUILD)/probe/base/Vmfm_port_probe
	@for test in $(PROBE_TESTS); do \
	  $< +test=$$test +seed=1 > $(BUILD)/probe/base/$$test.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(BUILD)/probe/base/$$test.log \
	     || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/probe/base/$$test.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "FAIL port-probe $$test: $$(grep -m1 -E 'BENCH FAIL|Error' $(BUILD)/probe/base/$$test.log)"; exit 1; fi; \
	  echo "PASS port-probe $$test"; \
	done

port-probe-selftest: $(BUILD)/probe/bad_mask/Vmfm_port_probe
	@if $< +test=near_limit +seed=1 > $(BUILD)/probe/bad_mask/near_limit.log 2>&1 \
	   && ! grep -q '^BENCH FAIL' $(BUILD)/probe/bad_mask/near_limit.log; then \
	  echo "FAIL port-probe-selftest: the probe passed a broken bucket mask"; exit 1; fi
	@echo "PASS port-probe-selftest: $$(grep -m1 '^BENCH FAIL' $(BUILD)/probe/bad_mask/near_limit.log)"

# reference model's port report: 400 messages of each workload at one entry
# a cycle, and the near-limit workload under other probe schemes
port_report_sources = rtl/mfm_pkg.sv model/mfm_model_pkg.sv model/mfm_model_report.sv

$(BUILD)/port-report/Vmfm_model_report: $(port_report_sources)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module mfm_model_report --Mdir $(@D) -o Vmfm_model_report $(port_report_sources) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

.PHONY: port-report
port-report: $(BUILD)/port-report/Vmfm_model_report
	@$< > $(BUILD)/port-report/report.log 2>&1 || (tail -20 $(BUILD)/port-report/report.log; exit 1)
	@grep -v '^- ' $(BUILD)/port-report/report.log

# layout flow, from its own library
FLOW_THREADS ?= 6
include flow/flow.mk
-include murphi/model.mk
include tests/tests.mk
include eco/eco.mk
include eco/stream_hold.mk
include flow/eco.mk
include flow/eco_top.mk
include flow/metal_eco.mk

# sign-off: the function checks of every level, and the early checks on the
# placed tile and the other levels' synthesized netlists
SIGNOFF := signoff
LEVELS := mfm_tile mfm_ingress mfm
SIGNOFF_THREADS ?= 12
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

define signoff_targets
function-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function/$(1) -j $(SIGNOFF_THREADS)
.PHONY: function-$(1) early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_targets,$(level))))

early-mfm_tile: tile-def
	$(SIGNOFF) run signoff/mfm_tile.toml --early $(BUILD)/mfm_tile/place.def --out $(BUILD)/signoff-early/mfm_tile
early-mfm_ingress: ingress-synth
	$(SIGNOFF) run signoff/mfm_ingress.toml --early $(BUILD)/mfm_ingress/synth.v --out $(BUILD)/signoff-early/mfm_ingress
early-mfm: top-synth
	$(SIGNOFF) run signoff/mfm.toml --early $(BUILD)/mfm/synth.v --out $(BUILD)/signoff-early/mfm

# SLVT share per level and in all, from the placed DEFs that exist
vt-share: tile-def
	@$(PYTHON) flow/vt_share.py mfm_tile=$(BUILD)/mfm_tile/place.def*4 \
	  $(if $(wildcard $(BUILD)/mfm_ingress/place.def),mfm_ingress=$(BUILD)/mfm_ingress/place.def) \
	  $(if $(wildcard $(BUILD)/mfm/place.def),mfm=$(BUILD)/mfm/place.def)

# The project's own checks must fail on their bad inputs.
selftest:
	@if $(PYTHON) flow/vt_share.py bad=tests/cases/vt_share_bad.def > /dev/null; then \
	  echo "FAIL selftest: the SLVT share check passed a bad DEF"; exit 1; fi
	@if $(PYTHON) flow/check_floorplan.py --level mfm_tile --def tests/cases/floorplan_bad_tile.def > /dev/null; then \
	  echo "FAIL selftest: the floorplan check passed a bad DEF"; exit 1; fi
	@$(PYTHON) flow/check_floorplan.py --level mfm_tile --def tests/cases/floorplan_bad_spares.def > $(BUILD)/spares_selftest.txt; \
	  found=$$(grep -cE "spare_gate_0's enable is not|spare group 00 is not tied.*inv1/A|spare group 02 lacks its delay|far_flop is 88.4 um" $(BUILD)/spares_selftest.txt); \
	  if [ "$$found" != 4 ]; then \
	    echo "FAIL selftest: the floorplan check missed a broken spare group"; exit 1; fi
	@if $(PYTHON) flow/power_breakdown.py --level mfm_tile --run tests/cases/power_breakdown_bad > /dev/null; then \
	  echo "FAIL selftest: the power breakdown read a run with a broken activity file"; exit 1; fi
	@echo "PASS selftest: the three scripts fail on their bad inputs, and the floorplan check on broken spares"

# Power of every level by group and unit, with the clock gates' and SRAMs'
# activity, from the whole sign-off runs under build/signoff
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/power_breakdown
	@for level in $(LEVELS); do \
	  $(PYTHON) flow/power_breakdown.py --level $$level --run $(BUILD)/signoff/$$level \
	    > $(BUILD)/power_breakdown/$$level.txt || { cat $(BUILD)/power_breakdown/$$level.txt; exit 1; }; \
	  head -2 $(BUILD)/power_breakdown/$$level.txt; \
	done

# SIGNOFF_RECORD=--record renews runs/signoff.csv from the whole runs, for a
# release after a change that moves the figures.
SIGNOFF_RECORD ?=

# Every level from a clean checkout to GDS and views, base and ECO, each
# level's whole sign-off run on the base and ECO configurations, one at a
# time, the project's own checks on the signed-off netlists, and the
# hand-off views. Every step runs; the target fails at the end if any failed.
SIGNOFF_RUNS := mfm_tile mfm_ingress mfm mfm_tile_eco mfm_eco mfm_metal_eco
SIGNOFF_CHECKS := scan-sim-tile scan-sim-ingress scan-sim-top xcheck xcheck-netlist flat-timing \
  port-budgets port-budgets-selftest vt-share tile-check-floorplan ingress-check-floorplan top-check-floorplan
ECO_SIGNOFF_CHECKS := eco-compare eco-compare-selftest eco-tile-equivalence eco-tile-timing \
  eco-bench eco-bench-selftest eco-scan-sim-tile eco-scan-sim-ingress eco-scan-sim-top \
  eco-xcheck-netlist eco-flat-timing
METAL_SIGNOFF_CHECKS := hold-bench hold-bench-selftest metal-xcheck-netlist metal-scan-sim-top metal-flat-timing \
  metal-eco-layers metal-eco-timing
.PHONY: signoff metal-xcheck-netlist
signoff:
	$(MAKE) tile-gds tile-views ingress-gds ingress-views top-gds eco-tile eco-top-gds eco-top-views \
	  metal-eco-gds metal-eco-views metal-eco-synth
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  $(SIGNOFF) run signoff/$$run.toml --out $(BUILD)/signoff/$$run -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) \
	    > $(BUILD)/signoff/$$run.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|N/A) |^SIGNOFF' $(BUILD)/signoff/$$run.log; \
	done; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target CHECK_SOURCE=signoff || { status=1; echo "FAIL $$target"; }; \
	done; \
	for target in $(ECO_SIGNOFF_CHECKS) $(METAL_SIGNOFF_CHECKS) handoff; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "FAIL $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "SIGNOFF TARGET FAIL"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS"

# the four-state check on the revised top's sign-off netlist
metal-xcheck-netlist:
	@$(MAKE) --no-print-directory hold-xcheck-netlist HOLD_NETLIST=$(call signoff_netlist,mfm_metal_eco)

# Port budgets across the partition boundary. Each partition's mean clock
# arrival and port delays come from its own netlist and constraints, mode by
# mode; the top is then timed with the partitions' views, a session for each
# mode and corner, and every partition pin is held to the budget table.
PORT_BUDGETS ?= flow/port_budgets.txt
port_budget_partitions := mfm_tile mfm_ingress
port_budget_views = $(foreach level,$(port_budget_partitions),$(BUILD)/$(level)/views/$(level)_$(1).lib)
# The views are read as the build holds them: as prerequisites they would
# pull the partitions' flow along.
port_budget_inputs = $(foreach level,$(check_levels),$(call check_netlist,$(level)) \
  $(call check_spef,$(level),slow) $(call check_spef,$(level),fast) constraints/$(level).func.sdc constraints/$(level).shift.sdc) \
  flow/check_port_budgets.tcl

# a partition in a mode: level, mode, folder
port_budget_partition = PORT_STEP=partition PORT_LEVEL=$(1) PORT_MODE=$(2) PORT_NETLIST=$(call check_netlist,$(1)) \
  PORT_SPEFS="slow $(call check_spef,$(1),slow) fast $(call check_spef,$(1),fast)" PORT_REPORT=$(3)/$(1).$(2).txt \
  sta -no_init -exit flow/check_port_budgets.tcl > $(3)/$(1).$(2).log 2>&1 \
  || { status=1; grep -E '^Error' $(3)/$(1).$(2).log || tail -3 $(3)/$(1).$(2).log; };

# the top in a mode at a corner: mode, corner, table, folder
port_budget_top = rm -f $(4)/top.$(1).$(2).txt; \
  PORT_STEP=top PORT_MODE=$(1) PORT_CORNER=$(2) PORT_NETLIST=$(call check_netlist,mfm) PORT_SPEF=$(call check_spef,mfm,$(2)) \
  PORT_VIEWS="$(call port_budget_views,$(2))" PORT_TABLE=$(3) PORT_REPORT=$(4)/top.$(1).$(2).txt \
  PORT_PARTITIONS="$(foreach level,$(port_budget_partitions),$(level) $(4)/$(level).$(1).txt)" \
  sta -no_init -exit flow/check_port_budgets.tcl > $(4)/top.$(1).$(2).log 2>&1; \
  if [ $$? -ne 0 ] || ! grep -q '^verdict PASS' $(4)/top.$(1).$(2).txt 2>/dev/null; then status=1; fi; \
  grep -E '^(Error|port budgets)' $(4)/top.$(1).$(2).log; grep '^FAIL' $(4)/top.$(1).$(2).log | head -10;

.PHONY: port-budgets port-budgets-selftest
port-budgets: $(port_budget_inputs)
	@[ "$(check_clock_tree)" = 1 ] || { echo "FAIL port-budgets: a routed top is needed (CHECK_SOURCE=signoff or flow)"; exit 1; }
	@mkdir -p $(BUILD)/port_budgets
	@echo "port budgets ($(CHECK_SOURCE) netlists and parasitics, $(PORT_BUDGETS))"
	@status=0; \
	$(foreach level,$(port_budget_partitions),$(foreach mode,func shift,$(call port_budget_partition,$(level),$(mode),$(BUILD)/port_budgets))) \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call port_budget_top,$(mode),$(corner),$(PORT_BUDGETS),$(BUILD)/port_budgets))) \
	if [ $$status -ne 0 ]; then echo "FAIL port-budgets"; exit 1; fi; echo "PASS port-budgets"

# A table with the tile's request bus cut to 300 ps and its result bus
# missing must fail on both.
port-budgets-selftest: $(port_budget_inputs) tests/cases/port_budgets_tight.txt
	@[ "$(check_clock_tree)" = 1 ] || { echo "FAIL port-budgets-selftest: a routed top is needed (CHECK_SOURCE=signoff or flow)"; exit 1; }
	@mkdir -p $(BUILD)/port_budgets/selftest
	@status=0; \
	$(foreach level,$(port_budget_partitions),$(call port_budget_partition,$(level),func,$(BUILD)/port_budgets/selftest)) \
	$(call port_budget_top,func,slow,tests/cases/port_budgets_tight.txt,$(BUILD)/port_budgets/selftest) \
	log=$(BUILD)/port_budgets/selftest/top.func.slow.log; \
	if [ $$status -eq 0 ] || ! grep -qE '^FAIL u_tile[0-3]/req_[a-z_]+(\[[0-9]+\])? func slow: the top needs [0-9.]+ ps, over the budget of 300.0 ps' $$log \
	  || ! grep -qE '^FAIL u_tile[0-3]/res_valid: no budget for mfm_tile port res_valid' $$log; then \
	  echo "FAIL port-budgets-selftest: the tightened table passed"; exit 1; fi
	@echo "PASS port-budgets-selftest: the tightened table fails on the request bus and the missing result bus"

function: $(addprefix function-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

# The test command: what every landing must pass. Five groups that share
# no build folder run side by side, each one step at a time: the benches
# (four compile threads), the function checks of each level
# (CHECK_SIGNOFF_THREADS each, mostly single simulations) and the flow
# through global placement with the checks on its results (FLOW_THREADS).
CHECK_SIGNOFF_THREADS ?= 3
check:
	$(MAKE) tools-check
	$(MAKE) -j5 --output-sync=recurse check-benches $(addprefix check-function-,$(LEVELS)) check-flow
	@echo "CHECK PASS"

check-benches:
	$(MAKE) -j1 unit latency port-probe port-probe-selftest eco-bench eco-bench-selftest hold-bench hold-bench-selftest \
	  regress-bench regress-bench-selftest

define check_function_target
check-function-$(1):
	$$(MAKE) -j1 function-$(1) SIGNOFF_THREADS=$$(CHECK_SIGNOFF_THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call check_function_target,$(level))))

check-flow:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 early vt-share selftest
	$(MAKE) -j1 scan-sim-tile scan-sim-selftest xcheck xcheck-selftest

.PHONY: check check-benches check-flow $(addprefix check-function-,$(LEVELS))

# Hand-off views of every level, base and ECO, under build/handoff: the
# finished layouts and netlists, the views, the parasitics of each level's
# whole sign-off run for each corner, the constraints of both modes and the
# partitions' port budgets. The sign-off runs must exist.
HANDOFF := $(BUILD)/handoff
handoff_corners := slow:SS fast:FF typical:TT

$(BUILD)/mfm/handoff/views.done: $(BUILD)/mfm/final.odb $(BUILD)/mfm/final.def $(call level_views,mfm) flow/stages/views.tcl \
  flow/view_parasitics.tcl
	@echo "views: mfm, for the hand-off"
	@$(call write_views,mfm,$(@D),$(BUILD)/mfm/final.odb)
	@touch $@

# variant, level, layout folder, views folder, sign-off run
handoff_level = dir=$(HANDOFF)/$(1)/$(2) && rm -rf $$dir && mkdir -p $$dir && \
  cp $(3)/final.gds $$dir/$(2).gds && cp $(3)/final.v $$dir/$(2).v && cp $(4)/$(2).lef $$dir/ && \
  for pair in $(handoff_corners); do \
    cp $(4)/$(2)_$${pair%%:*}.lib $$dir/ && cp $(SIGNOFF_OUT)/$(5)/parasitics/$${pair\#\#*:}.spef $$dir/$(2)_$${pair%%:*}.spef || exit 1; \
  done && \
  cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $$dir/ && \
  if [ -n "$(filter-out mfm,$(2))" ]; then tclsh flow/stages/budgets.tcl $(2) $$dir/$(2).budgets.tsv; fi && \
  echo "handoff: $(1) $(2)"

.PHONY: handoff
handoff: tile-gds tile-views ingress-gds ingress-views top-gds $(BUILD)/mfm/handoff/views.done eco-top-gds eco-top-views \
  metal-eco-gds metal-eco-views
	@$(call handoff_level,base,mfm_tile,$(BUILD)/mfm_tile,$(BUILD)/mfm_tile/views,mfm_tile)
	@$(call handoff_level,base,mfm_ingress,$(BUILD)/mfm_ingress,$(BUILD)/mfm_ingress/views,mfm_ingress)
	@$(call handoff_level,base,mfm,$(BUILD)/mfm,$(BUILD)/mfm/handoff/views,mfm)
	@$(call handoff_level,eco,mfm_tile,$(ECO_BUILD)/mfm_tile,$(ECO_BUILD)/mfm_tile/views,$(eco_run_mfm_tile))
	@$(call handoff_level,eco,mfm_ingress,$(BUILD)/mfm_ingress,$(BUILD)/mfm_ingress/views,$(eco_run_mfm_ingress))
	@$(call handoff_level,eco,mfm,$(eco_top),$(eco_top)/views,$(eco_run_mfm))
	@rm -rf $(HANDOFF)/eco/scripts && mkdir -p $(HANDOFF)/eco/scripts
	@cp -r --parents eco $(wildcard flow/*/eco.tcl flow/*eco*.mk) $(HANDOFF)/eco/scripts/
	@echo "handoff: eco scripts"
	@$(call handoff_level,revised,mfm_tile,$(ECO_BUILD)/mfm_tile,$(ECO_BUILD)/mfm_tile/views,$(eco_run_mfm_tile))
	@$(call handoff_level,revised,mfm_ingress,$(BUILD)/mfm_ingress,$(BUILD)/mfm_ingress/views,$(eco_run_mfm_ingress))
	@$(call handoff_level,revised,mfm,$(metal_top),$(metal_top)/views,mfm_metal_eco)
	@rm -rf $(HANDOFF)/revised/scripts && mkdir -p $(HANDOFF)/revised/scripts
	@cp -r --parents eco/seq_wrap.patch eco/stream_hold.patch flow/mfm/metal_eco.tcl flow/metal_eco.mk $(HANDOFF)/revised/scripts/
	@echo "handoff: revised scripts and patches"

clean:
	rm -rf $(BUILD)/unit $(BUILD)/latency $(BUILD)/signoff-function $(BUILD)/signoff-early

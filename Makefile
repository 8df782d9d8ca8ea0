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

# layout flow, from its own library
FLOW_THREADS ?= 6
include flow/flow.mk
-include murphi/model.mk
include tests/tests.mk
include eco/eco.mk
include flow/eco_top.mk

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
	@echo "PASS selftest: both checks fail on their bad inputs"

# Every level from a clean checkout to GDS and views, each level's whole
# sign-off run, and the project's own checks on the signed-off netlists.
# Every step runs; the target fails at the end if any failed.
.PHONY: signoff
signoff:
	$(MAKE) tile-gds tile-views ingress-gds ingress-views top-gds
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level -j $(SIGNOFF_THREADS) \
	    > $(BUILD)/signoff/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|N/A) |^SIGNOFF' $(BUILD)/signoff/$$level.log; \
	done; \
	for target in scan-sim-tile scan-sim-ingress scan-sim-top xcheck xcheck-netlist flat-timing vt-share; do \
	  $(MAKE) --no-print-directory $$target CHECK_SOURCE=signoff || { status=1; echo "FAIL $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "SIGNOFF TARGET FAIL"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS"

function: $(addprefix function-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

# The test command: what every landing must pass.
check:
	$(MAKE) tools-check
	$(MAKE) unit latency
	$(MAKE) function
	$(MAKE) ci-flow
	$(MAKE) early vt-share selftest
	$(MAKE) scan-sim-tile scan-sim-selftest xcheck xcheck-selftest
	@echo "CHECK PASS"

# Hand-off views of every level, base and ECO, under build/handoff: the
# finished layouts and netlists, the views, the parasitics of each level's
# whole sign-off run for each corner, the constraints of both modes and the
# partitions' port budgets. The sign-off runs must exist.
HANDOFF := $(BUILD)/handoff
handoff_corners := slow:SS fast:FF typical:TT

$(BUILD)/mfm/handoff/views.done: $(BUILD)/mfm/final.odb $(BUILD)/mfm/final.spef $(call level_views,mfm) flow/stages/views.tcl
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
handoff: tile-gds tile-views ingress-gds ingress-views top-gds $(BUILD)/mfm/handoff/views.done eco-top-gds eco-top-views
	@$(call handoff_level,base,mfm_tile,$(BUILD)/mfm_tile,$(BUILD)/mfm_tile/views,mfm_tile)
	@$(call handoff_level,base,mfm_ingress,$(BUILD)/mfm_ingress,$(BUILD)/mfm_ingress/views,mfm_ingress)
	@$(call handoff_level,base,mfm,$(BUILD)/mfm,$(BUILD)/mfm/handoff/views,mfm)
	@$(call handoff_level,eco,mfm_tile,$(ECO_BUILD)/mfm_tile,$(ECO_BUILD)/mfm_tile/views,$(eco_run_mfm_tile))
	@$(call handoff_level,eco,mfm_ingress,$(BUILD)/mfm_ingress,$(BUILD)/mfm_ingress/views,$(eco_run_mfm_ingress))
	@$(call handoff_level,eco,mfm,$(eco_top),$(eco_top)/views,$(eco_run_mfm))
	@rm -rf $(HANDOFF)/eco/scripts && mkdir -p $(HANDOFF)/eco/scripts
	@cp -r --parents eco $(wildcard flow/*/eco.tcl flow/*eco*.mk) $(HANDOFF)/eco/scripts/
	@echo "handoff: eco scripts"

clean:
	rm -rf $(BUILD)/unit $(BUILD)/latency $(BUILD)/signoff-function $(BUILD)/signoff-early

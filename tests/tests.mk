# Checks beside sign-off: scan shift through every chain, known control
# outputs after reset from an unknown start, and flat timing of the whole
# chip. The Makefile includes this after its RTL lists.

tests_mk_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(tests_mk_dir)../tools/checks.mk
include $(tests_mk_dir)regress.mk

.PHONY: scan-sim-tile scan-sim-ingress scan-sim-top scan-sim-selftest xcheck xcheck-selftest xcheck-netlist \
  flat-timing flat-timing-selftest

# Netlists and parasitics: sign-off's, once a whole run of every level has
# written them, else those of the placed levels with estimated wires (one
# estimate serves both corners). CHECK_SOURCE=flow takes the flow's own
# routed netlists and its one extraction.
check_levels := mfm_tile mfm_ingress mfm
SIGNOFF_OUT ?= $(BUILD)/signoff
signoff_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
# sign-off names its parasitics by the kit's corners
signoff_corner_slow := SS
signoff_corner_fast := FF
signoff_found := $(wildcard $(foreach level,$(check_levels),$(call signoff_netlist,$(level))))
eco_run_mfm_tile ?= mfm_tile_eco
eco_run_mfm_ingress ?= mfm_ingress
eco_run_mfm ?= mfm_eco
CHECK_SOURCE ?= $(if $(filter $(words $(check_levels)),$(words $(signoff_found))),signoff,placed)
ifeq ($(CHECK_SOURCE),signoff)
check_netlist = $(call signoff_netlist,$(1))
check_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(signoff_corner_$(2)).spef
check_clock_tree := 1
else ifeq ($(CHECK_SOURCE),eco-signoff)
# The ECO's own runs of the tile and the top, the ingress's base run
check_netlist = $(call signoff_netlist,$(eco_run_$(1)))
check_spef = $(SIGNOFF_OUT)/$(eco_run_$(1))/parasitics/$(signoff_corner_$(2)).spef
check_clock_tree := 1
else ifeq ($(CHECK_SOURCE),flow)
check_netlist = $(BUILD)/$(1)/final.v
check_spef = $(BUILD)/$(1)/final.spef
check_clock_tree := 1
else
check_netlist = $(BUILD)/placed/$(1).v
check_spef = $(BUILD)/placed/$(1).spef
check_clock_tree := 0
endif

$(BUILD)/placed/%.v $(BUILD)/placed/%.spef: $(BUILD)/%/place.def flow/flat_estimate.tcl
	@mkdir -p $(@D)
	@echo "placed netlist and parasitics: $*"
	@FLOW_LEVEL=$* FLOW_BUILD_ROOT=$(BUILD) FLOW_INPUT=$< FLOW_NETLIST=$(BUILD)/placed/$*.v FLOW_SPEF=$(BUILD)/placed/$*.spef \
	  openroad -no_init -exit flow/flat_estimate.tcl > $(BUILD)/placed/$*.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(BUILD)/placed/$*.log | tail -20; exit 1; }

# Scan shift. The chains come from each level's stitching report, and at
# the top also from the partitions' reports at the scan bits that rtl/mfm.sv
# gives each copy.
chain_root ?= $(BUILD)
scan_partitions_mfm = $(foreach first,0 6 12 18,$(chain_root)/mfm_tile/reports/scan_chains.txt@$(first)) \
  $(chain_root)/mfm_ingress/reports/scan_chains.txt@24
scan_netlists_mfm_tile = $(call check_netlist,mfm_tile)
scan_netlists_mfm_ingress = $(call check_netlist,mfm_ingress)
scan_netlists_mfm = $(call check_netlist,mfm_tile) $(call check_netlist,mfm_ingress) $(call check_netlist,mfm)
# The AND-OR cell that the RTL instantiates comes with the kit's models here.
scan_models := $(BUILD)/sim/cells.v $(filter-out tb/models/AO22x1_ASAP7_75t_L.sv,$(SIM_MODELS))

# the harness and the file list of a level's run, from its netlists
define scan_files
$(BUILD)/scan/$(1)/harness.sv: $(call check_netlist,$(1)) $(chain_root)/$(1)/reports/scan_chains.txt \
  $(foreach entry,$(scan_partitions_$(1)),$(firstword $(subst @, ,$(entry)))) tests/scan/scan_setup.py
	@mkdir -p $$(@D)
	@$(PYTHON) tests/scan/scan_setup.py --level $(1) --netlist $(call check_netlist,$(1)) \
	  --chains $(chain_root)/$(1)/reports/scan_chains.txt $(addprefix --partition ,$(scan_partitions_$(1))) --out $$@

$(BUILD)/scan/$(1)/files.f: $(scan_models) $(scan_netlists_$(1)) $(BUILD)/scan/$(1)/harness.sv tb/scan/mfm_scan_tb.sv
	@printf '%s\n' $$^ > $$@
endef
$(foreach level,$(check_levels),$(eval $(call scan_files,$(level))))

# the bench's verdict lines
scan_verdict = grep -E '^SCAN (PASS|FAIL|MISMATCH)' $(1) | head -8

define scan_target
scan-sim-$(1): $(BUILD)/scan/$(2)/files.f
	@echo "scan shift: $(2) ($(CHECK_SOURCE) netlist)"
	@$$(call sim_run,$$<,mfm_scan_tb,1,$(BUILD)/scan/$(2)/run.log); status=$$$$?; \
	  $$(call scan_verdict,$(BUILD)/scan/$(2)/run.log); \
	  if [ $$$$status -ne 0 ] || ! grep -q '^SCAN PASS' $(BUILD)/scan/$(2)/run.log; then \
	    tail -5 $(BUILD)/scan/$(2)/run.log; echo "FAIL scan-sim-$(1)"; exit 1; fi
endef
$(eval $(call scan_target,tile,mfm_tile))
$(eval $(call scan_target,ingress,mfm_ingress))
$(eval $(call scan_target,top,mfm))

# A tile netlist with one link moved past two flops must fail the shift.
scan_selftest := $(BUILD)/scan/selftest
$(scan_selftest)/mfm_tile.v: $(call check_netlist,mfm_tile) tests/cases/scan_break.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/cases/scan_break.py $< $@

$(scan_selftest)/files.f: $(scan_models) $(scan_selftest)/mfm_tile.v $(BUILD)/scan/mfm_tile/harness.sv tb/scan/mfm_scan_tb.sv
	@printf '%s\n' $^ > $@

scan-sim-selftest: $(scan_selftest)/files.f
	@$(call sim_run,$<,mfm_scan_tb,1,$(scan_selftest)/run.log); status=$$?; \
	  $(call scan_verdict,$(scan_selftest)/run.log); \
	  if [ $$status -eq 0 ] || ! grep -q '^SCAN FAIL' $(scan_selftest)/run.log; then \
	    echo "FAIL scan-sim-selftest: the shift passed a broken chain"; exit 1; fi
	@echo "PASS scan-sim-selftest: the broken chain fails the shift"

# Four-state run of the RTL top from unknown registers
xcheck_files = $(RTL_ALL) $(SIM_MODELS) tb/xcheck/mfm_xcheck_tb.sv
xcheck_verdict = grep -E '^XCHECK' $(1) | head -12

$(BUILD)/xcheck/files.f: $(xcheck_files)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

xcheck: $(BUILD)/xcheck/files.f
	@$(call sim_run,$<,mfm_xcheck_tb,1,$(BUILD)/xcheck/run.log); status=$$?; \
	  $(call xcheck_verdict,$(BUILD)/xcheck/run.log); \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(BUILD)/xcheck/run.log; then \
	    tail -5 $(BUILD)/xcheck/run.log; echo "FAIL xcheck"; exit 1; fi

# The same run with a lane's skid flag out of reset must fail.
xcheck_selftest := $(BUILD)/xcheck/selftest
$(xcheck_selftest)/mfm_ingress_lane.sv: rtl/mfm_ingress_lane.sv tests/cases/xcheck_lane_reset.patch
	@mkdir -p $(@D)
	@patch -s -o - $< tests/cases/xcheck_lane_reset.patch > $@

$(xcheck_selftest)/files.f: $(patsubst rtl/mfm_ingress_lane.sv,$(xcheck_selftest)/mfm_ingress_lane.sv,$(xcheck_files))
	@printf '%s\n' $^ > $@

xcheck-selftest: $(xcheck_selftest)/files.f
	@$(call sim_run,$<,mfm_xcheck_tb,1,$(xcheck_selftest)/run.log); status=$$?; \
	  $(call xcheck_verdict,$(xcheck_selftest)/run.log); \
	  if [ $$status -eq 0 ] || ! grep -q '^XCHECK UNKNOWN lane' $(xcheck_selftest)/run.log; then \
	    echo "FAIL xcheck-selftest: the check passed a lane without its reset"; exit 1; fi
	@echo "PASS xcheck-selftest: the lane without its reset fails the check"

# The same bench on the netlists of every level, with the cell models
xcheck_netlist_files = $(scan_models) $(scan_netlists_mfm) rtl/mfm_pkg.sv tb/xcheck/mfm_xcheck_tb.sv

$(BUILD)/xcheck/netlist/files.f: $(xcheck_netlist_files)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

xcheck-netlist: $(BUILD)/xcheck/netlist/files.f
	@echo "four-state check: $(CHECK_SOURCE) netlists"
	@$(call sim_run,$<,mfm_xcheck_tb,1,$(BUILD)/xcheck/netlist/run.log); status=$$?; \
	  $(call xcheck_verdict,$(BUILD)/xcheck/netlist/run.log); \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(BUILD)/xcheck/netlist/run.log; then \
	    tail -5 $(BUILD)/xcheck/netlist/run.log; echo "FAIL xcheck-netlist"; exit 1; fi

# Flat timing, both modes at both corners, a session each. Every file must
# exist before any session starts.
flat_blocks := u_tile0:mfm_tile u_tile1:mfm_tile u_tile2:mfm_tile u_tile3:mfm_tile u_ingress:mfm_ingress
flat_runs := func:slow func:fast shift:slow shift:fast
flat_netlists = $(call check_netlist,mfm_tile) $(call check_netlist,mfm_ingress) $(call check_netlist,mfm)
flat_spefs = $(call check_spef,mfm,$(1)) \
  $(foreach block,$(flat_blocks),$(firstword $(subst :, ,$(block))) $(call check_spef,$(lastword $(subst :, ,$(block))),$(1)))
flat_inputs = $(flat_netlists) $(sort $(foreach corner,slow fast,$(filter %.spef,$(call flat_spefs,$(corner))))) \
  constraints/mfm.func.sdc constraints/mfm.shift.sdc flow/flat_timing.tcl

flat-timing: $(flat_inputs)
	@mkdir -p $(BUILD)/flat
	@echo "flat timing ($(CHECK_SOURCE) netlists and parasitics)"
	@status=0; \
	for run in $(flat_runs); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  case $$corner in slow) spefs="$(call flat_spefs,slow)";; fast) spefs="$(call flat_spefs,fast)";; esac; \
	  report=$(BUILD)/flat/report_$${mode}_$${corner}.txt; log=$(BUILD)/flat/$${mode}_$${corner}.log; \
	  rm -f $$report; \
	  FLAT_TOP=mfm FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCK_TREE=$(check_clock_tree) \
	  FLAT_NETLISTS="$(flat_netlists)" FLAT_TOP_SPEF="$${spefs%% *}" FLAT_BLOCK_SPEFS="$${spefs#* }" \
	  FLAT_REPORT=$$report sta -no_init -exit flow/flat_timing.tcl > $$log 2>&1; \
	  if ! grep -q '^verdict PASS' $$report 2>/dev/null || grep -qE '^(Error|flat .* FAIL)' $$log; then \
	    status=1; grep -E '^(Error|flat )' $$log || tail -3 $$log; \
	  else grep '^flat ' $$log; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL flat-timing"; exit 1; fi

# One session without the parasitics of one tile copy must fail.
flat-timing-selftest: $(flat_inputs)
	@mkdir -p $(BUILD)/flat/selftest
	@spefs="$(call flat_spefs,slow)"; blocks="$${spefs#* }"; \
	  FLAT_TOP=mfm FLAT_MODE=func FLAT_CORNER=slow FLAT_CLOCK_TREE=$(check_clock_tree) \
	  FLAT_NETLISTS="$(flat_netlists)" FLAT_TOP_SPEF="$${spefs%% *}" FLAT_BLOCK_SPEFS="$${blocks#u_tile0 * }" \
	  FLAT_REPORT=$(BUILD)/flat/selftest/report.txt sta -no_init -exit flow/flat_timing.tcl > $(BUILD)/flat/selftest/run.log 2>&1; \
	  status=$$?; grep '^flat ' $(BUILD)/flat/selftest/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'loaded nets without parasitics' $(BUILD)/flat/selftest/report.txt; then \
	    echo "FAIL flat-timing-selftest: a tile copy without parasitics passed"; exit 1; fi
	@echo "PASS flat-timing-selftest: a tile copy without parasitics fails"

# The sequence-wrap ECO: the same checks on the ECO's sign-off netlists and
# parasitics (tile and top from their ECO runs, the unchanged ingress from
# its own), in a build folder of their own. The ECO keeps every register, so
# the chains are the frozen levels' stitching reports.
eco_checks := scan-sim-tile scan-sim-ingress scan-sim-top xcheck-netlist flat-timing
.PHONY: $(addprefix eco-,$(eco_checks))
$(addprefix eco-,$(eco_checks)):
	@$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) CHECK_SOURCE=eco-signoff BUILD=$(BUILD)/eco/checks \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) chain_root=$(BUILD) eco_run_mfm_tile=$(eco_run_mfm_tile)

# The metal-only ECO: the top's checks on its sign-off netlist and
# parasitics, with the sequence-wrap tile and the base ingress. The ECO adds
# no register, so the chains are the frozen levels' stitching reports, and
# the first-beat register is a spare flop already on one.
metal_checks := scan-sim-top flat-timing
.PHONY: $(addprefix metal-,$(metal_checks))
$(addprefix metal-,$(metal_checks)):
	@$(MAKE) --no-print-directory $(patsubst metal-%,%,$@) CHECK_SOURCE=eco-signoff BUILD=$(BUILD)/metal_eco/checks \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) chain_root=$(BUILD) eco_run_mfm_tile=$(eco_run_mfm_tile) eco_run_mfm=mfm_metal_eco

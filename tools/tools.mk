# Synthesis, place and route, simulation and equivalence commands, and the
# rules that run them. The stage rules and their content stamps come from
# flow/flow.mk, which includes this file.

ifndef tools_mk_included
tools_mk_included := 1

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
PYTHON ?= python3

# Versions and scripts of the tools count among each stage's inputs.
synth_version := $(shell $(SYNTH) --version)
pnr_version := $(shell $(PNR) --version)
equiv_version := $(shell $(EQUIV) --version)
synth_tool_inputs := tools/synth.tcl
equiv_tool_inputs := tools/drop_output.py
constraints_tool_inputs := tools/check_constraints.tcl
layout_tool_inputs := tools/layout_settings.tcl

# Liberty at the slow corner, for the reference and the equivalence job
kit_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_slow_libs := $(foreach group,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
  AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz,\
  $(kit_lib_dir)/asap7sc7p5t_$(group)) $(kit_lib_dir)/fakeram_256x128.lib $(kit_lib_dir)/fakeram_256x64.lib

# synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@echo "synthesis: $*"
	@$(SYNTH) tools/synth.tcl $* $(BUILD)/$* $(FLOW_THREADS) > $(BUILD)/$*/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/synth.log; exit 1; }

# A layout stage reads the previous stage's output and writes its own
# database, DEF and netlist; a gate check that fails stops it.
layout_run = FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_INPUT=$(BUILD)/$(1)/$(3) FLOW_THREADS=$(FLOW_THREADS) \
  $(PNR) -exit flow/stages/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { grep -E 'ERROR|Error|^gate ' $(BUILD)/$(1)/$(2).log | tail -30; exit 1; }

# A layout script outside the stage list, such as an ECO: level, build
# folder, input, script and log. The caller may set FLOW_BUILD_ROOT ahead
# of it, to find the partitions' views elsewhere.
layout_script = FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_INPUT=$(3) FLOW_THREADS=$(FLOW_THREADS) \
  $(PNR) -exit $(4) > $(5) 2>&1 || { grep -E 'ERROR|Error|^gate ' $(5) | tail -30; exit 1; }

# Abstract and timing views of a finished level into a folder of its own, a
# session a corner: level, build folder of the session, input database.
write_views = mkdir -p $(2)/views && grep -v '^set_driving_cell' constraints/$(1).func.sdc > $(2)/views/$(1).func.sdc && \
  $(call view_parasitics,$(1),$(basename $(3)).def,$(2)/views/$(1).spef,$(2)/views_parasitics.log) && \
  for corner in $(view_corners); do \
    FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_INPUT=$(3) FLOW_THREADS=$(FLOW_THREADS) \
    FLOW_CORNER=$$corner FLOW_SDC=$(2)/views/$(1).func.sdc FLOW_SPEF=$(2)/views/$(1).spef \
      $(PNR) -exit flow/stages/views.tcl > $(2)/views_$$corner.log 2>&1 \
      || { grep -E 'ERROR|Error' $(2)/views_$$corner.log | tail -30; exit 1; }; \
  done

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	@echo "floorplan: $*"
	@$(call layout_run,$*,floorplan,synth.v)

$(BUILD)/%/spares.odb $(BUILD)/%/spares.def: $(BUILD)/%/spares.inputs
	@echo "spares: $*"
	@$(call layout_run,$*,spares,floorplan.odb)

$(BUILD)/%/global_place.odb $(BUILD)/%/global_place.def $(BUILD)/%/global_place.v: $(BUILD)/%/global_place.inputs
	@echo "global placement: $*"
	@$(call layout_run,$*,global_place,spares.odb)

$(BUILD)/%/place.odb $(BUILD)/%/place.def: $(BUILD)/%/place.inputs
	@echo "detailed placement: $*"
	@$(call layout_run,$*,place,global_place.odb)

$(BUILD)/%/cts.odb $(BUILD)/%/cts.def: $(BUILD)/%/cts.inputs
	@echo "clock tree: $*"
	@$(call layout_run,$*,cts,place.odb)

$(BUILD)/%/route.odb $(BUILD)/%/route.def: $(BUILD)/%/route.inputs
	@echo "routing: $*"
	@$(call layout_run,$*,route,cts.odb)

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.inputs
	@echo "finishing: $*"
	@$(call layout_run,$*,finish,route.odb)

# Views of a partition for the top: the abstract, and a timing view for
# each corner, written a session a corner from the functional constraints
# without their driving cells.
$(BUILD)/%/views.done: $(BUILD)/%/views.inputs
	@echo "views: $*"
	@mkdir -p $(BUILD)/$*/views
	@grep -v '^set_driving_cell' constraints/$*.func.sdc > $(BUILD)/$*/views/$*.func.sdc
	@$(if $(call views_routed,$*),$(call view_parasitics,$*,$(BUILD)/$*/$(call views_source,$*).def,$(BUILD)/$*/views/$*.spef,$(BUILD)/$*/views_parasitics.log))
	@for corner in $(view_corners); do \
	  FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_INPUT=$(BUILD)/$*/$(call views_source,$*).odb FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_CORNER=$$corner FLOW_SDC=$(BUILD)/$*/views/$*.func.sdc $(if $(call views_routed,$*),FLOW_SPEF=$(BUILD)/$*/views/$*.spef) \
	    $(PNR) -exit flow/stages/views.tcl > $(BUILD)/$*/views_$$corner.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(BUILD)/$*/views_$$corner.log | tail -30; exit 1; }; \
	done
	@touch $@

# The constraints of both modes are read on the placed design, and any
# warning (a name that matches nothing, a command that fails) stops the run.
# The SRAMs' one Liberty view is read for both corners, and checks that
# name no corner take the first, both on purpose.
$(BUILD)/%/constraints.checked: $(BUILD)/%/constraints.inputs
	@echo "constraints: $*"
	@for mode in func shift; do \
	  FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_INPUT=$(BUILD)/$*/global_place.odb FLOW_THREADS=$(FLOW_THREADS) FLOW_MODE=$$mode \
	    $(PNR) --no-guess --allow STA-1140 --allow STA-1556 -exit tools/check_constraints.tcl > $(BUILD)/$*/constraints_$$mode.log 2>&1 \
	    || { grep -E 'ERROR|WARNING|Error' $(BUILD)/$*/constraints_$$mode.log | tail -30; exit 1; }; \
	done
	@touch $@

# Equivalence of the stitched placement netlist with the RTL. The scan
# outputs leave both sides and scan_en is held at 0. eqcheck wants a real
# folder with its inputs one level down. A level with several clocks runs
# without the control rule, which refuses them; its crossings and pulses
# are left to the crossing check.
$(BUILD)/%/equivalence/passed: $(BUILD)/%/equivalence.inputs
	@echo "equivalence: $*"
	@rm -rf $(BUILD)/$*/equivalence && mkdir -p $(BUILD)/$*/equivalence/in
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(kit_slow_libs)) $(addprefix --blackbox ,$(equivalence_boxes_$*)) \
	  --remove-port scan_out --findings $(BUILD)/$*/equivalence/in/findings.txt \
	  -o $(BUILD)/$*/equivalence/in/ref.v $(rtl_ordered) > $(BUILD)/$*/equivalence/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/equivalence/ref.log; exit 1; }
	@$(PYTHON) tools/drop_output.py $(BUILD)/$*/global_place.v scan_out $(BUILD)/$*/equivalence/in/net.v
	@cp -r $(BUILD)/$*/stages $(BUILD)/$*/equivalence/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$*'"; \
	   echo "verilog_design2_top: '$*'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(kit_slow_libs)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $(clocks_$*)))]"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(word 2,$(clocks_$*)),echo "control_rule: off";) \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "report_json: 'report.json'"; } > $(BUILD)/$*/equivalence/job.yaml
	@cd $$(realpath $(BUILD)/$*/equivalence) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	@grep Verdict $(BUILD)/$*/equivalence/eqcheck.log | sed 's/.*Verdict/verdict/'
	@touch $@

# Sequence-wrap ECO of the tile, in build/eco/mfm_tile. The stamps and the
# short targets are in flow/eco.mk.
eco_tile_build = $(BUILD)/eco/mfm_tile

# The patched RTL goes through the same synthesis script, which reads rtl/,
# flow/ and constraints/ from where it runs: a folder links the patched copy
# beside the flow's own settings.
$(BUILD)/eco/mfm_tile/synth.v: $(BUILD)/eco/mfm_tile/eco_synth.inputs
	@echo "synthesis: mfm_tile ECO"
	@rm -rf $(eco_tile_build)/root && mkdir -p $(eco_tile_build)/root
	@ln -s $(abspath $(ECO_TREE))/rtl $(eco_tile_build)/root/rtl
	@ln -s $(CURDIR)/flow $(eco_tile_build)/root/flow
	@ln -s $(CURDIR)/constraints $(eco_tile_build)/root/constraints
	@cd $(eco_tile_build)/root && $(SYNTH) $(CURDIR)/tools/synth.tcl mfm_tile $(abspath $(eco_tile_build)) $(FLOW_THREADS) \
	  > ../synth.log 2>&1 || { tail -30 ../synth.log; exit 1; }

# the ECO stage, from the signed-off database to the hand-off files
$(BUILD)/eco/mfm_tile/final.odb $(BUILD)/eco/mfm_tile/final.def $(BUILD)/eco/mfm_tile/final.v \
  $(BUILD)/eco/mfm_tile/final.spef &: $(BUILD)/eco/mfm_tile/eco.inputs
	@echo "ECO: mfm_tile"
	@FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_LEVEL=mfm_tile FLOW_BUILD=$(eco_tile_build) \
	  FLOW_INPUT=$(BUILD)/mfm_tile/final.odb FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR) -exit flow/mfm_tile/eco.tcl > $(eco_tile_build)/eco.log 2>&1 \
	  || { grep -E 'ERROR|Error|^gate |^eco:' $(eco_tile_build)/eco.log | tail -30; exit 1; }

# views of the ECO tile, as the base's: a session a corner, no driving cells
$(BUILD)/eco/mfm_tile/views.done: $(BUILD)/eco/mfm_tile/eco_views.inputs
	@echo "views: mfm_tile ECO"
	@mkdir -p $(eco_tile_build)/views
	@grep -v '^set_driving_cell' constraints/mfm_tile.func.sdc > $(eco_tile_build)/views/mfm_tile.func.sdc
	@$(call view_parasitics,mfm_tile,$(eco_tile_build)/final.def,$(eco_tile_build)/views/mfm_tile.spef,$(eco_tile_build)/views_parasitics.log)
	@for corner in $(view_corners); do \
	  FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_LEVEL=mfm_tile FLOW_BUILD=$(eco_tile_build) FLOW_INPUT=$(eco_tile_build)/final.odb \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$$corner FLOW_SDC=$(eco_tile_build)/views/mfm_tile.func.sdc \
	  FLOW_SPEF=$(eco_tile_build)/views/mfm_tile.spef \
	    $(PNR) -exit flow/stages/views.tcl > $(eco_tile_build)/views_$$corner.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(eco_tile_build)/views_$$corner.log | tail -30; exit 1; }; \
	done
	@touch $@

# Equivalence of the routed ECO netlist with the patched RTL, set up as the
# base's. The hints are the base synthesis's, whose registers the ECO keeps.
$(BUILD)/eco/mfm_tile/equivalence/passed: $(BUILD)/eco/mfm_tile/eco_equivalence.inputs
	@echo "equivalence: mfm_tile ECO"
	@rm -rf $(eco_tile_build)/equivalence && mkdir -p $(eco_tile_build)/equivalence/in
	@$(SYNTH) ref --top mfm_tile $(addprefix --lib ,$(kit_slow_libs)) \
	  --remove-port scan_out --findings $(eco_tile_build)/equivalence/in/findings.txt \
	  -o $(eco_tile_build)/equivalence/in/ref.v $(addprefix $(ECO_TREE)/,$(rtl_ordered)) > $(eco_tile_build)/equivalence/ref.log 2>&1 \
	  || { tail -20 $(eco_tile_build)/equivalence/ref.log; exit 1; }
	@$(PYTHON) tools/drop_output.py $(eco_tile_build)/final.v scan_out $(eco_tile_build)/equivalence/in/net.v
	@cp -r $(BUILD)/mfm_tile/stages $(eco_tile_build)/equivalence/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'mfm_tile'"; \
	   echo "verilog_design2_top: 'mfm_tile'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(kit_slow_libs)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $(clocks_mfm_tile)))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "report_json: 'report.json'"; } > $(eco_tile_build)/equivalence/job.yaml
	@cd $$(realpath $(eco_tile_build)/equivalence) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	@grep Verdict $(eco_tile_build)/equivalence/eqcheck.log | sed 's/.*Verdict/verdict/'
	@touch $@

# Metal-only ECO of the revised top, in build/metal_eco/mfm. The stamps and
# the short targets are in flow/metal_eco.mk.
metal_eco_build = $(BUILD)/metal_eco/mfm

# the revised RTL through the top's synthesis, as the ECO tile's
$(BUILD)/metal_eco/mfm/synth.v: $(BUILD)/metal_eco/mfm/metal_synth.inputs
	@echo "synthesis: mfm revised"
	@rm -rf $(metal_eco_build)/root && mkdir -p $(metal_eco_build)/root
	@ln -s $(abspath $(HOLD_TREE))/rtl $(metal_eco_build)/root/rtl
	@ln -s $(CURDIR)/flow $(metal_eco_build)/root/flow
	@ln -s $(CURDIR)/constraints $(metal_eco_build)/root/constraints
	@cd $(metal_eco_build)/root && $(SYNTH) $(CURDIR)/tools/synth.tcl mfm $(abspath $(metal_eco_build)) $(FLOW_THREADS) \
	  > ../synth.log 2>&1 || { tail -30 ../synth.log; exit 1; }

# the ECO stage on the routed sequence-wrap top, with its partitions' views
$(BUILD)/metal_eco/mfm/final.odb $(BUILD)/metal_eco/mfm/final.def $(BUILD)/metal_eco/mfm/final.v \
  $(BUILD)/metal_eco/mfm/final.spef &: $(BUILD)/metal_eco/mfm/metal_eco.inputs
	@echo "ECO: mfm, metal only"
	@FLOW_BUILD_ROOT=$(BUILD)/eco FLOW_TOOL_SETTINGS=tools/layout_settings.tcl FLOW_LEVEL=mfm FLOW_BUILD=$(metal_eco_build) \
	  FLOW_INPUT=$(BUILD)/eco/mfm/final.odb FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR) -exit flow/mfm/metal_eco.tcl > $(metal_eco_build)/metal_eco.log 2>&1 \
	  || { grep -E 'ERROR|Error|^gate |^metal eco:' $(metal_eco_build)/metal_eco.log | tail -30; exit 1; }

# the revised top's views, for the hand-off
$(BUILD)/metal_eco/mfm/views.done: $(BUILD)/metal_eco/mfm/metal_views.inputs
	@echo "views: mfm revised"
	@export FLOW_BUILD_ROOT=$(BUILD)/eco; $(call write_views,mfm,$(metal_eco_build),$(metal_eco_build)/final.odb)
	@touch $@

# Equivalence of the routed revised top with the revised RTL, set up as the
# base top's: partitions as boxes, scan outputs dropped, scan_en at 0, and
# no control rule with two clocks. The first-beat register is a spare flop
# with no partner by name, so both sides start from the resets.
$(BUILD)/metal_eco/mfm/equivalence/passed: $(BUILD)/metal_eco/mfm/metal_equivalence.inputs
	@echo "equivalence: mfm revised"
	@rm -rf $(metal_eco_build)/equivalence && mkdir -p $(metal_eco_build)/equivalence/in
	@$(SYNTH) ref --top mfm $(addprefix --lib ,$(kit_slow_libs)) $(addprefix --blackbox ,$(equivalence_boxes_mfm)) \
	  --remove-port scan_out --findings $(metal_eco_build)/equivalence/in/findings.txt \
	  -o $(metal_eco_build)/equivalence/in/ref.v $(addprefix $(HOLD_TREE)/,$(rtl_ordered)) > $(metal_eco_build)/equivalence/ref.log 2>&1 \
	  || { tail -20 $(metal_eco_build)/equivalence/ref.log; exit 1; }
	@$(PYTHON) tools/drop_output.py $(metal_eco_build)/final.v scan_out $(metal_eco_build)/equivalence/in/net.v
	@cp -r $(BUILD)/mfm/stages $(metal_eco_build)/equivalence/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'mfm'"; \
	   echo "verilog_design2_top: 'mfm'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(kit_slow_libs)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $(clocks_mfm)))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "reset: {rst_n: 0, frst_n: 0}"; \
	   echo "reset_cycles: 8"; \
	   echo "unset_registers: chosen_after_reset"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 1200"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "report_json: 'report.json'"; } > $(metal_eco_build)/equivalence/job.yaml
	@cd $$(realpath $(metal_eco_build)/equivalence) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	@grep Verdict $(metal_eco_build)/equivalence/eqcheck.log | sed 's/.*Verdict/verdict/'
	@touch $@

# The four tools must be installed; a missing one fails the test command at
# once.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "FAIL tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "PASS tools-check: $(SYNTH) $(PNR) $(EQUIV) $(SIM)"

comma := ,
empty :=
space := $(empty) $(empty)

endif

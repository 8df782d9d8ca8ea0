# Layout flow of the three levels

# A stage is redone when the content of what it reads changes. Its .inputs
# stamp holds the tool version and a checksum of every input, and is
# rewritten only when these differ, so make sees a new date only then.

flow_mk_dir := $(dir $(lastword $(MAKEFILE_LIST)))
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
include $(flow_mk_dir)../tools/tools.mk

# levels by short name
flow_levels := tile:mfm_tile ingress:mfm_ingress top:mfm
clocks_mfm_tile := clk
clocks_mfm_ingress := clk
clocks_mfm := clk fclk
equivalence_boxes_mfm := mfm_tile mfm_ingress

# sources, packages first
rtl_sources := $(sort $(wildcard rtl/*.sv))
rtl_ordered := rtl/mfm_pkg.sv $(filter-out rtl/mfm_pkg.sv,$(filter %_pkg.sv,$(rtl_sources))) \
  $(filter-out %_pkg.sv,$(rtl_sources))

# what each stage reads
flow_common := flow/common/platform.tcl flow/common/load.tcl flow/common/reports.tcl flow/common/checks.tcl
level_settings = flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc
synth_inputs = $(rtl_sources) flow/common/platform.tcl $(call level_settings,$(1)) $(synth_tool_inputs)
floorplan_inputs = $(BUILD)/$(1)/synth.v $(flow_common) $(call level_settings,$(1)) \
  flow/$(1)/floorplan.tcl flow/common/sizing.tcl flow/common/scan_swap.tcl flow/stages/floorplan.tcl
global_place_inputs = $(BUILD)/$(1)/floorplan.odb $(flow_common) $(call level_settings,$(1)) \
  flow/common/scan_stitch.tcl flow/stages/global_place.tcl
place_inputs = $(BUILD)/$(1)/global_place.odb $(flow_common) $(call level_settings,$(1)) flow/stages/place.tcl
cts_inputs = $(BUILD)/$(1)/place.odb $(flow_common) $(call level_settings,$(1)) flow/$(1)/clock.tcl flow/stages/cts.tcl
constraints_inputs = $(BUILD)/$(1)/global_place.odb $(flow_common) $(call level_settings,$(1)) flow/stages/constraints.tcl \
  $(constraints_tool_inputs)
equivalence_inputs = $(BUILD)/$(1)/global_place.v $(BUILD)/$(1)/synth.v $(rtl_sources) $(equiv_tool_inputs)
synth_tool = $(synth_version)
floorplan_tool = $(pnr_version)
global_place_tool = $(pnr_version)
cts_tool = $(pnr_version)
place_tool = $(pnr_version)
cts_tool = $(pnr_version)
constraints_tool = $(pnr_version)
equivalence_tool = $(synth_version) $(equiv_version)

define content_stamp
$(BUILD)/$(1)/$(2).inputs: $(call $(2)_inputs,$(1)) flow_always
	@mkdir -p $$(@D)
	@{ echo "$$($(2)_tool) threads $(FLOW_THREADS)"; sha256sum $$(filter-out flow_always,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
flow_stages := synth floorplan global_place place cts constraints equivalence
$(foreach entry,$(flow_levels),$(foreach stage,$(flow_stages),\
  $(eval $(call content_stamp,$(word 2,$(subst :, ,$(entry))),$(stage)))))

.PHONY: flow_always
flow_always:

# layout pictures, drawn by openroad from a stage's DEF
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(notdir $(*D)) FLOW_INPUT=$< FLOW_PICTURE=$@ \
	  openroad -exit flow/common/picture.tcl > $(BUILD)/$*_picture.log 2>&1

# floorplan and scan targets on the placed design
$(BUILD)/%/floorplan.checked: $(BUILD)/%/place.def flow/check_floorplan.py flow/%/setup.tcl
	@$(PYTHON) flow/check_floorplan.py --level $* --def $< --report $(BUILD)/$*/reports/floorplan_check.txt
	@touch $@

# short targets: tile-synth, tile-floorplan, tile-global-place, tile-place,
# tile-cts, tile-def (the placed DEF for signoff --early), tile-image,
# tile-constraints, tile-equivalence and tile-check-floorplan, and the same for
# ingress and top
define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts $(1)-def $(1)-image \
  $(1)-constraints $(1)-equivalence $(1)-check-floorplan
$(1)-synth: $(BUILD)/$(2)/synth.v
$(1)-floorplan: $(BUILD)/$(2)/floorplan.odb
$(1)-global-place: $(BUILD)/$(2)/global_place.odb
$(1)-place: $(BUILD)/$(2)/place.odb
$(1)-cts: $(BUILD)/$(2)/cts.odb
$(1)-def: $(BUILD)/$(2)/place.def
$(1)-image: $(BUILD)/$(2)/place.png
$(1)-constraints: $(BUILD)/$(2)/constraints.checked
$(1)-equivalence: $(BUILD)/$(2)/equivalence/passed
$(1)-check-floorplan: $(BUILD)/$(2)/floorplan.checked
endef
$(foreach entry,$(flow_levels),$(eval $(call level_targets,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

# The gate of every landing: the tile through global placement with its
# checks (unconstrained endpoints, constraints that match nothing, illegal
# macros, unconnected supplies), equivalence of that netlist with the RTL,
# and the floorplan and scan targets on the legal placement.
.PHONY: ci-flow
ci-flow: tile-global-place tile-constraints tile-equivalence tile-check-floorplan

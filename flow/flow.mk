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

# Partitions enter the top as views: an abstract and a timing view for each
# corner. The level scripts find them under the build folder. They are
# written from the finished layouts, since the top's tree is balanced
# against the latency that they give.
export FLOW_BUILD_ROOT = $(BUILD)
VIEWS_SOURCE ?= place
VIEWS_SOURCE_mfm_tile ?= final
VIEWS_SOURCE_mfm_ingress ?= final
views_source = $(or $(VIEWS_SOURCE_$(1)),$(VIEWS_SOURCE))
views_routed = $(filter route final,$(call views_source,$(1)))

# The views of a routed level are timed on parasitics that openroad
# extracts from its DEF as sign-off does: level, DEF, SPEF and log.
view_parasitics = { FLOW_LEVEL=$(1) FLOW_INPUT=$(2) FLOW_SPEF=$(3) openroad -no_init -exit flow/view_parasitics.tcl > $(4) 2>&1 \
  || { grep -E 'ERROR|Error' $(4) | tail -20; exit 1; }; }
view_corners := slow fast typical
partitions_mfm := mfm_tile mfm_ingress
partition_views = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(view_corners),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
level_views = $(foreach partition,$(partitions_$(1)),$(call partition_views,$(partition)))

# sources, packages first
rtl_sources := $(sort $(wildcard rtl/*.sv))
rtl_ordered := rtl/mfm_pkg.sv $(filter-out rtl/mfm_pkg.sv,$(filter %_pkg.sv,$(rtl_sources))) \
  $(filter-out %_pkg.sv,$(rtl_sources))

# what each stage reads
flow_common := flow/common/platform.tcl flow/common/load.tcl flow/common/reports.tcl flow/common/checks.tcl $(layout_tool_inputs)
level_settings = flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc
synth_inputs = $(rtl_sources) flow/common/platform.tcl $(call level_settings,$(1)) $(synth_tool_inputs)
floorplan_inputs = $(BUILD)/$(1)/synth.v $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) \
  flow/$(1)/floorplan.tcl flow/common/sizing.tcl flow/common/scan_swap.tcl flow/stages/floorplan.tcl
spares_inputs = $(BUILD)/$(1)/floorplan.odb $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) \
  flow/common/spares.tcl flow/stages/spares.tcl
global_place_inputs = $(BUILD)/$(1)/spares.odb $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) \
  flow/common/scan_stitch.tcl $(wildcard flow/$(1)/pin_order.tcl) flow/stages/global_place.tcl
place_inputs = $(BUILD)/$(1)/global_place.odb $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) \
  flow/stages/place.tcl
cts_inputs = $(BUILD)/$(1)/place.odb $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) \
  flow/$(1)/clock.tcl flow/common/clock_insertion.tcl $(wildcard flow/$(1)/scan_order.tcl) flow/stages/cts.tcl
constraints_inputs = $(BUILD)/$(1)/global_place.odb $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) \
  flow/stages/constraints.tcl $(constraints_tool_inputs)
route_inputs = $(BUILD)/$(1)/cts.odb $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) flow/stages/route.tcl
final_inputs = $(BUILD)/$(1)/route.odb $(flow_common) $(call level_settings,$(1)) $(call level_views,$(1)) flow/stages/finish.tcl
gds_inputs = $(BUILD)/$(1)/final.def flow/common/platform.tcl flow/$(1)/setup.tcl flow/common/stream_gds.py \
  $(foreach partition,$(partitions_$(1)),$(BUILD)/$(partition)/final.gds)
views_inputs = $(BUILD)/$(1)/$(call views_source,$(1)).odb $(flow_common) $(call level_settings,$(1)) flow/stages/views.tcl \
  flow/view_parasitics.tcl
equivalence_inputs = $(BUILD)/$(1)/global_place.v $(BUILD)/$(1)/synth.v $(rtl_sources) $(equiv_tool_inputs)
synth_tool = $(synth_version)
floorplan_tool = $(pnr_version)
spares_tool = $(pnr_version)
global_place_tool = $(pnr_version)
cts_tool = $(pnr_version)
place_tool = $(pnr_version)
cts_tool = $(pnr_version)
constraints_tool = $(pnr_version)
views_tool = $(pnr_version) $(call views_source,$(notdir $(@D)))
route_tool = $(pnr_version)
final_tool = $(pnr_version)
gds_tool = $(stream_version)
equivalence_tool = $(synth_version) $(equiv_version)

define content_stamp
$(BUILD)/$(1)/$(2).inputs: $(call $(2)_inputs,$(1)) flow_always
	@mkdir -p $$(@D)
	@{ echo "$$($(2)_tool) threads $(FLOW_THREADS)"; sha256sum $$(filter-out flow_always,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
flow_stages := synth floorplan spares global_place place cts constraints equivalence views route final gds
$(foreach entry,$(flow_levels),$(foreach stage,$(flow_stages),\
  $(eval $(call content_stamp,$(word 2,$(subst :, ,$(entry))),$(stage)))))

.PHONY: flow_always
flow_always:

# each partition's views come with its views stamp
$(foreach partition,$(partitions_mfm),$(eval $(call partition_views,$(partition)): $(BUILD)/$(partition)/views.done ;))

# GDS of the final DEF, streamed by KLayout with the platform's layer map
KLAYOUT ?= klayout
stream_version := $(shell $(KLAYOUT) -v)
$(BUILD)/%/final.gds: $(BUILD)/%/gds.inputs
	@echo "gds: $*"
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd level=$* -rd def_file=$(BUILD)/$*/final.def \
	  -rd gds_file=$@ > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; exit 1; }

# layout pictures, drawn by openroad from a stage's DEF
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(notdir $(*D)) FLOW_INPUT=$< FLOW_PICTURE=$@ \
	  openroad -exit flow/common/picture.tcl > $(BUILD)/$*_picture.log 2>&1

# The routed layout's picture is drawn coarser, small enough for the README.
$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_INPUT=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.25 \
	  openroad -exit flow/common/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1

# floorplan and scan targets on the placed design
$(BUILD)/%/floorplan.checked: $(BUILD)/%/place.def flow/check_floorplan.py flow/%/setup.tcl
	@$(PYTHON) flow/check_floorplan.py --level $* --def $< --report $(BUILD)/$*/reports/floorplan_check.txt
	@touch $@

# short targets: tile-synth, tile-floorplan, tile-spares, tile-global-place, tile-place,
# tile-cts, tile-def (the placed DEF for signoff --early), tile-image,
# tile-constraints, tile-equivalence, tile-check-floorplan, tile-views
# (abstract and timing views), tile-route, tile-final (filled and checked
# database, DEF and netlist), tile-gds and tile-final-image, and the same for
# ingress and top
define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-spares $(1)-global-place $(1)-place $(1)-cts $(1)-def $(1)-image \
  $(1)-constraints $(1)-equivalence $(1)-check-floorplan $(1)-views \
  $(1)-route $(1)-final $(1)-gds $(1)-final-image
$(1)-synth: $(BUILD)/$(2)/synth.v
$(1)-floorplan: $(BUILD)/$(2)/floorplan.odb
$(1)-spares: $(BUILD)/$(2)/spares.odb
$(1)-global-place: $(BUILD)/$(2)/global_place.odb
$(1)-place: $(BUILD)/$(2)/place.odb
$(1)-cts: $(BUILD)/$(2)/cts.odb
$(1)-def: $(BUILD)/$(2)/place.def
$(1)-image: $(BUILD)/$(2)/place.png
$(1)-constraints: $(BUILD)/$(2)/constraints.checked
$(1)-equivalence: $(BUILD)/$(2)/equivalence/passed
$(1)-check-floorplan: $(BUILD)/$(2)/floorplan.checked
$(1)-views: $(BUILD)/$(2)/views.done
$(1)-route: $(BUILD)/$(2)/route.odb
$(1)-final: $(BUILD)/$(2)/final.odb
$(1)-gds: $(BUILD)/$(2)/final.gds
$(1)-final-image: $(BUILD)/$(2)/final.png
endef
$(foreach entry,$(flow_levels),$(eval $(call level_targets,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

# The gate of every landing: the tile through global placement with its
# checks (unconstrained endpoints, constraints that match nothing, illegal
# macros, unconnected supplies), equivalence of that netlist with the RTL,
# and the floorplan and scan targets on the legal placement.
.PHONY: ci-flow
ci-flow: tile-global-place tile-constraints tile-equivalence tile-check-floorplan

# Sequence-wrap ECO of the top: four ECO tiles and the frozen ingress in the
# frozen routed top

ECO_BUILD := $(BUILD)/eco
eco_top := $(ECO_BUILD)/mfm
eco_tile_views := $(ECO_BUILD)/mfm_tile/views/mfm_tile.lef \
  $(foreach corner,$(view_corners),$(ECO_BUILD)/mfm_tile/views/mfm_tile_$(corner).lib)

# The ingress is unchanged, and the ECO root reaches its views and GDS
# through a link to its own build folder.
$(ECO_BUILD)/mfm_ingress:
	@mkdir -p $(@D)
	@ln -sfn ../mfm_ingress $@

# The ECO starts from the frozen top's finished database and extraction,
# and is redone when these, the ECO tile's views or the scripts change.
eco_top_inputs := $(BUILD)/mfm/final.odb $(BUILD)/mfm/final.spef $(flow_common) $(call level_settings,mfm) \
  $(eco_tile_views) $(call partition_views,mfm_ingress) flow/common/clock_insertion.tcl flow/mfm/eco.tcl

$(eco_top)/eco.inputs: $(eco_top_inputs) flow_always
	@mkdir -p $(@D)
	@{ echo "$(pnr_version) threads $(FLOW_THREADS)"; sha256sum $(filter-out flow_always,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_top)/final.odb $(eco_top)/final.def $(eco_top)/final.v $(eco_top)/final.spef: $(eco_top)/eco.inputs | $(ECO_BUILD)/mfm_ingress
	@echo "ECO: mfm"
	@FLOW_BUILD_ROOT=$(ECO_BUILD) $(call layout_script,mfm,$(eco_top),$(BUILD)/mfm/final.odb,flow/mfm/eco.tcl,$(eco_top)/eco.log)

# The GDS is streamed by the base rule, with the ECO folder as the build
# root, so that it merges the ECO tile's GDS. The DEF and the partitions'
# GDS are taken as they are, since that make would otherwise look for the
# stages that made them under the ECO folder.
eco_gds_given := $(eco_top)/final.def $(ECO_BUILD)/mfm_tile/final.gds $(ECO_BUILD)/mfm_ingress/final.gds
$(eco_top)/final.gds: $(eco_top)/final.def $(ECO_BUILD)/mfm_tile/final.gds | $(ECO_BUILD)/mfm_ingress
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(addprefix -o ,$(eco_gds_given)) $@

# the ECO top's own views, for the hand-off
$(eco_top)/views.done: $(eco_top)/final.odb $(eco_top)/final.def $(eco_tile_views) $(call partition_views,mfm_ingress) \
  flow/stages/views.tcl flow/view_parasitics.tcl | $(ECO_BUILD)/mfm_ingress
	@echo "views: mfm, ECO"
	@export FLOW_BUILD_ROOT=$(ECO_BUILD); $(call write_views,mfm,$(eco_top),$(eco_top)/final.odb)
	@touch $@

.PHONY: eco-top-final eco-top-gds eco-top-views
eco-top-final: $(eco_top)/final.odb
eco-top-gds: $(eco_top)/final.gds
eco-top-views: $(eco_top)/views.done

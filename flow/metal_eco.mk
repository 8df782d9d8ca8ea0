# Metal-only ECO of the revised top: the stream-hold change and the new ID,
# built from spare cells on the routed sequence-wrap top. The tool rules are
# in tools/tools.mk, and the revised sources come from eco/stream_hold.mk.

METAL_BUILD := $(BUILD)/metal_eco
metal_top := $(METAL_BUILD)/mfm
hold_rtl := $(addprefix $(HOLD_TREE)/,$(rtl_sources))
$(hold_rtl): $(HOLD_TREE)/applied ;

# what each stage reads, stamped by content
metal_synth_inputs = $(hold_rtl) flow/common/platform.tcl $(call level_settings,mfm) $(synth_tool_inputs)
metal_eco_inputs = $(eco_top)/final.odb $(eco_top)/final.spef flow/mfm/metal_eco.tcl $(flow_common) \
  $(call level_settings,mfm) $(eco_tile_views) $(call partition_views,mfm_ingress) flow/common/clock_insertion.tcl
metal_views_inputs = $(metal_top)/final.odb $(metal_top)/final.def $(flow_common) $(call level_settings,mfm) flow/stages/views.tcl \
  flow/view_parasitics.tcl
metal_equivalence_inputs = $(metal_top)/final.v $(BUILD)/mfm/synth.v $(hold_rtl) $(equiv_tool_inputs)
metal_synth_tool = $(synth_version)
metal_eco_tool = $(pnr_version)
metal_views_tool = $(pnr_version)
metal_equivalence_tool = $(synth_version) $(equiv_version)
$(foreach stage,metal_synth metal_eco metal_views metal_equivalence,$(eval $(call content_stamp,metal_eco/mfm,$(stage))))

# The partitions are the sequence-wrap ECO's, reached through links, and the
# GDS is streamed by the base rule with this folder as the build root.
$(METAL_BUILD)/mfm_tile $(METAL_BUILD)/mfm_ingress:
	@mkdir -p $(@D)
	@ln -sfn ../$(if $(filter %mfm_tile,$@),eco/mfm_tile,mfm_ingress) $@

metal_gds_given := $(metal_top)/final.def $(METAL_BUILD)/mfm_tile/final.gds $(METAL_BUILD)/mfm_ingress/final.gds
$(metal_top)/final.gds: $(metal_top)/final.def $(ECO_BUILD)/mfm_tile/final.gds $(BUILD)/mfm_ingress/final.gds \
  | $(METAL_BUILD)/mfm_tile $(METAL_BUILD)/mfm_ingress
	@$(MAKE) --no-print-directory BUILD=$(METAL_BUILD) $(addprefix -o ,$(metal_gds_given)) $@

# Shapes of the top cell, layer by layer, against the sequence-wrap top's
# GDS: the layers that the ECO changed. Base layers must not be among them.
$(metal_top)/reports/layers_changed.txt: $(metal_top)/final.gds $(eco_top)/final.gds flow/gds_layers.py
	@$(KLAYOUT) -zz -r flow/gds_layers.py -rd before=$(eco_top)/final.gds -rd after=$(metal_top)/final.gds \
	  -rd names=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd report=$@ > $(metal_top)/layers.log 2>&1 || { tail -20 $(metal_top)/layers.log; exit 1; }

.PHONY: metal-eco metal-eco-synth metal-eco-final metal-eco-gds metal-eco-views metal-eco-equivalence \
  metal-eco-layers metal-eco-timing metal-eco-final-image
metal-eco: $(metal_top)/final.gds $(metal_top)/views.done $(metal_top)/synth.v
metal-eco-synth: $(metal_top)/synth.v
metal-eco-final: $(metal_top)/final.odb
metal-eco-gds: $(metal_top)/final.gds
metal-eco-views: $(metal_top)/views.done
metal-eco-equivalence: $(metal_top)/equivalence/passed
metal-eco-layers: $(metal_top)/reports/layers_changed.txt
	@cat $<

# the spares taken and the new paths at SS and FF, as the ECO stage reports them
metal-eco-timing: $(metal_top)/final.odb
	@cat $(metal_top)/reports/metal_eco_spares.txt
	@grep -E '^Startpoint|^Endpoint|slack' $(metal_top)/reports/metal_eco_paths.txt

# the revised top's layout, and its east strip with the ECO's nets alone
metal-eco-final-image: $(metal_top)/final.png $(metal_top)/eco_nets.png
$(metal_top)/final.png: $(metal_top)/final.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=mfm FLOW_INPUT=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.25 \
	  openroad -exit flow/common/picture.tcl > $(metal_top)/final_picture.log 2>&1
$(metal_top)/eco_nets.def: $(metal_top)/final.def $(metal_top)/final.odb flow/eco_nets_def.py
	@$(PYTHON) flow/eco_nets_def.py --def $< --nets $(metal_top)/reports/metal_eco_nets.txt --out $@
$(metal_top)/eco_nets.png: $(metal_top)/eco_nets.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=mfm FLOW_INPUT=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.06 \
	  FLOW_PICTURE_AREA="300 0 334.1 120" \
	  openroad -exit flow/common/picture.tcl > $(metal_top)/eco_nets_picture.log 2>&1

# Sequence-wrap ECO of the tile: from the signed-off database to GDS and
# views, with its own checks. The tool rules are in tools/tools.mk.

ECO_TILE := $(BUILD)/eco/mfm_tile
eco_rtl := $(addprefix $(ECO_TREE)/,$(rtl_sources))
$(eco_rtl): $(ECO_TREE)/applied ;

# what each ECO stage reads, stamped by content as the base stages are
eco_synth_inputs = $(eco_rtl) flow/common/platform.tcl $(call level_settings,mfm_tile) $(synth_tool_inputs)
eco_inputs = $(BUILD)/mfm_tile/final.odb flow/mfm_tile/eco.tcl $(flow_common) $(call level_settings,mfm_tile)
eco_views_inputs = $(ECO_TILE)/final.odb $(ECO_TILE)/final.def $(flow_common) $(call level_settings,mfm_tile) \
  flow/stages/views.tcl flow/view_parasitics.tcl
eco_gds_inputs = $(ECO_TILE)/final.def flow/common/platform.tcl flow/mfm_tile/setup.tcl flow/common/stream_gds.py
eco_equivalence_inputs = $(ECO_TILE)/final.v $(BUILD)/mfm_tile/synth.v $(eco_rtl) $(equiv_tool_inputs)
eco_synth_tool = $(synth_version)
eco_tool = $(pnr_version)
eco_views_tool = $(pnr_version)
eco_gds_tool = $(stream_version)
eco_equivalence_tool = $(synth_version) $(equiv_version)
$(foreach stage,eco_synth eco eco_views eco_gds eco_equivalence,$(eval $(call content_stamp,eco/mfm_tile,$(stage))))

$(ECO_TILE)/final.gds: $(ECO_TILE)/eco_gds.inputs
	@echo "gds: mfm_tile ECO"
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd level=mfm_tile -rd def_file=$(ECO_TILE)/final.def \
	  -rd gds_file=$@ > $(ECO_TILE)/gds.log 2>&1 || { tail -20 $(ECO_TILE)/gds.log; exit 1; }

# Cells added, removed, resized and moved against the base, at most 2% of
# its logic cells. The self-test moves 250 cells of the base by one site,
# which must fail, and compares the base with itself, which must pass.
ECO_LIMIT_PERCENT := 2
eco_compare = $(PYTHON) flow/eco_compare.py --base $(BUILD)/mfm_tile/final.def --percent $(ECO_LIMIT_PERCENT)

.PHONY: eco-tile-synth eco-tile eco-tile-views eco-tile-gds eco-compare eco-compare-selftest \
  eco-tile-equivalence eco-tile-timing
eco-tile-synth: $(ECO_TILE)/synth.v
eco-tile: $(ECO_TILE)/final.gds $(ECO_TILE)/views.done $(ECO_TILE)/synth.v
eco-tile-views: $(ECO_TILE)/views.done
eco-tile-gds: $(ECO_TILE)/final.gds
eco-tile-equivalence: $(ECO_TILE)/equivalence/passed

eco-compare: $(ECO_TILE)/final.def $(BUILD)/mfm_tile/final.def
	@$(eco_compare) --eco $(ECO_TILE)/final.def --report $(ECO_TILE)/reports/eco_compare.txt

eco-compare-selftest: $(BUILD)/mfm_tile/final.def
	@mkdir -p $(BUILD)/eco/selftest
	@$(PYTHON) tests/cases/eco_moved_cells.py $(BUILD)/mfm_tile/final.def 250 $(BUILD)/eco/selftest/moved.def
	@if $(eco_compare) --eco $(BUILD)/eco/selftest/moved.def > $(BUILD)/eco/selftest/moved.log; then \
	  echo "FAIL eco-compare-selftest: 250 moved cells passed"; exit 1; fi
	@$(eco_compare) --eco $(BUILD)/mfm_tile/final.def > $(BUILD)/eco/selftest/same.log \
	  || { echo "FAIL eco-compare-selftest: the base against itself failed"; exit 1; }
	@echo "PASS eco-compare-selftest: $$(tail -1 $(BUILD)/eco/selftest/moved.log)"

# The replace decision through the new gates at the slow corner, which the
# ECO stage reports on its extracted wires.
eco-tile-timing: $(ECO_TILE)/final.odb
	@grep -E '^Startpoint|^Endpoint|eco_seq_(hit|newer)|we_in|slack' $(ECO_TILE)/reports/eco_decision.txt

# the ECO tile's routed layout, drawn as the base levels' pictures are
.PHONY: eco-tile-final-image
eco-tile-final-image: $(ECO_TILE)/final.png
$(ECO_TILE)/final.png: $(ECO_TILE)/final.def flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=mfm_tile FLOW_INPUT=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.25 \
	  openroad -exit flow/common/picture.tcl > $(ECO_TILE)/final_picture.log 2>&1

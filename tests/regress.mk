# Benches of the map order behind a held map and of counter reads through a
# core reset, with a self-test on the RTL without each mend

REGRESS_BUILD := $(BUILD)/regress
REGRESS_ORDER_TESTS := order tready_low swapped two_behind
REGRESS_COUNT_SEEDS := 1 2
REGRESS_COUNT_RTL := $(RTL_COMMON) rtl/mfm_reset_sync.sv rtl/mfm_gray_counter.sv rtl/mfm_stream_counters.sv rtl/mfm_regs.sv

# sources from an RTL tree: folder
regress_order_sources = $(addprefix $(1)/,$(RTL_ALL)) $(SIM_MODELS) tb/regress/mfm_map_order_tb.sv
regress_count_sources = $(addprefix $(1)/,$(REGRESS_COUNT_RTL)) $(SIM_MODELS) tb/regress/mfm_count_crossing_tb.sv

# folder, top, sources
regress_verilate = mkdir -p $(1) && \
  $(VERILATOR) --top-module $(2) --Mdir $(1) -o V$(2) $(3) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)

$(REGRESS_BUILD)/order/Vmfm_map_order_tb: $(call regress_order_sources,.)
	@$(call regress_verilate,$(@D),mfm_map_order_tb,$(call regress_order_sources,.))

$(REGRESS_BUILD)/count/Vmfm_count_crossing_tb: $(call regress_count_sources,.)
	@$(call regress_verilate,$(@D),mfm_count_crossing_tb,$(call regress_count_sources,.))

# Every run must exit cleanly with BENCH PASS as its last line ahead of the
# simulator's own report: bench, log folder, runs, label, plusarg
regress_runs = for run in $(3); do \
    log=$(2)/$$run.log; \
    $(1) +$(5)=$$run > $$log 2>&1; code=$$?; \
    if [ $$code -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] \
       || grep -qE '^BENCH FAIL|%Error|Assertion failed' $$log; then \
      echo "FAIL $(4) $$run: $$(grep -m1 '^BENCH FAIL' $$log || tail -1 $$log)"; status=1; \
    else \
      echo "PASS $(4) $$run: $$(grep -E '^(stream order|trials|checks)' $$log | tr '\n' ' ')"; \
    fi; \
  done;

.PHONY: regress-bench regress-bench-selftest
regress-bench: $(REGRESS_BUILD)/order/Vmfm_map_order_tb $(REGRESS_BUILD)/count/Vmfm_count_crossing_tb
	@status=0; \
	$(call regress_runs,$(REGRESS_BUILD)/order/Vmfm_map_order_tb,$(REGRESS_BUILD)/order,$(REGRESS_ORDER_TESTS),regress-bench map order,test) \
	$(call regress_runs,$(REGRESS_BUILD)/count/Vmfm_count_crossing_tb,$(REGRESS_BUILD)/count,$(REGRESS_COUNT_SEEDS),regress-bench count crossing seed,seed) \
	exit $$status

# A copy of the RTL with a mend taken out by a reverse patch. A patch that no
# longer applies, once the mended files have moved on, stops the self-test.
$(REGRESS_BUILD)/%/applied: $(RTL_ALL) tests/cases/%.patch
	@rm -rf $(@D) && mkdir -p $(@D)/tree
	@cp --parents $(RTL_ALL) $(@D)/tree/
	@patch -d $(@D)/tree -p1 -F0 --no-backup-if-mismatch -s < tests/cases/$*.patch > $(@D)/patch.log 2>&1 \
	  || { cat $(@D)/patch.log; echo "FAIL regress-bench-selftest: tests/cases/$*.patch no longer applies to rtl/"; exit 1; }
	@touch $@

$(REGRESS_BUILD)/unmend_lane_far/Vmfm_map_order_tb: $(REGRESS_BUILD)/unmend_lane_far/applied tb/regress/mfm_map_order_tb.sv
	@$(call regress_verilate,$(@D),mfm_map_order_tb,$(call regress_order_sources,$(@D)/tree))

$(REGRESS_BUILD)/unmend_count_reset/Vmfm_count_crossing_tb: $(REGRESS_BUILD)/unmend_count_reset/applied \
  tb/regress/mfm_count_crossing_tb.sv
	@$(call regress_verilate,$(@D),mfm_count_crossing_tb,$(call regress_count_sources,$(@D)/tree))

# Without its mend each bench must fail in its own way: the maps behind the
# held one never leave, and counter reads show counts that never existed.
# bench, log folder, runs, plusarg, failure
regress_selftest_runs = for run in $(3); do \
    log=$(2)/$$run.log; \
    $(1) +$(4)=$$run > $$log 2>&1; \
    if grep -q '^BENCH PASS' $$log || ! grep -qE '^BENCH FAIL: $(5)' $$log; then \
      echo "FAIL regress-bench-selftest $$run: $$(grep -m1 '^BENCH' $$log || echo 'no verdict'), not the failure of the RTL without its mend"; status=1; \
    else \
      echo "PASS regress-bench-selftest $$run: $$(grep -m1 '^BENCH FAIL' $$log)"; \
    fi; \
  done;

regress-bench-selftest: $(REGRESS_BUILD)/unmend_lane_far/Vmfm_map_order_tb \
  $(REGRESS_BUILD)/unmend_count_reset/Vmfm_count_crossing_tb
	@status=0; \
	$(call regress_selftest_runs,$(REGRESS_BUILD)/unmend_lane_far/Vmfm_map_order_tb,$(REGRESS_BUILD)/unmend_lane_far,$(REGRESS_ORDER_TESTS),test,maps .* not streamed within [0-9]+ cycles of A.s tlast) \
	$(call regress_selftest_runs,$(REGRESS_BUILD)/unmend_count_reset/Vmfm_count_crossing_tb,$(REGRESS_BUILD)/unmend_count_reset,1,seed,[0-9]+ reads of counts that never existed) \
	exit $$status

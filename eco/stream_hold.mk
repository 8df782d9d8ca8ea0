# Stream-hold change: the sequence-wrap copy with a second patch, and its benches

HOLD_TREE := $(BUILD)/stream_hold/tree
HOLD_BUILD := $(BUILD)/stream_hold
hold_patches := $(eco_patches) eco/stream_hold.patch
hold_copied := $(filter-out tb/stream_hold/%,$(eco_copied))

$(HOLD_TREE)/applied: $(hold_patches) $(hold_copied)
	@rm -rf $(HOLD_TREE)
	@mkdir -p $(HOLD_TREE)
	@cp --parents $(hold_copied) $(HOLD_TREE)/
	@for patch in $(hold_patches); do \
	  patch -d $(HOLD_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

.PHONY: hold-tree
hold-tree: $(HOLD_TREE)/applied

# The patched main bench, and the stream-hold cases at the top and at the
# output slice alone. The cases are read from tb/stream_hold, so that the
# same files run on either tree.
HOLD_CASES := id before_first mid_map first_beat_sweep resume skid core_reset empty_one_beat
HOLD_SLICE_CASES := skid_first skid_inside random
hold_bench_sources = $(addprefix $(1)/,$(RTL_ALL) $(SIM_MODELS) model/mfm_model_pkg.sv tb/mfm_tb.sv)
hold_case_sources = $(addprefix $(1)/,$(RTL_ALL) $(SIM_MODELS) model/mfm_model_pkg.sv) tb/stream_hold/mfm_stream_hold_tb.sv
hold_slice_sources = $(addprefix $(1)/,rtl/mfm_clock_gate.sv rtl/mfm_stream_slice.sv tb/models/ICGx1_ASAP7_75t_L.sv) \
  tb/stream_hold/mfm_stream_slice_hold_tb.sv

# folder, top, sources
hold_verilate = mkdir -p $(1) && \
  $(VERILATOR) --top-module $(2) --Mdir $(1) -o V$(2) $(3) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)

$(HOLD_BUILD)/bench/Vmfm_tb: $(HOLD_TREE)/applied
	$(call hold_verilate,$(@D),mfm_tb,$(call hold_bench_sources,$(HOLD_TREE)))

$(HOLD_BUILD)/cases/Vmfm_stream_hold_tb: $(HOLD_TREE)/applied tb/stream_hold/mfm_stream_hold_tb.sv
	$(call hold_verilate,$(@D),mfm_stream_hold_tb,$(call hold_case_sources,$(HOLD_TREE)))

$(HOLD_BUILD)/slice/Vmfm_stream_slice_hold_tb: $(HOLD_TREE)/applied tb/stream_hold/mfm_stream_slice_hold_tb.sv
	$(call hold_verilate,$(@D),mfm_stream_slice_hold_tb,$(call hold_slice_sources,$(HOLD_TREE)))

# Every run must exit cleanly with BENCH PASS as its last line ahead of the
# simulator's own report: bench, log folder, tests, label, plusargs
hold_runs = for test in $(3); do \
    log=$(2)/$$test.log; \
    $(1) +test=$$test $(5) > $$log 2>&1; code=$$?; \
    if [ $$code -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] \
       || grep -qE '^BENCH FAIL|%Error|Assertion failed' $$log; then \
      echo "FAIL $(4) $$test: $$(grep -m1 '^BENCH FAIL' $$log || tail -1 $$log)"; status=1; \
    else \
      echo "PASS $(4) $$test $$(grep -E '^(FIGURE|sweep:)' $$log | tr '\n' ' ')"; \
    fi; \
  done;

# With the bit left clear the change must not move the throughput figures
# of the released design.
HOLD_FIGURES := entries_per_kcycle=1196 distinct_entries_per_kcycle=507 near_limit_entries_per_kcycle=777

.PHONY: hold-bench hold-bench-selftest
hold-bench: $(HOLD_BUILD)/bench/Vmfm_tb $(HOLD_BUILD)/cases/Vmfm_stream_hold_tb \
  $(HOLD_BUILD)/slice/Vmfm_stream_slice_hold_tb
	@status=0; \
	$(call hold_runs,$(HOLD_BUILD)/bench/Vmfm_tb,$(HOLD_BUILD)/bench,$(ECO_TESTS),hold-bench,+period_ns=1.25) \
	$(call hold_runs,$(HOLD_BUILD)/cases/Vmfm_stream_hold_tb,$(HOLD_BUILD)/cases,$(HOLD_CASES),hold-bench) \
	$(call hold_runs,$(HOLD_BUILD)/slice/Vmfm_stream_slice_hold_tb,$(HOLD_BUILD)/slice,$(HOLD_SLICE_CASES),hold-bench slice) \
	for figure in $(HOLD_FIGURES); do \
	  name=$${figure%%=*}; \
	  seen=$$(cat $(addprefix $(HOLD_BUILD)/bench/,$(addsuffix .log,$(ECO_TESTS))) 2>/dev/null \
	    | awk -v name=$$name '$$1 == "FIGURE" && $$2 == name { print $$3 }'); \
	  if [ "$$seen" != "$${figure#*=}" ]; then \
	    echo "FAIL hold-bench FIGURE $$name $$seen, the released design gives $${figure#*=}"; status=1; fi; \
	done; \
	exit $$status

# The cases on the released design, the sequence-wrap copy alone, must fail
# where the two rules differ: the ID, a map begun before the hold took
# force, and a beat inside a map held in the skid register. The other cases
# hold under both rules.
HOLD_SELFTEST_CASES := id mid_map first_beat_sweep skid empty_one_beat
HOLD_SELFTEST_SLICE_CASES := skid_inside

$(HOLD_BUILD)/selftest/cases/Vmfm_stream_hold_tb: $(ECO_TREE)/applied tb/stream_hold/mfm_stream_hold_tb.sv
	$(call hold_verilate,$(@D),mfm_stream_hold_tb,$(call hold_case_sources,$(ECO_TREE)))

$(HOLD_BUILD)/selftest/slice/Vmfm_stream_slice_hold_tb: $(ECO_TREE)/applied tb/stream_hold/mfm_stream_slice_hold_tb.sv
	$(call hold_verilate,$(@D),mfm_stream_slice_hold_tb,$(call hold_slice_sources,$(ECO_TREE)))

# bench, log folder, tests
hold_selftest_runs = for test in $(3); do \
    log=$(2)/$$test.log; \
    $(1) +test=$$test > $$log 2>&1; \
    if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
      echo "FAIL hold-bench-selftest $$test: the case passed the released design"; status=1; \
    else \
      echo "PASS hold-bench-selftest $$test: $$(grep -m1 '^BENCH FAIL' $$log)"; \
    fi; \
  done;

hold-bench-selftest: $(HOLD_BUILD)/selftest/cases/Vmfm_stream_hold_tb $(HOLD_BUILD)/selftest/slice/Vmfm_stream_slice_hold_tb
	@status=0; \
	$(call hold_selftest_runs,$(HOLD_BUILD)/selftest/cases/Vmfm_stream_hold_tb,$(HOLD_BUILD)/selftest/cases,$(HOLD_SELFTEST_CASES)) \
	$(call hold_selftest_runs,$(HOLD_BUILD)/selftest/slice/Vmfm_stream_slice_hold_tb,$(HOLD_BUILD)/selftest/slice,$(HOLD_SELFTEST_SLICE_CASES)) \
	exit $$status

# The four-state check on a gate netlist of the revised top, with the ECO
# tile and the ingress from their sign-off runs. The bench comes from the
# copy, as it reads the revised ID.
HOLD_NETLIST ?=
$(HOLD_TREE)/tb/xcheck/mfm_xcheck_tb.sv: $(HOLD_TREE)/applied ;
hold_xcheck_files = $(scan_models) $(call signoff_netlist,$(eco_run_mfm_tile)) $(call signoff_netlist,$(eco_run_mfm_ingress)) \
  $(HOLD_NETLIST) rtl/mfm_pkg.sv $(HOLD_TREE)/tb/xcheck/mfm_xcheck_tb.sv

$(HOLD_BUILD)/xcheck/files.f: $(hold_xcheck_files)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

.PHONY: hold-xcheck-netlist
hold-xcheck-netlist: $(if $(HOLD_NETLIST),$(HOLD_BUILD)/xcheck/files.f)
	@[ -n "$(HOLD_NETLIST)" ] || { echo "FAIL hold-xcheck-netlist: set HOLD_NETLIST to a gate netlist of the revised top"; exit 1; }
	@echo "four-state check: revised top $(HOLD_NETLIST)"
	@$(call sim_run,$<,mfm_xcheck_tb,1,$(HOLD_BUILD)/xcheck/run.log); status=$$?; \
	  $(call xcheck_verdict,$(HOLD_BUILD)/xcheck/run.log); \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(HOLD_BUILD)/xcheck/run.log; then \
	    tail -5 $(HOLD_BUILD)/xcheck/run.log; echo "FAIL hold-xcheck-netlist"; exit 1; fi

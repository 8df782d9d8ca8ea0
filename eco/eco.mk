# Sequence-wrap ECO: the frozen sources, copied and patched

ECO_TREE := $(BUILD)/eco/tree
eco_patches := eco/seq_wrap.patch
eco_copied := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*/*.sv))

# The copy is made again whenever a patch or a frozen source changes. Later
# stages stamp the content of what they read, so a fresh copy with the same
# content redoes nothing.
$(ECO_TREE)/applied: $(eco_patches) $(eco_copied)
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@cp --parents $(eco_copied) $(ECO_TREE)/
	@for patch in $(eco_patches); do \
	  patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied

# The patched bench on the patched RTL, every test of the base list and the
# wrap test. Each run must exit cleanly with BENCH PASS as its last line
# ahead of the simulator's own report.
ECO_TESTS := seq_wrap workload distinct last_wins growth backpressure limit near_limit skew \
  core_reset fabric_reset registers random
eco_bench_sources := $(addprefix $(ECO_TREE)/,$(RTL_ALL) $(SIM_MODELS) model/mfm_model_pkg.sv tb/mfm_tb.sv)

$(BUILD)/eco/bench/Vmfm_tb: $(ECO_TREE)/applied
	@mkdir -p $(@D)
	$(VERILATOR) --top-module mfm_tb --Mdir $(@D) -o Vmfm_tb $(eco_bench_sources) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

.PHONY: eco-bench eco-bench-selftest
eco-bench: $(BUILD)/eco/bench/Vmfm_tb
	@status=0; \
	for test in $(ECO_TESTS); do \
	  log=$(BUILD)/eco/bench/$$test.log; \
	  $< +test=$$test +period_ns=1.25 > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] \
	     || grep -qE '^BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "FAIL eco-bench $$test: $$(grep -m1 '^BENCH FAIL' $$log || tail -1 $$log)"; status=1; \
	  else \
	    echo "PASS eco-bench $$test $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$status

# The same bench with the frozen compare in place of the patched one must
# fail the wrap test, or the test cannot tell the two rules apart.
$(BUILD)/eco/selftest/Vmfm_tb: $(ECO_TREE)/applied rtl/mfm_seq_compare.sv
	@mkdir -p $(@D)
	$(VERILATOR) --top-module mfm_tb --Mdir $(@D) -o Vmfm_tb \
	  $(patsubst $(ECO_TREE)/rtl/mfm_seq_compare.sv,rtl/mfm_seq_compare.sv,$(eco_bench_sources)) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

eco-bench-selftest: $(BUILD)/eco/selftest/Vmfm_tb
	@log=$(BUILD)/eco/selftest/seq_wrap.log; \
	$< +test=seq_wrap +period_ns=1.25 > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "FAIL eco-bench-selftest: the wrap test passed the frozen compare"; exit 1; fi; \
	echo "PASS eco-bench-selftest: $$(grep -m1 '^BENCH FAIL' $$log)"

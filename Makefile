# Dosso-MFM build: RTL lists, tests, flow and sign-off
SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
PYTHON := /usr/bin/python3

# RTL by level
RTL_COMMON := rtl/mfm_pkg.sv rtl/mfm_clock_gate.sv rtl/mfm_sync.sv
RTL_TILE := rtl/mfm_tile_pkg.sv rtl/mfm_sram_256x128.sv rtl/mfm_sram_256x64.sv \
  rtl/mfm_seq_compare.sv rtl/mfm_tile_fifo.sv rtl/mfm_tile_decide.sv \
  rtl/mfm_tile_occupancy.sv rtl/mfm_tile_drain.sv rtl/mfm_tile_credit.sv \
  rtl/mfm_tile_return.sv rtl/mfm_tile.sv
RTL_INGRESS := rtl/mfm_crc32c.sv rtl/mfm_ingress_lane.sv rtl/mfm_ingress_bank.sv \
  rtl/mfm_ingress_rehash.sv rtl/mfm_ingress_map.sv rtl/mfm_ingress.sv
RTL_TOP := rtl/mfm_reset_sync.sv rtl/mfm_spine_stage.sv rtl/mfm_spine_register.sv \
  rtl/mfm_return_arbiter.sv rtl/mfm_return_fifo.sv rtl/mfm_return_router.sv \
  rtl/mfm_move_merge.sv rtl/mfm_drain_assembler.sv rtl/mfm_stream_slice.sv \
  rtl/mfm_gray_counter.sv rtl/mfm_stream_counters.sv rtl/mfm_regs.sv rtl/mfm.sv
RTL_ALL := $(RTL_COMMON) $(RTL_TILE) $(RTL_INGRESS) $(RTL_TOP)
MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: all check unit latency bench early model clean
all: check

# unit benches and the latency test, in Verilator
VERILATOR := verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

define unit_bench
$(BUILD)/unit/$(1)/V$(1): $(2) $(MODELS) tb/unit/$(1).sv
	@mkdir -p $$(@D)
	$(VERILATOR) --top-module $(1) --Mdir $$(@D) -o V$(1) $(2) $(MODELS) tb/unit/$(1).sv > $$(@D)/build.log 2>&1 || (tail -20 $$(@D)/build.log; exit 1)

unit-$(1): $(BUILD)/unit/$(1)/V$(1)
	@for seed in $(3); do \
	  $$< +seed=$$$$seed > $(BUILD)/unit/$(1)/run_$$$$seed.log 2>&1; status=$$$$?; \
	  last=$$$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/unit/$(1)/run_$$$$seed.log | tail -1); \
	  if [ $$$$status -ne 0 ] || [ "$$$${last%% *}" != "BENCH" ] || [ "$$$$(echo $$$$last | cut -d' ' -f2)" != "PASS" ] \
	     || grep -q '^BENCH FAIL' $(BUILD)/unit/$(1)/run_$$$$seed.log; then \
	    echo "FAIL $(1) seed $$$$seed: $$$$last"; exit 1; \
	  fi; \
	  echo "PASS $(1) seed $$$$seed"; \
	done
.PHONY: unit-$(1)
endef

$(eval $(call unit_bench,mfm_tile_tb,$(RTL_COMMON) $(RTL_TILE),1 2 3))
$(eval $(call unit_bench,mfm_ingress_tb,$(RTL_COMMON) $(RTL_INGRESS),1 2))
$(eval $(call unit_bench,mfm_top_units_tb,$(RTL_COMMON) $(RTL_TOP),1 2))

unit: unit-mfm_tile_tb unit-mfm_ingress_tb unit-mfm_top_units_tb

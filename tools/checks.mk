# Simulator commands of the project's own checks, and the cell models that
# the gate-level runs read. The targets are in tests/tests.mk.

ifndef checks_mk_included
checks_mk_included := 1

SIM ?= poppy
SYNTH ?= gatesyn
SIM_THREADS ?= 3

# Delay-free models of the kit's cells in both flavours. Clock gates get
# none from synthesis, so the runs take tb/models' gate.
sim_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
sim_cell_libs := $(foreach flavour,LVT SLVT,$(sim_lib_dir)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(sim_lib_dir)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(sim_lib_dir)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz))

$(BUILD)/sim/cells.v:
	@mkdir -p $(@D)
	@$(SYNTH) models $(addprefix --lib ,$(sim_cell_libs)) -o $@ > $(@D)/cells.log 2>&1 \
	  || { tail -10 $(@D)/cells.log; exit 1; }

# A four-state run of a file list, from unknown registers: list, top, seed
# and log. Netlists run without their specify blocks.
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS) > $(4) 2>&1

endif

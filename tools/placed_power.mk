# Workload power of the placed levels
#
# make GRADE=g115 BUILD_DIR=DIR RTL_FILES="..." placed-power
#
# Each placed netlist runs the locked bench's workload test in Poppy in place of its RTL, with a VCD of its
# own nets. laypnr then estimates the clock tree on the placed database and reports the power at the typical
# corner with placement parasitics and the simulated activity. The top counts the partition with its own
# placed figure, as the sign-off does with the routed one. The breakdown goes to POWER_DIR/power_breakdown.txt.

POWER_DIR ?= $(BUILD_DIR)/placed_power
POWER_TB ?= build/metal_eco_src/tb/lsc_tb.sv
POWER_CASES ?= build/metal_eco_src/tests/cases
POWER_PERIOD ?= 8.695
POWER_THREADS ?= 4
POWER_SEED ?= 1
POWER_SCOPE_lsc_sw := lsc_tb.dut.u_sw
POWER_SCOPE_lsc_top := lsc_tb.dut
POWER_SRAMS := $(SW_MACROS) $(TOP_MACROS)

# One step of one level in the power folder: $(call power_step,LEVEL,STEP)
power_step = $(MAKE) --no-print-directory -f flow/power_stage.mk BUILD_DIR=$(BUILD_DIR) POWER_DIR=$(POWER_DIR) \
  DESIGN_CONFIG=$(CONFIG_ROOT)/$(1)/config.mk $(2)

POWER_POPPY := poppy sim --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --threads $(POWER_THREADS) \
  --seed $(POWER_SEED) $(addprefix -v ,$(NETSIM_MODELS))

.PHONY: placed-power

placed-power: $(POWER_DIR)/power_breakdown.txt

# Workload run of one placed level, its netlist in place of its RTL
$(POWER_DIR)/%/activity/workload.vcd: $(BUILD_DIR)/%/3_place.odb $(RTL_FILES) $(POWER_TB) scripts/power_dump.sv
	mkdir -p $(@D)
	@echo "placed-power: $* workload run on $(BUILD_DIR)/$*/3_place.v"
	status=0; time $(POWER_POPPY) $(filter-out %/$*.sv,$(RTL_FILES)) $(BUILD_DIR)/$*/3_place.v $(POWER_TB) scripts/power_dump.sv --top lsc_tb \
	  '+define+POWER_VCD="$@"' +define+POWER_SCOPE=$(POWER_SCOPE_$*) +test=workload +h_taps=4 +cases=$(POWER_CASES) \
	  +period_ns=$(POWER_PERIOD) > $(@D)/workload.log 2>&1 || status=$$?; \
	grep -E '^FIGURE|^BENCH' $(@D)/workload.log || true; \
	if [ $$status != 0 ] || ! grep -q '^BENCH PASS$$' $(@D)/workload.log; then \
	  rm -f $@; echo "placed-power: $* workload run failed (exit $$status), see $(@D)/workload.log"; exit 1; fi

# SRAM views at the typical corner with their clocked arcs as combinational, as the sign-off's power check
# takes them
$(POWER_DIR)/macros/%_typ_1p20V_25C.lib: $(KIT_REF)/sg13g2_sram/lib/%_typ_1p20V_25C.lib
	mkdir -p $(@D)
	sed -E 's/timing_type[[:space:]]*:[[:space:]]*"?(rising|falling)_edge"?/timing_type : combinational/' $< > $@

# Clock tree estimate, groups and port constraints of one level
$(POWER_DIR)/%/tree.odb: $(BUILD_DIR)/%/3_place.odb scripts/placed_tree.tcl
	$(call power_step,$*,placed-tree)
	grep -E '^set_(load|drive|driving_cell|input_transition) ' $(POWER_DIR)/$*/power/mode.sdc > $(POWER_DIR)/$*/power/ports.sdc

# Power of one level; the top's needs the partition's figure
POWER_MACRO_LIBS := $(foreach macro,$(POWER_SRAMS),$(POWER_DIR)/macros/$(macro)_typ_1p20V_25C.lib)
$(POWER_DIR)/%/report.json: $(POWER_DIR)/%/tree.odb $(POWER_DIR)/%/activity/workload.vcd $(POWER_MACRO_LIBS) scripts/placed_power.tcl
	$(call power_step,$*,placed-power VCD_FILE=$(POWER_DIR)/$*/activity/workload.vcd \
	  VCD_SCOPE=$(subst .,/,$(POWER_SCOPE_$*)) VCD_END_PS=$$(tail -c 65536 $(POWER_DIR)/$*/activity/workload.vcd | grep '^#' | tail -n 1 | tr -d '#') \
	  PARTITION_MW=$(if $(filter lsc_top,$*),$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(POWER_DIR)/lsc_sw/report.json)))
	grep -q '"power_mw"' $@
$(POWER_DIR)/lsc_top/report.json: $(POWER_DIR)/lsc_sw/report.json

$(POWER_DIR)/power_breakdown.txt: $(POWER_DIR)/lsc_sw/report.json $(POWER_DIR)/lsc_top/report.json scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --partition $(POWER_DIR)/lsc_sw --top $(POWER_DIR)/lsc_top \
	  --source "placed levels of $(BUILD_DIR), clock tree estimated, placement parasitics" --output $@
	@grep -A9 '^1. Group' $@

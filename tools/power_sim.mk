# Access count and standby power in Poppy and laypnr

SHELL := /bin/bash

POWER_SIM_DIR ?= build/power_sim
POWER_SIM_RELEASE ?= 1.3.1
POWER_SIM_THREADS ?= 3

# Release under test. Release 1.4 runs with POWER_SIM_RELEASE=1.4 POWER_SIM_RTL=build/low_power_src/rtl
# POWER_SIM_SIGNOFF=build/low_power/signoff POWER_SIM_LAYOUT=build/low_power, and an empty POWER_SIM_SIGNOFF
# leaves out the comparison with a sign-off that has not run yet.
POWER_SIM_RTL ?= build/metal_eco_src/rtl
POWER_SIM_SIGNOFF ?= build/metal_eco/signoff
POWER_SIM_LAYOUT ?= build/metal_eco
POWER_SIM_RTL_FILES = $(sort $(wildcard $(POWER_SIM_RTL)/lsc_*.sv))

# Each release's own testbench and cases at the grade's period: release 1.3.1's locked bench, release 1.4's with
# the port rule tests, and release 2.0's at 1,024 LEDs
ifeq ($(POWER_SIM_RELEASE),2.0)
POWER_SIM_BENCH := build/1k_src
else ifeq ($(POWER_SIM_RELEASE),1.4)
POWER_SIM_BENCH := build/low_power_src
else
POWER_SIM_BENCH := build/metal_eco_src
endif
POWER_SIM_PERIOD := 8.695
POWER_SIM_BENCH_ARGS := +h_taps=4 +cases=$(POWER_SIM_BENCH)/tests/cases +period_ns=$(POWER_SIM_PERIOD)

# Kit models and views
POWER_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SIM_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_1024x16_c2_bm_bist
POWER_SIM_STANDBY_SDC := constraints/lsc_top_g115_standby.sdc

# Release 2.0's partition macros, their monitors and their count of ports
ifeq ($(POWER_SIM_RELEASE),2.0)
POWER_SIM_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_1024x16_c2_bm_bist
POWER_SIM_ACCESS_DEFINES := +define+MACRO_ACCESS_1K
POWER_SIM_ACCESS_PORTS := --ports RM_IHPSG13_1P_1024x32_c2_bm_bist=3 RM_IHPSG13_1P_1024x64_c2_bm_bist=2 \
  RM_IHPSG13_2P_1024x32_c2_bm_bist=2 RM_IHPSG13_1P_1024x16_c2_bm_bist=6
POWER_SIM_STANDBY_SDC := constraints/lsc_top_1k_standby.sdc
endif
POWER_SIM_MODELS := $(POWER_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(POWER_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach macro,$(POWER_SIM_SRAMS),$(POWER_SIM_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(POWER_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_SIM_SRAM_LIBS := $(foreach macro,$(POWER_SIM_SRAMS),$(POWER_SIM_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# The sign-off's power check reads the platform's typical cell Liberty (revision 0.1.3, where the kit has
# 0.1.4), so the standby figure reads it too.
POWER_SIM_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

POWER_SIM_POPPY := poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads $(POWER_SIM_THREADS) --seed 1 \
  $(addprefix -v ,$(POWER_SIM_MODELS))
POWER_SIM_PNR ?= $(or $(PNR_EXE),laypnr)

.PHONY: macro-access macro-access-probe standby-power standby-power-probe

# Access count of the workload run
POWER_SIM_ACCESS_LOG := $(POWER_SIM_DIR)/logs/workload_$(POWER_SIM_RELEASE).log
POWER_SIM_ACCESS_REPORT := $(POWER_SIM_DIR)/macro_access_$(POWER_SIM_RELEASE).txt
POWER_SIM_SIGNOFF_ARGS = $(if $(POWER_SIM_SIGNOFF),--signoff $(POWER_SIM_SIGNOFF)/lsc_sw/power/instances.tsv \
  $(POWER_SIM_SIGNOFF)/lsc_top/power/instances.tsv --signoff-report $(POWER_SIM_SIGNOFF)/lsc_top/report.json \
  --signoff-activity $(POWER_SIM_SIGNOFF)/lsc_sw/activity/activity.tcl $(POWER_SIM_SIGNOFF)/lsc_top/activity/activity.tcl)
macro_access_power = python3 scripts/macro_access_power.py --log $(1) --liberty $(2) $(POWER_SIM_SIGNOFF_ARGS) \
  --release $(POWER_SIM_RELEASE) --rtl $(POWER_SIM_RTL) --out $(3)$(if $(POWER_SIM_ACCESS_PORTS), $(POWER_SIM_ACCESS_PORTS))

macro-access:
	[ -n "$(POWER_SIM_RTL_FILES)" ] || { echo "macro-access: no RTL in $(POWER_SIM_RTL), FAIL"; exit 1; }
	mkdir -p $(POWER_SIM_DIR)/logs
	@echo "macro-access: workload run of release $(POWER_SIM_RELEASE) on $(POWER_SIM_RTL), SRAM edges counted"
	start=$$(date +%s.%N); \
	$(POWER_SIM_POPPY) $(POWER_SIM_RTL_FILES) $(POWER_SIM_BENCH)/tb/lsc_tb.sv scripts/macro_access_count.sv --top lsc_tb \
	  +test=workload $(POWER_SIM_BENCH_ARGS)$(if $(POWER_SIM_ACCESS_DEFINES), $(POWER_SIM_ACCESS_DEFINES)) > $(POWER_SIM_ACCESS_LOG) 2>&1 || true; \
	echo "macro-access: simulation took $$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}") s"
	$(call macro_access_power,$(POWER_SIM_ACCESS_LOG),$(POWER_SIM_SRAM_LIBS),$(POWER_SIM_ACCESS_REPORT))

# The script on a log without one table and on a Liberty whose read energy is a table, each of which must fail
POWER_SIM_PROBE_DIR := $(POWER_SIM_DIR)/probe
POWER_SIM_PROBE_LIB := $(POWER_SIM_PROBE_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_SIM_PROBE_LIBS := $(POWER_SIM_PROBE_LIB) $(filter-out %/$(notdir $(POWER_SIM_PROBE_LIB)),$(POWER_SIM_SRAM_LIBS))

macro-access-probe:
	[ -s $(POWER_SIM_ACCESS_LOG) ] || \
	  { echo "macro-access-probe: no log in $(POWER_SIM_ACCESS_LOG), run make macro-access first"; exit 1; }
	mkdir -p $(POWER_SIM_PROBE_DIR)
	@echo "macro-access-probe: the log without u_tables.u_dg1, which must fail"
	grep -v 'u_tables\.u_dg1\.u_macro' $(POWER_SIM_ACCESS_LOG) > $(POWER_SIM_PROBE_DIR)/table_missing.log
	status=0; \
	$(call macro_access_power,$(POWER_SIM_PROBE_DIR)/table_missing.log,$(POWER_SIM_SRAM_LIBS),$(POWER_SIM_PROBE_DIR)/table_missing.txt) \
	  > $(POWER_SIM_PROBE_DIR)/table_missing.out 2>&1 || status=$$?; cat $(POWER_SIM_PROBE_DIR)/table_missing.out; \
	if [ $$status = 0 ] || ! grep -q 'FAIL: macro ports counted' $(POWER_SIM_PROBE_DIR)/table_missing.out; then \
	  echo "macro-access-probe: the missing table was not caught, FAIL"; exit 1; fi
	@echo "macro-access-probe: the line buffer's clock energies as an indexed table, which must fail"
	sed '/pin(A_CLK)/,/bus(A_DIN)/ s/rise_power("scalar")/rise_power("CLKTRAN_constraint_template")/' \
	  $(filter %/$(notdir $(POWER_SIM_PROBE_LIB)),$(POWER_SIM_SRAM_LIBS)) > $(POWER_SIM_PROBE_LIB)
	status=0; \
	$(call macro_access_power,$(POWER_SIM_ACCESS_LOG),$(POWER_SIM_PROBE_LIBS),$(POWER_SIM_PROBE_DIR)/table_energy.txt) \
	  > $(POWER_SIM_PROBE_DIR)/table_energy.out 2>&1 || status=$$?; cat $(POWER_SIM_PROBE_DIR)/table_energy.out; \
	if [ $$status = 0 ] || ! grep -q 'A_CLK: rise_power is a table' $(POWER_SIM_PROBE_DIR)/table_energy.out; then \
	  echo "macro-access-probe: the indexed energy table was not caught, FAIL"; exit 1; fi
	@echo "macro-access-probe: PASS"

# Standby: the standby test on both signed-off final netlists, with the partition behind the testbench's
# power model, and the top's own nets dumped over the first VDD_SW-off window
POWER_SIM_STANDBY_DIR := $(POWER_SIM_DIR)/standby_$(POWER_SIM_RELEASE)
POWER_SIM_STAGE := $(POWER_SIM_STANDBY_DIR)/layout
POWER_SIM_NETSIM := $(POWER_SIM_STANDBY_DIR)/netsim
POWER_SIM_VCD := $(POWER_SIM_STANDBY_DIR)/standby.vcd
POWER_SIM_STANDBY_LOG := $(POWER_SIM_STANDBY_DIR)/standby_sim.log
POWER_SIM_STANDBY_REPORT := $(POWER_SIM_DIR)/standby_$(POWER_SIM_RELEASE).txt
POWER_SIM_TOP_NETLIST = $(POWER_SIM_SIGNOFF)/lsc_top/layout/final.v
POWER_SIM_TOP_SPEF = $(POWER_SIM_SIGNOFF)/lsc_top/parasitics/typ_1p20V_25C.spef
POWER_SIM_STANDBY_LIBS = $(POWER_SIM_CELL_LIB) $(POWER_SIM_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib \
  $(POWER_SIM_LAYOUT)/lsc_sw/lsc_sw_typ.lib

# Power of the top's final netlist over the window: $(call standby_router,OUT_DIR,SCOPE)
standby_router = mkdir -p $(1) && read begin end < $(POWER_SIM_STANDBY_DIR)/window_ps.txt && \
  OUT_DIR=$(1) VCD=$(POWER_SIM_VCD) VCD_SCOPE=$(2) BEGIN_PS=$$begin END_PS=$$end \
  TECH_LEF=$(POWER_SIM_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef SC_LEF=$(POWER_SIM_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  MACRO_LEFS="$(POWER_SIM_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef" SW_LEF=$(POWER_SIM_LAYOUT)/lsc_sw/lsc_sw.lef \
  LIBS="$(POWER_SIM_STANDBY_LIBS)" TOP_NETLIST=$(POWER_SIM_TOP_NETLIST) TOP_SPEF=$(POWER_SIM_TOP_SPEF) \
  SDC=$(POWER_SIM_STANDBY_SDC) \
  $(POWER_SIM_PNR) -threads 4 -no_init -no_splash -exit scripts/standby_power.tcl > $(1)/power.log 2>&1
standby_report = python3 scripts/standby_power_report.py --sim-log $(POWER_SIM_STANDBY_LOG) --vcd $(POWER_SIM_VCD) --power-dir $(1) \
  --release $(POWER_SIM_RELEASE) --netlist $(POWER_SIM_TOP_NETLIST) --spef $(POWER_SIM_TOP_SPEF) --libs $(POWER_SIM_STANDBY_LIBS) --out $(2)

standby-power:
	for level in lsc_sw lsc_top; do \
	  [ -s $(POWER_SIM_SIGNOFF)/$$level/layout/final.v ] || { echo "standby-power: no final netlist in $(POWER_SIM_SIGNOFF)/$$level/layout, FAIL"; exit 1; }; \
	  [ -s $(POWER_SIM_LAYOUT)/$$level/scan_chains.txt ] || { echo "standby-power: no stitch record in $(POWER_SIM_LAYOUT)/$$level, FAIL"; exit 1; }; \
	  mkdir -p $(POWER_SIM_STAGE)/$$level; \
	  cp -p $(POWER_SIM_SIGNOFF)/$$level/layout/final.v $(POWER_SIM_STAGE)/$$level/6_final.v; \
	  cp -p $(POWER_SIM_LAYOUT)/$$level/scan_chains.txt $(POWER_SIM_STAGE)/$$level/scan_chains.txt; \
	done
	$(MAKE) --no-print-directory -f Makefile NETSIM_DIR=$(POWER_SIM_NETSIM) NETSIM_LAYOUT=$(POWER_SIM_STAGE) \
	  $(POWER_SIM_NETSIM)/lsc_sw_powered.v $(POWER_SIM_NETSIM)/lsc_top_state.svh $(POWER_SIM_NETSIM)/lsc_sw_state.svh
	@echo "standby-power: standby test of release $(POWER_SIM_RELEASE) on both final netlists, dump of the first VDD_SW-off window"
	rm -f $(POWER_SIM_VCD) $(POWER_SIM_STANDBY_DIR)/window_ps.txt
	start=$$(date +%s.%N); \
	$(POWER_SIM_POPPY) -nospecify $(POWER_SIM_NETSIM)/lsc_sw_powered.v $(POWER_SIM_BENCH)/tb/lsc_sw_power.sv $(POWER_SIM_NETSIM)/netlists/lsc_top.v \
	  $(POWER_SIM_BENCH)/tb/lsc_tb.sv $(POWER_SIM_BENCH)/tb/lsc_iso_tb.sv scripts/standby_window.sv --top lsc_iso_tb +incdir+$(POWER_SIM_NETSIM) \
	  +test=standby $(POWER_SIM_BENCH_ARGS) +standby_vcd=$(POWER_SIM_VCD) > $(POWER_SIM_STANDBY_LOG) 2>&1 || true; \
	echo "standby-power: simulation took $$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}") s"
	grep -E '^STANDBY|iso: VDD_SW|FAIL' $(POWER_SIM_STANDBY_LOG) || true
	sed -n 's/^STANDBY window 1 from \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p' $(POWER_SIM_STANDBY_LOG) | \
	  awk 'NF == 2 { printf "%d %d\n", $$1 * 1000 + 0.5, $$2 * 1000 + 0.5 }' > $(POWER_SIM_STANDBY_DIR)/window_ps.txt
	[ -s $(POWER_SIM_STANDBY_DIR)/window_ps.txt ] || { echo "standby-power: the run ended before the window closed, FAIL"; exit 1; }
	@echo "standby-power: power of the top over the window"
	start=$$(date +%s.%N); \
	$(call standby_router,$(POWER_SIM_STANDBY_DIR)/power,lsc_iso_tb/bench/dut) || { tail -n 20 $(POWER_SIM_STANDBY_DIR)/power/power.log; exit 1; }; \
	echo "standby-power: power analysis took $$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}") s"
	$(call standby_report,$(POWER_SIM_STANDBY_DIR)/power,$(POWER_SIM_STANDBY_REPORT))

# The same analysis with the dump read one level too high, so that no pin of the top gets its activity, which
# must fail
standby-power-probe:
	[ -s $(POWER_SIM_VCD) ] && [ -s $(POWER_SIM_STANDBY_DIR)/window_ps.txt ] || \
	  { echo "standby-power-probe: no dump in $(POWER_SIM_STANDBY_DIR), run make standby-power first"; exit 1; }
	@echo "standby-power-probe: the dump read under lsc_iso_tb/bench, which must fail"
	$(call standby_router,$(POWER_SIM_STANDBY_DIR)/probe,lsc_iso_tb/bench) || { tail -n 20 $(POWER_SIM_STANDBY_DIR)/probe/power.log; exit 1; }
	status=0; $(call standby_report,$(POWER_SIM_STANDBY_DIR)/probe,$(POWER_SIM_STANDBY_DIR)/probe/standby.txt) \
	  > $(POWER_SIM_STANDBY_DIR)/probe/report.out 2>&1 || status=$$?; cat $(POWER_SIM_STANDBY_DIR)/probe/report.out; \
	if [ $$status = 0 ] || ! grep -q 'FAIL: only .* of the pins have activity from the dump' $(POWER_SIM_STANDBY_DIR)/probe/report.out; then \
	  echo "standby-power-probe: the unread dump was not caught, FAIL"; exit 1; fi
	@echo "standby-power-probe: PASS"

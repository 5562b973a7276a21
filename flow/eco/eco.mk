# Release 1.1 ECO of the top
#
# Run from the Makefile (make eco, eco-equiv, eco-sources, eco-bench-on-1.0). This file holds no rule for
# release 1.0's files, so nothing here can rebuild release 1.0's layout after its sign-off: the ECO only
# reads it, and stops when a file of it is missing.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/lsc_*.sv))
include flow/settings.mk
include tools/tools.mk
-include tools/bench.mk

SW_DIR := $(BUILD_DIR)/lsc_sw
TOP_DIR := $(BUILD_DIR)/lsc_top
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk flow/settings.mk flow/stage.mk flow/lsc_top/config.mk $(wildcard constraints/*.sdc)

# Release 1.1: the status-event fix as a functional ECO on release 1.0's routed top. The patches in
# eco/ apply to a copy of the sources, the patched top is synthesized again, and a scripted stage takes
# the routed layout of release 1.0 onto the new netlist; lsc_sw keeps its release 1.0 layout and views.
# The stage reads release 1.0's sign-off parasitics, so it follows that sign-off run.
ECO_SRC := build/eco_src
ECO_DIR := $(BUILD_DIR)/eco
ECO_TOP := $(ECO_DIR)/lsc_top
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_INPUTS := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(shell find tests/cases -type f)
eco_step = $(MAKE) --no-print-directory -f flow/stage.mk BUILD_DIR=$(ECO_DIR) DESIGN_CONFIG=flow/lsc_top/config.mk \
	RTL_FILES="$(ECO_RTL)" SDC_FILE=constraints/lsc_top_eco_func.sdc $(1)

.PHONY: eco-sources eco eco-equiv
eco-sources: $(ECO_SRC)/applied
eco: $(ECO_TOP)/6_final.gds

# Patched copy of the RTL, bench, model and cases
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# The ECO's build folder sees release 1.0's partition as its own
$(ECO_DIR)/lsc_sw:
	mkdir -p $(ECO_DIR)
	ln -sfn ../lsc_sw $@

# Synthesis of the patched top
$(ECO_TOP)/1_synth.v: $(ECO_SRC)/applied $(SYNTH_INPUTS) | $(ECO_DIR)/lsc_sw
	$(call eco_step,synth)

# The new netlist with release 1.0's scan cells and chains, so that only the changed logic differs
$(ECO_TOP)/eco_netlist.v: $(ECO_TOP)/1_synth.v $(TOP_DIR)/6_final.v flow/eco/scan_mirror.py
	python3 flow/eco/scan_mirror.py $< $(TOP_DIR)/6_final.v $(TOP_DIR)/scan_chains.txt $@

# ECO stage on release 1.0's routed top: netlist change, clocks, scan, placement, repairs and routing
$(ECO_TOP)/5_route.odb: $(ECO_TOP)/eco_netlist.v $(TOP_DIR)/6_final.odb $(SIGNOFF_DIR)/lsc_top/report.json \
		flow/eco/eco.tcl flow/eco/stage.mk tools/eco_netlist.tcl $(wildcard constraints/lsc_top*.sdc)
	$(MAKE) --no-print-directory -f flow/eco/stage.mk BUILD_DIR=$(ECO_DIR) START_DIR=$(TOP_DIR) \
	  START_SIGNOFF=$(SIGNOFF_DIR)/lsc_top eco

# Extraction, final timing, DEF and netlist, and the GDS, as for release 1.0
$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef &: $(ECO_TOP)/5_route.odb flow/finish.tcl
	$(call eco_step,finish)
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(SW_DIR)/6_final.gds flow/gds.py
	$(call eco_step,gds)

# Release 1.1's bench on release 1.0's RTL: the errors and resets runs must fail there, on the status
# bursts and on the pixel reset alone. The failing lines go to runs/.
ECO_ON_RELEASE_DIR := $(BUILD_DIR)/eco_bench_on_1.0
ECO_ON_RELEASE_REPORT := runs/eco_bench_on_1.0.txt
.PHONY: eco-bench-on-1.0
eco-bench-on-1.0: $(ECO_SRC)/applied
	mkdir -p $(ECO_ON_RELEASE_DIR)
	{ echo "+define+FUNCTIONAL"; \
	  for file in $(SRAM_MODELS) $(CELL_MODELS); do echo "-v $$file"; done; \
	  for file in $(RTL_FILES) $(ECO_SRC)/tb/lsc_tb.sv; do echo "$(CURDIR)/$$file"; done; } > $(ECO_ON_RELEASE_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top lsc_tb -Mdir $(ECO_ON_RELEASE_DIR)/obj -o lsc_tb \
	  -j 4 -f $(ECO_ON_RELEASE_DIR)/bench.f > $(ECO_ON_RELEASE_DIR)/verilator.log 2>&1 || { tail -n 30 $(ECO_ON_RELEASE_DIR)/verilator.log; exit 1; }
	echo "# Release 1.1's bench on release 1.0's RTL, written by make eco-bench-on-1.0: each run must fail" > $(ECO_ON_RELEASE_REPORT)
	status=0; for test in errors resets; do \
	  $(ECO_ON_RELEASE_DIR)/obj/lsc_tb +test=$$test +h_taps=4 +cases=$(ECO_SRC)/tests/cases +period_ns=9.708 \
	    > $(ECO_ON_RELEASE_DIR)/$$test.log 2>&1 || true; \
	  failures=$$(grep -c 'FAIL' $(ECO_ON_RELEASE_DIR)/$$test.log || true); \
	  last=$$(grep -v '^- ' $(ECO_ON_RELEASE_DIR)/$$test.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] || [ "$$failures" = 0 ]; then \
	    echo "eco-bench-on-1.0: $$test passed on release 1.0's RTL FAIL" | tee -a $(ECO_ON_RELEASE_REPORT); status=1; \
	  else \
	    echo "eco-bench-on-1.0: $$test fails on release 1.0's RTL as it must, $$failures lines with FAIL; the first:" \
	      | tee -a $(ECO_ON_RELEASE_REPORT); \
	    grep 'FAIL' $(ECO_ON_RELEASE_DIR)/$$test.log | sed 's/^\[ *[0-9.]* ns\] //' | head -n 8 | tee -a $(ECO_ON_RELEASE_REPORT); \
	  fi; \
	done; exit $$status

# The ECO's routed netlist against the patched RTL, with the partition and the SRAMs at their pins
eco-equiv: $(ECO_TOP)/6_final.v
	RTL_FILES="$(ECO_RTL)" BLACKBOXES=lsc_sw \
	  $(call equiv,lsc_top,$(ECO_TOP)/6_final.v,$(ECO_DIR)/equiv,$(SC_LIB_SLOW) $(call macro_libs_slow,$(TOP_MACROS)) $(SW_DIR)/lsc_sw_slow.lib,pclk hclk)

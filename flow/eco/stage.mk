# One ECO step of the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/settings.mk
include flow/lsc_top/config.mk
include tools/tools.mk

# BUILD_DIR is the ECO's build folder; START_DIR holds the released top and START_SIGNOFF its sign-off run
export RESULTS_DIR := $(BUILD_DIR)/$(DESIGN_NAME)
export REPORTS_DIR := $(RESULTS_DIR)
export START_ODB := $(START_DIR)/6_final.odb
export START_SPEF_SLOW := $(START_SIGNOFF)/parasitics/slow_1p08V_125C.spef
export START_SPEF_FAST := $(START_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
export START_CHAINS := $(START_DIR)/scan_chains.txt
export ECO_NETLIST := $(RESULTS_DIR)/eco_netlist.v
export ECO_NETLIST_HOOK := tools/eco_netlist.tcl
export SDC_FILE := constraints/lsc_top_eco_func.sdc
export CORNERS := slow fast
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(call fast_libs,$(LIB_FILES))
export CLOCK_TREE_BUILT := 1
export CLOCK_SLEW_LIMIT ?= $(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/lsc_top_clock_slew.sdc)

.PHONY: eco

eco:
	$(call layout,flow/eco/eco.tcl,$(RESULTS_DIR)/$@.log)

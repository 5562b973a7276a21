# One step of the metal change at one level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/settings.mk
include $(DESIGN_CONFIG)
include tools/tools.mk

# BUILD_DIR is the metal change's build; START_DIR holds the level's release 1.3 layout
export RESULTS_DIR := $(BUILD_DIR)/$(DESIGN_NAME)
export REPORTS_DIR := $(RESULTS_DIR)
export START_ODB := $(START_DIR)/6_final.odb
export CORNERS := slow fast
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(call fast_libs,$(LIB_FILES))
export CLOCK_TREE_BUILT := 1

# Layers of the changed nets: Metal2 and Metal3, entering pins through Via1 from Metal1
export METAL_ECO_LAYERS ?= Metal2-Metal3

.PHONY: connect route fill

connect route fill:
	$(call layout,flow/metal_eco/$@.tcl,$(RESULTS_DIR)/metal_eco_$@.log)

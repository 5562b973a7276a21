# One spare step of one level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/settings.mk
include $(DESIGN_CONFIG)
include tools/tools.mk

# BUILD_DIR is the spare build; START_DIR holds the level's release 1.2 layout
export RESULTS_DIR := $(BUILD_DIR)/$(DESIGN_NAME)
export REPORTS_DIR := $(RESULTS_DIR)
export START_ODB := $(START_DIR)/6_final.odb
export CORNERS := slow fast
export SLOW_LIB_FILES := $(LIB_FILES)
export FAST_LIB_FILES := $(call fast_libs,$(LIB_FILES))
export CLOCK_TREE_BUILT := 1

.PHONY: place route fill

place route fill:
	$(call layout,flow/spares/$@.tcl,$(RESULTS_DIR)/spares_$@.log)

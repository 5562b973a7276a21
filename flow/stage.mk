# One step of one level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/settings.mk
include $(DESIGN_CONFIG)
include tools/tools.mk

export RESULTS_DIR := $(BUILD_DIR)/$(DESIGN_NAME)
export REPORTS_DIR := $(RESULTS_DIR)
export NETLIST := $(RESULTS_DIR)/1_synth.v

.PHONY: synth floorplan place abstract image

synth:
	$(call synthesize,$(DESIGN_NAME),$(RESULTS_DIR),$(SDC_FILE),$(filter-out %/lsc_sw_slow.lib,$(LIB_FILES)),$(SYNTH_BLACKBOXES))

floorplan place:
	$(call layout,flow/$@.tcl,$(RESULTS_DIR)/$@.log)

# Partition views: the LEF, and a timing view for each corner from a session of its own
abstract:
	VIEW_CORNER=slow $(call layout,flow/abstract.tcl,$(RESULTS_DIR)/abstract_slow.log)
	VIEW_CORNER=typ LIB_FILES="$(call typ_libs,$(LIB_FILES))" $(call layout,flow/abstract.tcl,$(RESULTS_DIR)/abstract_typ.log)
	VIEW_CORNER=fast LIB_FILES="$(call fast_libs,$(LIB_FILES))" $(call layout,flow/abstract.tcl,$(RESULTS_DIR)/abstract_fast.log)

image:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

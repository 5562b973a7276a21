# One step of one level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/settings.mk
include $(DESIGN_CONFIG)
include tools/tools.mk

export RESULTS_DIR := $(BUILD_DIR)/$(DESIGN_NAME)
export REPORTS_DIR := $(RESULTS_DIR)
export NETLIST := $(RESULTS_DIR)/1_synth.v

# From the clock tree on: both corners, and port budgets from the tree's mean arrival
TREE_STAGES := cts route finish
$(TREE_STAGES): export CORNERS := slow fast
$(TREE_STAGES): export SLOW_LIB_FILES := $(LIB_FILES)
$(TREE_STAGES): export FAST_LIB_FILES := $(call fast_libs,$(LIB_FILES))
route finish: export CLOCK_TREE_BUILT := 1
VIEW_STAGE ?= 6_final
ifneq ($(VIEW_STAGE),3_place)
abstract: export CLOCK_TREE_BUILT := 1
endif

.PHONY: synth floorplan place cts route finish gds abstract image

synth:
	$(call synthesize,$(DESIGN_NAME),$(RESULTS_DIR),$(SDC_FILE),$(filter-out %/lsc_sw_slow.lib,$(LIB_FILES)),$(SYNTH_BLACKBOXES))

floorplan place cts route finish:
	$(call layout,flow/$@.tcl,$(RESULTS_DIR)/$@.log)

# GDS: the routed DEF with the layouts of the kit's cells and SRAMs, and of the partition
gds:
	GDS_DEF=$(RESULTS_DIR)/6_final.def GDS_OUT=$(RESULTS_DIR)/6_final.gds GDS_MAP=$(KLAYOUT_MAP) \
	GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" GDS_CELLS="$(SC_GDS) $(GDS_FILES)" \
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(RESULTS_DIR)/gds.log

# Partition views: the LEF, and a timing view for each corner from a session of its own
abstract:
	VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=slow $(call layout,flow/abstract.tcl,$(RESULTS_DIR)/abstract_slow.log)
	VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=typ LIB_FILES="$(call typ_libs,$(LIB_FILES))" $(call layout,flow/abstract.tcl,$(RESULTS_DIR)/abstract_typ.log)
	VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=fast LIB_FILES="$(call fast_libs,$(LIB_FILES))" $(call layout,flow/abstract.tcl,$(RESULTS_DIR)/abstract_fast.log)

image:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

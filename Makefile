# Prowler-LSC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/lsc_*.sv))
export RTL_FILES

include flow/settings.mk
include tools/tools.mk
-include tools/bench.mk

SW_DIR := $(BUILD_DIR)/lsc_sw
TOP_DIR := $(BUILD_DIR)/lsc_top
FLOW_COMMON := flow/settings.mk flow/stage.mk flow/load.tcl flow/checks.tcl
SCAN_SCRIPTS := flow/scan_replace.tcl flow/scan_stitch.tcl

# One step of one level: $(call step,LEVEL,STEP)
step = $(MAKE) --no-print-directory -f flow/stage.mk BUILD_DIR=$(BUILD_DIR) DESIGN_CONFIG=flow/$(1)/config.mk $(2)

.PHONY: all synth floorplan place images checks equiv early ci clean
all: place images

synth: $(SW_DIR)/1_synth.v $(TOP_DIR)/1_synth.v
floorplan: $(SW_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.odb
place: $(SW_DIR)/3_place.odb $(TOP_DIR)/3_place.odb

# Synthesis; the top takes the partition as a black box
$(BUILD_DIR)/%/1_synth.v: $(RTL_FILES) constraints/%.sdc constraints/%_func.sdc flow/%/config.mk tools/synth.tcl tools/tools.mk
	$(call step,$*,synth)

# Floorplan: outline, macros, scan flops, pins, power grid
$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/1_synth.v flow/floorplan.tcl $(wildcard flow/*/*.tcl) $(FLOW_COMMON) $(SCAN_SCRIPTS)
	$(call step,$*,floorplan)

# Placement with scan stitching
$(BUILD_DIR)/%/3_place.odb: $(BUILD_DIR)/%/2_floorplan.odb flow/place.tcl $(SCAN_SCRIPTS)
	$(call step,$*,place)

# Partition views for the top, from the placed partition
$(SW_DIR)/lsc_sw.lef $(SW_DIR)/lsc_sw_slow.lib &: $(SW_DIR)/3_place.odb flow/abstract.tcl
	$(call step,lsc_sw,abstract)
$(TOP_DIR)/2_floorplan.odb: $(SW_DIR)/lsc_sw.lef

# Pictures of the placed levels
images: runs/lsc_sw_placed.png runs/lsc_top_placed.png
runs/%_placed.png: $(BUILD_DIR)/%/3_place.odb flow/image.tcl
	$(call step,$*,image IMAGE_FILE=$@)

# Floorplan and scan targets of the placed levels
CHECK_LEFS := $(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(SW_MACROS) $(TOP_MACROS)) $(SW_DIR)/lsc_sw.lef
checks: $(SW_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	LEVEL=lsc_sw BUILD_DIR=$(BUILD_DIR) LEF_FILES="$(CHECK_LEFS)" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=lsc_top BUILD_DIR=$(BUILD_DIR) LEF_FILES="$(CHECK_LEFS)" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Placed partition netlist against the RTL
equiv: $(SW_DIR)/3_place.odb
	$(call equiv,lsc_sw,$(SW_DIR)/3_place.v,$(SW_DIR)/equiv,$(SC_LIB_SLOW) $(call macro_libs_slow,$(SW_MACROS)),pclk)

# Constraints and taps of both levels
early: $(SW_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	signoff run signoff/lsc_sw.toml -D build=$(BUILD_DIR) --early $(SW_DIR)/3_place.def
	signoff run signoff/lsc_top.toml -D build=$(BUILD_DIR) --early $(TOP_DIR)/3_place.def

# Continuous integration: both levels through placement, their floorplan check, the partition's proof and both levels' constraints
ci: $(SW_DIR)/3_place.odb checks equiv early

clean:
	rm -rf $(SW_DIR) $(TOP_DIR)

# Release 1.3 spare sets
#
# Run from the Makefile (make spares). This file holds no rule for release 1.2's files, so nothing here can
# rebuild release 1.2's layout: the spare steps only read it, and stop when a file of it is missing.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_DIR ?= build
include flow/settings.mk
include tools/tools.mk

START_DIR ?= $(BUILD_DIR)/g115
SPARES_CONFIG_ROOT ?= flow/g115
SPARES_DIR ?= $(BUILD_DIR)/spares
LEVELS := lsc_sw lsc_top

# Content stamps: a stage runs again when the hash of its inputs changes. The stamps are brought up to date
# while this file is read, so that every rule sees each one's final date.
STAMP_DIR := $(SPARES_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sum
STAMP_start_lsc_sw := $(START_DIR)/lsc_sw/6_final.odb $(START_DIR)/lsc_sw/scan_chains.txt
STAMP_start_lsc_top := $(START_DIR)/lsc_top/6_final.odb $(START_DIR)/lsc_top/scan_chains.txt
STAMP_common := flow/settings.mk flow/load.tcl flow/checks.tcl tools/tools.mk flow/spares/stage.mk \
	$(sort flow/lsc_sw/config.mk flow/lsc_top/config.mk $(wildcard flow/g115/*/config.mk) $(wildcard $(SPARES_CONFIG_ROOT)/*/config.mk)) \
	$(sort $(wildcard constraints/lsc_*_g115*.sdc) $(wildcard constraints/lsc_*$(notdir $(SPARES_CONFIG_ROOT))*.sdc))
STAMP_place := flow/spares/place.tcl $(addprefix flow/spares/,$(addsuffix .tcl,$(LEVELS)))
STAMP_route := flow/spares/route.tcl
STAMP_fill := flow/spares/fill.tcl
STAMP_finish := flow/finish.tcl flow/stage.mk
STAMP_gds := flow/gds.py
STAMP_abstract := flow/abstract.tcl
STAMPS := start_lsc_sw start_lsc_top common place route fill finish gds abstract
update_stamp = $(shell mkdir -p $(STAMP_DIR) && sha256sum $(STAMP_$(1)) > $(call stamp,$(1)).new 2>/dev/null \
	&& { cmp -s $(call stamp,$(1)).new $(call stamp,$(1)) && rm $(call stamp,$(1)).new || mv $(call stamp,$(1)).new $(call stamp,$(1)); } \
	|| { rm -f $(call stamp,$(1)) $(call stamp,$(1)).new; echo $(1); })
MISSING_INPUTS := $(strip $(foreach name,$(STAMPS),$(call update_stamp,$(name))))
ifneq ($(MISSING_INPUTS),)
$(error spares: inputs of $(MISSING_INPUTS) are missing; the layout to start from must be built in $(START_DIR) first)
endif

.PHONY: spares
spares: $(SPARES_DIR)/lsc_top/6_final.gds $(SPARES_DIR)/lsc_sw/lsc_sw.lef \
	$(foreach level,$(LEVELS),$(SPARES_DIR)/$(level)/scan_chains.txt)

# One step of one level: the spare steps, then the flow's own final steps in the spare build
spare_step = $(MAKE) --no-print-directory -f flow/spares/stage.mk BUILD_DIR=$(SPARES_DIR) START_DIR=$(START_DIR)/$(1) \
	DESIGN_CONFIG=$(SPARES_CONFIG_ROOT)/$(1)/config.mk $(2)
final_step = $(MAKE) --no-print-directory -f flow/stage.mk BUILD_DIR=$(SPARES_DIR) DESIGN_CONFIG=$(SPARES_CONFIG_ROOT)/$(1)/config.mk $(2)

# Sets placed in free sites with every start cell held
$(SPARES_DIR)/%/5_1_spares.odb: $(call stamp,start_%) $(call stamp,place) $(call stamp,common)
	mkdir -p $(@D)
	$(call spare_step,$*,place)

# Tie nets routed incrementally
$(SPARES_DIR)/%/5_2_ties.odb: $(SPARES_DIR)/%/5_1_spares.odb $(call stamp,route)
	$(call spare_step,$*,route)

# Fill, and antenna repair where the router changed a net
$(SPARES_DIR)/%/5_route.odb: $(SPARES_DIR)/%/5_2_ties.odb $(call stamp,fill)
	$(call spare_step,$*,fill)

# Extraction, final timing, DEF and netlist, and the GDS
$(SPARES_DIR)/%/6_final.odb $(SPARES_DIR)/%/6_final.def $(SPARES_DIR)/%/6_final.v $(SPARES_DIR)/%/6_final.spef &: \
		$(SPARES_DIR)/%/5_route.odb $(call stamp,finish)
	$(call final_step,$*,finish)
$(SPARES_DIR)/%/6_final.gds: $(SPARES_DIR)/%/6_final.def $(call stamp,gds)
	$(call final_step,$*,gds)
$(SPARES_DIR)/lsc_top/6_final.gds: $(SPARES_DIR)/lsc_sw/6_final.gds

# The chains stay release 1.2's
$(SPARES_DIR)/%/scan_chains.txt: $(call stamp,start_%)
	cp $(START_DIR)/$*/scan_chains.txt $@

# Partition views. The LEF blocks every layer the partition uses, so it must be release 1.2's byte for byte.
SPARE_SW_VIEWS := $(addprefix $(SPARES_DIR)/lsc_sw/,lsc_sw.lef lsc_sw_slow.lib lsc_sw_typ.lib lsc_sw_fast.lib)
$(SPARE_SW_VIEWS) &: $(SPARES_DIR)/lsc_sw/6_final.odb $(call stamp,abstract)
	$(call final_step,lsc_sw,abstract VIEW_STAGE=6_final)
	cmp $(SPARES_DIR)/lsc_sw/lsc_sw.lef $(START_DIR)/lsc_sw/lsc_sw.lef || \
	  { echo "spares: the partition's LEF differs from release 1.2's FAIL"; exit 1; }
	echo "spares: the partition's LEF equals release 1.2's"

# The top's steps read the partition's new views
$(SPARES_DIR)/lsc_top/5_1_spares.odb: $(SPARE_SW_VIEWS)

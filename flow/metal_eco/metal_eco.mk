# Release 1.3.1 metal-only change
#
# Run from the Makefile (make metal-eco-sources, metal-eco, metal-eco-bench-on-1.3). This file holds no rule
# for release 1.3's files, so nothing here can rebuild release 1.3's layout: the change only reads it, and
# stops when a file of it is missing.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_DIR ?= build
include flow/settings.mk
include tools/tools.mk

# Release 1.3's sources are release 1.1's patched copy (build/g115_src); release 1.3.1's patches apply to a
# copy of that in build/metal_eco_src
GRADE_SRC := build/g115_src
METAL_ECO_SRC := build/metal_eco_src
METAL_ECO_PATCHES := $(wildcard eco/metal_eco/rtl.patch eco/metal_eco/bench.patch)

.PHONY: metal-eco-sources
metal-eco-sources: $(METAL_ECO_SRC)/applied

# Patched copy of release 1.3's RTL, bench, model and cases
$(METAL_ECO_SRC)/applied: $(METAL_ECO_PATCHES) $(GRADE_SRC)/applied
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests $(METAL_ECO_SRC)/
	for patch in $(METAL_ECO_PATCHES); do patch -d $(METAL_ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

START_DIR := $(BUILD_DIR)/spares
METAL_ECO_DIR := $(BUILD_DIR)/metal_eco
LEVELS := lsc_sw lsc_top

# Content stamps: a stage runs again when the hash of its inputs changes. The stamps are brought up to date
# while this file is read, so that every rule sees each one's final date.
STAMP_DIR := $(METAL_ECO_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sum
STAMP_start_lsc_sw := $(START_DIR)/lsc_sw/6_final.odb $(START_DIR)/lsc_sw/scan_chains.txt
STAMP_start_lsc_top := $(START_DIR)/lsc_top/6_final.odb $(START_DIR)/lsc_top/scan_chains.txt
STAMP_common := flow/settings.mk flow/load.tcl flow/checks.tcl tools/tools.mk flow/metal_eco/stage.mk \
	flow/metal_eco/hold.tcl $(sort flow/lsc_sw/config.mk flow/lsc_top/config.mk $(wildcard flow/g115/*/config.mk)) \
	$(wildcard constraints/lsc_*_g115*.sdc)
STAMP_connect := flow/metal_eco/connect.tcl $(addprefix flow/metal_eco/,$(addsuffix .tcl,$(LEVELS)))
STAMP_route := flow/metal_eco/route.tcl tools/metal_eco_route.tcl
STAMP_fill := flow/metal_eco/fill.tcl tools/metal_eco_route.tcl
STAMP_finish := flow/finish.tcl flow/stage.mk
STAMP_gds := flow/gds.py
STAMP_abstract := flow/abstract.tcl
STAMP_synth := tools/synth.tcl flow/stage.mk
STAMPS := start_lsc_sw start_lsc_top common connect route fill finish gds abstract synth
update_stamp = $(shell mkdir -p $(STAMP_DIR) && sha256sum $(STAMP_$(1)) > $(call stamp,$(1)).new 2>/dev/null \
	&& { cmp -s $(call stamp,$(1)).new $(call stamp,$(1)) && rm $(call stamp,$(1)).new || mv $(call stamp,$(1)).new $(call stamp,$(1)); } \
	|| { rm -f $(call stamp,$(1)) $(call stamp,$(1)).new; echo $(1); })
ifneq ($(filter metal-eco,$(MAKECMDGOALS)),)
MISSING_INPUTS := $(strip $(foreach name,$(STAMPS),$(call update_stamp,$(name))))
ifneq ($(MISSING_INPUTS),)
$(error metal_eco: inputs of $(MISSING_INPUTS) are missing; release 1.3 must be built in $(START_DIR) first)
endif
endif

.PHONY: metal-eco
metal-eco: $(METAL_ECO_DIR)/lsc_top/6_final.gds $(METAL_ECO_DIR)/lsc_sw/lsc_sw.lef \
	$(foreach level,$(LEVELS),$(METAL_ECO_DIR)/$(level)/scan_chains.txt $(METAL_ECO_DIR)/$(level)/1_synth.v)

# One step of one level: the metal change's steps, then the flow's own final steps in the metal change's build
metal_step = $(MAKE) --no-print-directory -f flow/metal_eco/stage.mk BUILD_DIR=$(METAL_ECO_DIR) START_DIR=$(START_DIR)/$(1) \
	DESIGN_CONFIG=flow/g115/$(1)/config.mk $(2)
final_step = $(MAKE) --no-print-directory -f flow/stage.mk BUILD_DIR=$(METAL_ECO_DIR) DESIGN_CONFIG=flow/g115/$(1)/config.mk $(2)

# Mapping checked and pins moved on release 1.3's routed layout
$(METAL_ECO_DIR)/%/5_1_connect.odb: $(call stamp,start_%) $(call stamp,connect) $(call stamp,common)
	mkdir -p $(@D)
	$(call metal_step,$*,connect)

# Changed nets routed with every other net and cell held
$(METAL_ECO_DIR)/%/5_2_route.odb: $(METAL_ECO_DIR)/%/5_1_connect.odb $(call stamp,route)
	$(call metal_step,$*,route)

# Fill and antennas
$(METAL_ECO_DIR)/%/5_route.odb: $(METAL_ECO_DIR)/%/5_2_route.odb $(call stamp,fill)
	$(call metal_step,$*,fill)

# Extraction, final timing, DEF and netlist, and the GDS
$(METAL_ECO_DIR)/%/6_final.odb $(METAL_ECO_DIR)/%/6_final.def $(METAL_ECO_DIR)/%/6_final.v $(METAL_ECO_DIR)/%/6_final.spef &: \
		$(METAL_ECO_DIR)/%/5_route.odb $(call stamp,finish)
	$(call final_step,$*,finish)
$(METAL_ECO_DIR)/%/6_final.gds: $(METAL_ECO_DIR)/%/6_final.def $(call stamp,gds)
	$(call final_step,$*,gds)
$(METAL_ECO_DIR)/lsc_top/6_final.gds: $(METAL_ECO_DIR)/lsc_sw/6_final.gds

# The chains stay release 1.3's
$(METAL_ECO_DIR)/%/scan_chains.txt: $(call stamp,start_%)
	mkdir -p $(@D)
	cp $(START_DIR)/$*/scan_chains.txt $@

# Synthesis of release 1.3.1's RTL, the reference of the sign-off's equivalence check
METAL_ECO_RTL = $(patsubst rtl/%,$(METAL_ECO_SRC)/rtl/%,$(sort $(wildcard rtl/lsc_*.sv)))
$(METAL_ECO_DIR)/%/1_synth.v: $(METAL_ECO_SRC)/applied $(call stamp,synth) $(call stamp,common)
	mkdir -p $(@D)
	$(call final_step,$*,synth RTL_FILES="$(METAL_ECO_RTL)")

# Partition views. The LEF blocks every layer the partition uses, so it must be release 1.3's byte for byte.
METAL_SW_VIEWS := $(addprefix $(METAL_ECO_DIR)/lsc_sw/,lsc_sw.lef lsc_sw_slow.lib lsc_sw_typ.lib lsc_sw_fast.lib)
$(METAL_SW_VIEWS) &: $(METAL_ECO_DIR)/lsc_sw/6_final.odb $(call stamp,abstract)
	$(call final_step,lsc_sw,abstract VIEW_STAGE=6_final)
	cmp $(METAL_ECO_DIR)/lsc_sw/lsc_sw.lef $(START_DIR)/lsc_sw/lsc_sw.lef || \
	  { echo "metal_eco: the partition's LEF differs from release 1.3's FAIL"; exit 1; }
	echo "metal_eco: the partition's LEF equals release 1.3's"

# The top's steps read the partition's new views
$(METAL_ECO_DIR)/lsc_top/5_1_connect.odb: $(METAL_SW_VIEWS)

# The mapping check, seen to fail: the connect step on a copy of each level's mapping with the first pin on a
# net it is not on, and on one with an instance that the layout lacks, must stop before it saves anything.
# The top's probe reads the partition's views of the metal change's build.
MAPPING_PROBE_DIR := $(METAL_ECO_DIR)/mapping_probe
.PHONY: metal-eco-mapping-probe
metal-eco-mapping-probe:
	for file in $(METAL_SW_VIEWS) $(foreach level,$(LEVELS),$(START_DIR)/$(level)/6_final.odb); do \
	  [ -s $$file ] || { echo "metal-eco-mapping-probe: $$file is missing, run make metal-eco first"; exit 1; }; \
	done
	rm -rf $(MAPPING_PROBE_DIR)
	status=0; \
	for level in $(LEVELS); do \
	  for fault in net instance; do \
	    probe=$(MAPPING_PROBE_DIR)/$${level}_$$fault; \
	    mkdir -p $$probe/$$level; \
	    [ $$level = lsc_sw ] || ln -s $(abspath $(METAL_ECO_DIR))/lsc_sw $$probe/lsc_sw; \
	    python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	      first = re.search(r"^    \{(\S+) (\S+) (\S*|\{\}) (\S+)\}$$", text, re.M); \
	      fields = list(first.groups()); fields[2 if sys.argv[2] == "net" else 0] = "metal_eco_probe_" + sys.argv[2]; \
	      print(text.replace(first.group(0), "    {" + " ".join(fields) + "}", 1), end="")' \
	      flow/metal_eco/$$level.tcl $$fault > $$probe/mapping.tcl; \
	    result=0; $(MAKE) --no-print-directory -f flow/metal_eco/stage.mk BUILD_DIR=$$probe START_DIR=$(START_DIR)/$$level \
	      DESIGN_CONFIG=flow/g115/$$level/config.mk METAL_ECO_MAPPING=$$probe/mapping.tcl connect > $$probe/connect.out 2>&1 || result=$$?; \
	    if [ $$result = 0 ] || [ -e $$probe/$$level/5_1_connect.odb ] || \
	      ! grep -q "metal_eco: .*metal_eco_probe_$$fault\|metal_eco: instance metal_eco_probe_$$fault is missing" $$probe/connect.out; then \
	      echo "metal-eco-mapping-probe: $$level with a wrong $$fault was not stopped (exit $$result) FAIL"; status=1; \
	    else \
	      echo "metal-eco-mapping-probe: $$level with a wrong $$fault stops as it must: $$(grep -m1 -o 'metal_eco: [^\"]*' $$probe/connect.out)"; \
	    fi; \
	  done; \
	done; exit $$status

-include tools/metal_eco_bench.mk
-include flow/metal_eco/checks.mk

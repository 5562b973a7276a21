# Prowler-LSC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

BUILD_DIR ?= build
RTL_FILES ?= $(sort $(wildcard rtl/lsc_*.sv))
export RTL_FILES

include flow/settings.mk
include tools/tools.mk
-include tools/bench.mk
-include tools/netsim.mk

SW_DIR := $(BUILD_DIR)/lsc_sw
TOP_DIR := $(BUILD_DIR)/lsc_top
HANDOFF_DIR := $(BUILD_DIR)/handoff

# Content stamps: a stamp is rewritten only when the hash of its files changes, so a file that is touched
# but not changed rebuilds nothing
STAMP_DIR := $(BUILD_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sum
STAMP_rtl := $(RTL_FILES)
STAMP_sdc := $(wildcard constraints/*.sdc)
STAMP_common := flow/settings.mk flow/stage.mk flow/load.tcl flow/checks.tcl tools/tools.mk
STAMP_synth := tools/synth.tcl
STAMP_floorplan := flow/floorplan.tcl flow/scan_replace.tcl
STAMP_level_lsc_sw := $(wildcard flow/lsc_sw/*.tcl)
STAMP_level_lsc_top := $(wildcard flow/lsc_top/*.tcl)
STAMP_place := flow/place.tcl flow/scan_stitch.tcl
STAMP_cts := flow/cts.tcl
STAMP_route := flow/route.tcl
STAMP_finish := flow/finish.tcl
STAMP_gds := flow/gds.py
STAMP_abstract := flow/abstract.tcl
STAMP_config_lsc_sw := flow/lsc_sw/config.mk
STAMP_config_lsc_top := flow/lsc_top/config.mk

.PHONY: FORCE
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One step of one level: $(call step,LEVEL,STEP)
step = $(MAKE) --no-print-directory -f flow/stage.mk BUILD_DIR=$(BUILD_DIR) DESIGN_CONFIG=flow/$(1)/config.mk $(2)

.PHONY: all synth floorplan place cts route final gds views handoff images routed-images checks equiv early ci signoff clean
all: place images

synth: $(SW_DIR)/1_synth.v $(TOP_DIR)/1_synth.v
floorplan: $(SW_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.odb
place: $(SW_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
cts: $(SW_DIR)/4_cts.odb $(TOP_DIR)/4_cts.odb
route: $(SW_DIR)/5_route.odb $(TOP_DIR)/5_route.odb
final: $(SW_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
gds: $(SW_DIR)/6_final.gds $(TOP_DIR)/6_final.gds
views: $(SW_DIR)/lsc_sw.lef

# Synthesis; the top takes the partition as a black box
$(BUILD_DIR)/%/1_synth.v: $(call stamp,rtl) $(call stamp,sdc) $(call stamp,config_%) $(call stamp,synth) $(call stamp,common)
	$(call step,$*,synth)

# Floorplan: outline, macros, scan flops, pins, power grid
$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/1_synth.v $(call stamp,floorplan) $(call stamp,level_%) $(call stamp,common)
	$(call step,$*,floorplan)

# Placement with scan stitching
$(BUILD_DIR)/%/3_place.odb: $(BUILD_DIR)/%/2_floorplan.odb $(call stamp,place)
	$(call step,$*,place)

# Clock tree, with setup and hold repair at both corners
$(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/3_place.odb $(call stamp,cts)
	$(call step,$*,cts)

# Global and detailed routing, antennas and fill
$(BUILD_DIR)/%/5_route.odb: $(BUILD_DIR)/%/4_cts.odb $(call stamp,route)
	$(call step,$*,route)

# Extraction, final timing, DEF and netlist
$(BUILD_DIR)/%/6_final.odb $(BUILD_DIR)/%/6_final.def $(BUILD_DIR)/%/6_final.v $(BUILD_DIR)/%/6_final.spef &: $(BUILD_DIR)/%/5_route.odb $(call stamp,finish)
	$(call step,$*,finish)

# GDS with the layouts of the cells, the SRAMs and, at the top, the partition
$(BUILD_DIR)/%/6_final.gds: $(BUILD_DIR)/%/6_final.def $(call stamp,gds)
	$(call step,$*,gds)
$(TOP_DIR)/6_final.gds: $(SW_DIR)/6_final.gds

# Partition views for the top, from the routed partition. CI places the top on views of the placed
# partition (VIEW_STAGE=3_place).
ifeq ($(MAKECMDGOALS),ci)
VIEW_STAGE ?= 3_place
endif
VIEW_STAGE ?= 6_final
SW_VIEWS := $(SW_DIR)/lsc_sw.lef $(SW_DIR)/lsc_sw_slow.lib $(SW_DIR)/lsc_sw_typ.lib $(SW_DIR)/lsc_sw_fast.lib
$(SW_VIEWS) &: $(SW_DIR)/$(VIEW_STAGE).odb $(call stamp,abstract)
	$(call step,lsc_sw,abstract VIEW_STAGE=$(VIEW_STAGE))
$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/4_cts.odb: $(SW_VIEWS)

# Pictures of the placed levels
images: runs/lsc_sw_placed.png runs/lsc_top_placed.png
runs/%_placed.png: $(BUILD_DIR)/%/3_place.odb flow/image.tcl
	$(call step,$*,image IMAGE_FILE=$@)

# Pictures of the routed levels
routed-images: runs/lsc_sw_routed.png runs/lsc_top_routed.png
runs/%_routed.png: $(BUILD_DIR)/%/6_final.def flow/image.tcl
	$(call step,$*,image IMAGE_FILE=$@ IMAGE_STAGE=6_final)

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

# Reference model: its self-check, and the committed cases against their generator
.PHONY: model
model:
	python3 model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Function checks of both levels: the lock, the design files, every bench run and the mutants
CI_THREADS ?= 4
.PHONY: function
function:
	signoff run signoff/lsc_sw.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/function_lsc_sw -j $(CI_THREADS)
	signoff run signoff/lsc_top.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/function_lsc_top -j $(CI_THREADS)

# Continuous integration: the model and function checks, both levels through placement, their floorplan
# check, the partition's proof and both levels' constraints
ci: model function $(SW_DIR)/3_place.odb checks equiv early

# Sign-off: both levels from a clean build to GDS, the sign-off command on each, then the project's own
# checks across both levels and the simulations of the final netlists. Every part runs, and the target
# fails at the end if one failed.
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_THREADS ?= 8
FLAT_MODES := func standby shift capture
FLAT_CORNERS := slow fast
ALL_MACROS := $(SW_MACROS) $(TOP_MACROS)
FLAT_LIBS_slow := $(SC_LIB_SLOW) $(call macro_libs_slow,$(ALL_MACROS))
FLAT_LIBS_fast := $(call fast_libs,$(FLAT_LIBS_slow))
SPEF_slow := slow_1p08V_125C
SPEF_fast := fast_1p32V_m40C
flat_env = MODE=$(1) CORNER=$(2) LIBS="$(FLAT_LIBS_$(2))" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(call macro_lefs,$(ALL_MACROS))" SW_NETLIST=$(SIGNOFF_DIR)/lsc_sw/layout/final.v TOP_NETLIST=$(SIGNOFF_DIR)/lsc_top/layout/final.v \
	SW_SPEF=$(SIGNOFF_DIR)/lsc_sw/parasitics/$(SPEF_$(2)).spef TOP_SPEF=$(SIGNOFF_DIR)/lsc_top/parasitics/$(SPEF_$(2)).spef
FLAT_RUN := $(PNR_EXE) -threads 4 -no_init -no_splash -exit

.PHONY: signoff own-checks clock-tree flat-timing utilization topmetal2 ir-reports
signoff:
	@[ -n "$(RUN)" ] || { echo "signoff: name the run, as in make signoff RUN=signoff-5"; exit 1; }
	rm -rf $(SW_DIR) $(TOP_DIR) $(STAMP_DIR) $(SIGNOFF_DIR) $(HANDOFF_DIR)
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) gds views
	status=0; commit=$(HANDOFF_COMMIT); \
	signoff run signoff/lsc_sw.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/lsc_sw -j $(SIGNOFF_THREADS) --record || status=1; \
	signoff run signoff/lsc_top.toml -D build=$(BUILD_DIR) -D signoff_out=$(SIGNOFF_DIR) --out $(SIGNOFF_DIR)/lsc_top -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) -k own-checks || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) NETSIM_LAYOUT=$(BUILD_DIR) NETSIM_DIR=$(BUILD_DIR)/netsim -k netsim || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) top-views-compare || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$$commit handoff || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) sdc-check || status=1; \
	exit $$status

own-checks: clock-tree flat-timing utilization topmetal2 ir-reports

# pclk insertion and skew over both levels, and clock slew, in every mode at both corners
clock_tree_run = $(call flat_env,$(1),$(2)) INSERTION_LIMIT=3.0 SKEW_LIMIT=0.6 $(FLAT_RUN) scripts/clock_tree.tcl 2>&1 \
	| tee $(SIGNOFF_DIR)/clock_tree_$(1)_$(2).log | grep '^clock_tree:' || status=1;
clock-tree:
	mkdir -p $(SIGNOFF_DIR)
	status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call clock_tree_run,$(mode),$(corner)))) exit $$status

# Flat timing across the hierarchy, worst ends into runs/
FLAT_REPORT := runs/flat_timing.rpt
flat_timing_run = $(call flat_env,$(1),$(2)) REPORT_FILE=$(FLAT_REPORT) $(FLAT_RUN) scripts/flat_timing.tcl 2>&1 \
	| tee $(SIGNOFF_DIR)/flat_timing_$(1)_$(2).log | grep '^flat_timing:' || status=1;
flat-timing:
	mkdir -p $(SIGNOFF_DIR)
	echo "# Flat timing of both levels: worst ends by mode and corner, written by scripts/flat_timing.tcl" > $(FLAT_REPORT)
	status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing_run,$(mode),$(corner)))) exit $$status

# Cells and macros of both levels over the top's core
utilization:
	LEF_FILES="$(SC_LEF) $(call macro_lefs,$(ALL_MACROS)) $(SW_DIR)/lsc_sw.lef" \
	  python3 scripts/utilization.py $(SW_DIR)/6_final.def $(TOP_DIR)/6_final.def

# TopMetal2 spacing of wide lines on the final GDS, which holds both levels
topmetal2:
	$(PYTHON_EXE) scripts/topmetal2.py $(TOP_DIR)/6_final.gds $(SW_DIR)/6_final.gds

# Static IR reports of both levels, copied for the hand-off
ir-reports:
	python3 scripts/ir_reports.py $(SIGNOFF_DIR) $(HANDOFF_DIR)

# Hand-off views of the whole top for the chip: a LEF abstract of the routed layout, and a timing view
# of each corner from the flat design of both levels with the sign-off's parasitics, each corner in a
# session of its own. The timing views need a sign-off run of both levels first.
FLAT_LIBS_typ := $(call typ_libs,$(FLAT_LIBS_slow))
SPEF_typ := typ_1p20V_25C
TOP_VIEW_CORNERS := slow typ fast
TOP_VIEWS := $(TOP_DIR)/lsc_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/lsc_top_$(corner).lib)
TOP_VIEW_LEFS := $(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(SW_DIR)/lsc_sw.lef
COMPARE_DIR := $(BUILD_DIR)/top_views

.PHONY: top-views top-views-compare
top-views: $(TOP_VIEWS)

$(TOP_DIR)/lsc_top.lef: $(TOP_DIR)/6_final.def $(SW_DIR)/lsc_sw.lef flow/top_views.tcl
	LEF_FILES="$(TOP_VIEW_LEFS)" DEF_FILE=$< VIEW_FILE=$@ $(call layout,flow/top_views.tcl,$(TOP_DIR)/top_views_lef.log)

$(TOP_DIR)/lsc_top_%.lib: $(SIGNOFF_DIR)/lsc_sw/report.json $(SIGNOFF_DIR)/lsc_top/report.json flow/top_views.tcl scripts/flat_load.tcl
	$(call flat_env,func,$*) VIEW_FILE=$@ $(call layout,flow/top_views.tcl,$(TOP_DIR)/top_views_$*.log)

# The views against flat timing of the same ports: the flat side in the router's timer, the views in
# OpenROAD's
compare_flat = $(call flat_env,func,$(1)) COMPARE_DIR=$(COMPARE_DIR) \
	$(call layout,scripts/liberty_compare.tcl,$(COMPARE_DIR)/flat_$(1).log);
compare_model = $(call flat_env,func,$(1)) COMPARE_DIR=$(COMPARE_DIR) VIEW_LIB=$(TOP_DIR)/lsc_top_$(1).lib \
	VIEW_LEF=$(TOP_DIR)/lsc_top.lef openroad -threads 4 -no_init -no_splash -exit scripts/liberty_compare.tcl 2>&1 | tee $(COMPARE_DIR)/model_$(1).log;
top-views-compare: $(TOP_VIEWS) scripts/liberty_compare.tcl
	mkdir -p $(COMPARE_DIR)
	$(foreach corner,$(TOP_VIEW_CORNERS),$(call compare_flat,$(corner)) $(call compare_model,$(corner)))
	COMPARE_DIR=$(COMPARE_DIR) COMPARE_CORNERS="$(TOP_VIEW_CORNERS)" COMPARE_TABLE=$(COMPARE_DIR)/compare.txt \
	  tclsh scripts/liberty_compare.tcl

# Hand-off folder of both levels, from what make signoff made, as in make handoff HANDOFF_RUN=signoff-5
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=12)
HANDOFF_LOGS := $(BUILD_DIR)/netsim/logs

# Copy the layout, views, netlists, parasitics and power intent, write one SDC per mode, copy the IR
# reports and the simulations with their verdicts, then list and check the folder
handoff: $(TOP_DIR)/6_final.gds $(SW_VIEWS) $(TOP_VIEWS)
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff: name the run, as in make handoff HANDOFF_RUN=signoff-5"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sim
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/lsc_top.gds
	cp $(SW_VIEWS) $(TOP_VIEWS) upf/lsc_top.upf $(HANDOFF_DIR)/
	for level in lsc_sw lsc_top; do \
	  cp $(SIGNOFF_DIR)/$$level/layout/final.v $(HANDOFF_DIR)/$$level.v; \
	  for spef in $(SIGNOFF_DIR)/$$level/parasitics/*.spef; do cp $$spef $(HANDOFF_DIR)/$${level}_$$(basename $$spef); done; \
	done
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT) $(HANDOFF_SDC)
	python3 scripts/ir_reports.py $(SIGNOFF_DIR) $(HANDOFF_DIR)
	for name in scan scan_wrong_length iso iso_power_off_early; do cp $(HANDOFF_LOGS)/$$name.log $(HANDOFF_DIR)/sim/; done
	for name in scan iso; do \
	  { grep -E '^(SCAN|ISO) (PASS|FAIL)$$' $(HANDOFF_DIR)/sim/$$name.log || true; } | tail -n 1 > $(HANDOFF_DIR)/sim/$$name.verdict; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_RUN) $(HANDOFF_COMMIT)

clean:
	rm -rf $(SW_DIR) $(TOP_DIR) $(STAMP_DIR)

# Hand-off SDC of each mode, written at the slow corner in a session of the top like the sign-off's, with
# lsc_top's sign-off netlist and SPEF and lsc_sw by its LEF and Liberty view. A second session at the fast
# corner reports whether that corner picks other reference pins.
# The sign-off reads the flow platform's copy of the cell Liberty, an older revision than the kit's, and its
# pick of reference pins follows those delays, so these sessions read the same copy. OpenROAD writes the
# files because the sign-off's helper gives the router's timer a pick of its own.
SDC_RUN := openroad -threads 4 -no_init -no_splash -exit
signoff_libs = $(subst $(KIT_REF)/sg13g2_stdcell/lib/,$(PLATFORM_DIR)/lib/,$(FLAT_LIBS_$(1)))
top_env = $(call flat_env,$(1),$(2)) LIBS="$(call signoff_libs,$(2))" SW_LEF=$(SW_DIR)/lsc_sw.lef SW_LIB=$(SW_DIR)/lsc_sw_$(2).lib
HANDOFF_SDC := $(foreach mode,$(FLAT_MODES),$(HANDOFF_DIR)/lsc_top_$(mode).sdc)

$(HANDOFF_DIR)/lsc_top_%.sdc: constraints/lsc_top_%.sdc constraints/lsc_top.sdc scripts/handoff_sdc.tcl $(SIGNOFF_DIR)/lsc_top/report.json
	mkdir -p $(@D)
	$(call top_env,$*,slow) SDC_FILE=$@ RUN_NAME=$(HANDOFF_RUN) COMMIT=$(HANDOFF_COMMIT) $(SDC_RUN) scripts/handoff_sdc.tcl \
	  > $(SIGNOFF_DIR)/handoff_sdc_$*.log 2>&1 || { tail -n 20 $(SIGNOFF_DIR)/handoff_sdc_$*.log; exit 1; }
	grep '^handoff_sdc: $*: [0-9]' $(SIGNOFF_DIR)/handoff_sdc_$*.log
	$(call top_env,$*,fast) COMPARE_PICKS=$@ $(SDC_RUN) scripts/handoff_sdc.tcl \
	  > $(SIGNOFF_DIR)/handoff_sdc_$*_fast.log 2>&1 || { tail -n 20 $(SIGNOFF_DIR)/handoff_sdc_$*_fast.log; exit 1; }
	grep '^handoff_sdc: $*: the fast corner' $(SIGNOFF_DIR)/handoff_sdc_$*_fast.log

# Each hand-off SDC read alone into the same kind of session, in every mode at both corners. Its worst setup
# and hold must lie within 2% of the shortest period of the sign-off's figures. A second reading with
# lsc_sw.v linked under u_sw must find every name, and its figures are for information.
SDC_CHECK_REPORT := runs/sdc_check.txt
sdc_check_run = $(call top_env,$(1),$(2)) PARTITION=$(3) SDC_FILE=$(HANDOFF_DIR)/lsc_top_$(1).sdc \
	REFERENCE=$(SIGNOFF_DIR)/lsc_top/report.json $(FLAT_RUN) scripts/sdc_check.tcl 2>&1 \
	| tee $(SIGNOFF_DIR)/sdc_check_$(1)_$(2)_$(3).log | grep '^sdc_check:' | tee -a $(SDC_CHECK_REPORT) || status=1;

.PHONY: sdc-check
sdc-check: $(HANDOFF_SDC) scripts/sdc_check.tcl
	echo "# Hand-off SDC of each mode against the sign-off, written by scripts/sdc_check.tcl" > $(SDC_CHECK_REPORT)
	@status=0; $(foreach partition,view netlist,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call sdc_check_run,$(mode),$(corner),$(partition))))) exit $$status

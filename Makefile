# Prowler-LSC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

BUILD_DIR ?= build

# Release 1.2, the 115 MHz grade, builds both levels with these same rules from its own sources and
# layout settings: release 1.1's RTL in build/g115_src, the settings in flow/g115, and a build folder of its
# own, as in make GRADE=g115 BUILD_DIR=build/g115 gds views after make g115-sources. Without GRADE the rules
# build release 1.0.
GRADE ?=
RELEASE ?= 1.0
GRADE_SRC := build/g115_src
ifeq ($(GRADE),g115)
RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(sort $(wildcard rtl/lsc_*.sv)))
CONFIG_ROOT := flow/g115
GRADE_FLOW := $(wildcard flow/g115/*.tcl) doc/lsc_top_pins.rst
CONFIG_SUFFIX := _g115
else ifeq ($(GRADE),low_power)
# Release 1.4 builds both levels with the same rules from its own sources (make low-power-sources first) and
# the grade's settings with its own clock tree and sizing steps in flow/low_power, as in make GRADE=low_power
# BUILD_DIR=build/low_power gds views
RTL_FILES := $(sort $(wildcard build/low_power_src/rtl/lsc_*.sv))
CONFIG_ROOT := flow/low_power
GRADE_FLOW := $(wildcard flow/g115/*.tcl flow/low_power/*.tcl) doc/lsc_top_pins.rst doc/lsc_sw_pins.rst
CONFIG_SUFFIX := _low_power
CONFIG_INCLUDES_lsc_sw := flow/g115/lsc_sw/config.mk
CONFIG_INCLUDES_lsc_top := flow/g115/lsc_top/config.mk
else ifeq ($(GRADE),1k)
# Release 2.0, the 1,024-LED derivative, builds both levels with the same rules from its own sources (make
# 1k-sources first), with its own outline and macros in flow/1k and release 1.4's steps, as in make GRADE=1k
# BUILD_DIR=build/1k gds views
RTL_FILES := $(sort $(wildcard build/1k_src/rtl/lsc_*.sv))
CONFIG_ROOT := flow/1k
GRADE_FLOW := $(wildcard flow/g115/*.tcl flow/low_power/*.tcl flow/1k/*.tcl flow/1k/*/*.tcl)
CONFIG_SUFFIX := _1k
CONFIG_INCLUDES_lsc_sw := flow/low_power/lsc_sw/config.mk flow/g115/lsc_sw/config.mk
CONFIG_INCLUDES_lsc_top := flow/low_power/lsc_top/config.mk flow/g115/lsc_top/config.mk
else
RTL_FILES ?= $(sort $(wildcard rtl/lsc_*.sv))
CONFIG_ROOT := flow
GRADE_FLOW :=
CONFIG_SUFFIX :=
endif
export RTL_FILES

include flow/settings.mk
ifeq ($(GRADE),1k)
SW_MACROS := $(DERIVATIVE_SW_MACROS)
endif
include tools/tools.mk
-include tools/bench.mk
-include tools/bench_1k.mk
-include tools/bench_low_power.mk
-include tools/netsim.mk

SW_DIR := $(BUILD_DIR)/lsc_sw
TOP_DIR := $(BUILD_DIR)/lsc_top
SIGNOFF_DIR := $(BUILD_DIR)/signoff

# Reports of a sign-off run, which make publish copies into runs/
REPORT_DIR ?= $(BUILD_DIR)/reports

# Content stamps: a stamp is rewritten only when the hash of its files changes, so a file that is touched
# but not changed rebuilds nothing
STAMP_DIR := $(BUILD_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sum
STAMP_rtl := $(RTL_FILES)
STAMP_sdc := $(wildcard constraints/*.sdc)
STAMP_common := flow/settings.mk flow/stage.mk flow/load.tcl flow/checks.tcl tools/tools.mk
STAMP_synth := tools/synth.tcl
STAMP_floorplan := flow/floorplan.tcl flow/scan_replace.tcl $(GRADE_FLOW)
STAMP_level_lsc_sw := $(wildcard flow/lsc_sw/*.tcl)
STAMP_level_lsc_top := $(wildcard flow/lsc_top/*.tcl)
STAMP_place := flow/place.tcl flow/scan_stitch.tcl $(GRADE_FLOW)
STAMP_cts := flow/cts.tcl $(GRADE_FLOW)
STAMP_route := flow/route.tcl
STAMP_finish := flow/finish.tcl
STAMP_gds := flow/gds.py
STAMP_abstract := flow/abstract.tcl
STAMP_config_lsc_sw := $(sort flow/lsc_sw/config.mk $(CONFIG_ROOT)/lsc_sw/config.mk $(CONFIG_INCLUDES_lsc_sw))
STAMP_config_lsc_top := $(sort flow/lsc_top/config.mk $(CONFIG_ROOT)/lsc_top/config.mk $(CONFIG_INCLUDES_lsc_top))

.PHONY: FORCE
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One step of one level: $(call step,LEVEL,STEP)
step = $(MAKE) --no-print-directory -f flow/stage.mk BUILD_DIR=$(BUILD_DIR) DESIGN_CONFIG=$(CONFIG_ROOT)/$(1)/config.mk $(2)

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
ifeq ($(filter 1.3 1.3.1 1.4 2.0,$(RELEASE)),)
$(SW_VIEWS) &: $(SW_DIR)/$(VIEW_STAGE).odb $(call stamp,abstract)
	$(call step,lsc_sw,abstract VIEW_STAGE=$(VIEW_STAGE))
$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/4_cts.odb: $(SW_VIEWS)
endif

# Pictures of the placed levels
images: runs/lsc_sw_placed.png runs/lsc_top_placed.png
runs/%_placed.png: $(BUILD_DIR)/%/3_place.odb flow/image.tcl
	$(call step,$*,image IMAGE_FILE=$@)

# Pictures of the routed levels
routed-images: runs/lsc_sw_routed.png runs/lsc_top_routed.png
runs/%_routed.png: $(BUILD_DIR)/%/6_final.def flow/image.tcl
	$(call step,$*,image IMAGE_FILE=$@ IMAGE_STAGE=6_final)

# Pictures of the grade's routed levels, as in make GRADE=g115 BUILD_DIR=build/g115 g115-images
.PHONY: g115-images
g115-images: $(SW_DIR)/6_final.def $(TOP_DIR)/6_final.def flow/image.tcl
	$(call step,lsc_sw,image IMAGE_FILE=runs/lsc_sw_g115_routed.png IMAGE_STAGE=6_final)
	$(call step,lsc_top,image IMAGE_FILE=runs/lsc_top_g115_routed.png IMAGE_STAGE=6_final)

# Pictures of the derivative's routed levels, as in make GRADE=1k BUILD_DIR=build/1k 1k-images
.PHONY: 1k-images
1k-images: $(SW_DIR)/6_final.def $(TOP_DIR)/6_final.def flow/image.tcl
	$(call step,lsc_sw,image IMAGE_FILE=runs/lsc_sw_1k_routed.png IMAGE_STAGE=6_final)
	$(call step,lsc_top,image IMAGE_FILE=runs/lsc_top_1k_routed.png IMAGE_STAGE=6_final)

# Floorplan and scan targets of the placed levels
CHECK_LEFS := $(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(SW_MACROS) $(TOP_MACROS)) $(SW_DIR)/lsc_sw.lef
# The derivative's plan keeps an east leg of about 365 um beside the partition
CHECK_ENV := $(if $(filter 1k,$(GRADE)),EAST_LEG_MIN=360)
checks: $(SW_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	LEVEL=lsc_sw BUILD_DIR=$(BUILD_DIR) LEF_FILES="$(CHECK_LEFS)" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=lsc_top BUILD_DIR=$(BUILD_DIR) LEF_FILES="$(CHECK_LEFS)" $(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Probe of the channel check: a channel of 100 um, wider than any release's, must fail
.PHONY: checks-probe
checks-probe: $(TOP_DIR)/3_place.odb
	if LEVEL=lsc_top BUILD_DIR=$(BUILD_DIR) LEF_FILES="$(CHECK_LEFS)" CHANNEL_MIN=100 openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(TOP_DIR)/check_floorplan_probe.log 2>&1; then \
	  echo "checks-probe: a 100 um channel passed FAIL"; exit 1; \
	fi
	grep -q "^FAIL channel of" $(TOP_DIR)/check_floorplan_probe.log
	echo "checks-probe: a 100 um channel fails, as it must"

# Placed partition netlist against the RTL
equiv: $(SW_DIR)/3_place.odb
	$(call equiv,lsc_sw,$(SW_DIR)/3_place.v,$(SW_DIR)/equiv,$(SC_LIB_SLOW) $(call macro_libs_slow,$(SW_MACROS)),pclk)

# Constraints and taps of both levels
early: $(SW_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	signoff run signoff/lsc_sw$(CONFIG_SUFFIX).toml -D build=$(BUILD_DIR) --early $(SW_DIR)/3_place.def
	signoff run signoff/lsc_top$(CONFIG_SUFFIX).toml -D build=$(BUILD_DIR) --early $(TOP_DIR)/3_place.def

# Reference model: its self-check, and the committed cases against their generator
.PHONY: model
model:
	python3 model/test_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Function checks of both levels: the lock, the design files and every bench run of every release (release
# 1.0 on rtl/, release 1.1's top, releases 1.2 and 1.3 on the grade's sources and bench, release 1.3.1 and
# release 1.4 on their own patched sources), and of release 2.0 with its mutants. The RTL of releases 1.0 to
# 1.4 no longer changes, so their mutants, layouts and port comparison run in make signoff alone.
CI_THREADS ?= 4
RELEASE_CONFIGS := lsc_sw lsc_top lsc_top_eco lsc_sw_g115 lsc_top_g115 lsc_sw_spares lsc_top_spares lsc_sw_metal_eco \
	lsc_top_metal_eco lsc_sw_low_power lsc_top_low_power
.PHONY: function
function: eco-sources g115-sources metal-eco-sources low-power-sources 1k-sources
	$(foreach config,$(RELEASE_CONFIGS),signoff run signoff/$(config).toml --only lock,design,bench \
	  --out $(BUILD_DIR)/signoff/function_$(config) -j $(CI_THREADS);)
	signoff run signoff/lsc_sw_1k.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/function_lsc_sw_1k -j $(CI_THREADS)
	signoff run signoff/lsc_top_1k.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/function_lsc_top_1k -j $(CI_THREADS)

# Continuous integration: the model and function checks, then release 2.0's levels through placement, with
# the partition's views of its placement, their floorplan check, the partition's proof and both levels'
# constraints
ci: model function 1k-ci

.PHONY: 1k-ci
1k-ci: 1k-sources
	$(MAKE) --no-print-directory GRADE=1k BUILD_DIR=$(BUILD_DIR)/1k/base VIEW_STAGE=3_place \
	  $(BUILD_DIR)/1k/base/lsc_sw/3_place.odb checks equiv early

# Release 1.1: the status-event fix as a functional ECO on release 1.0's routed top, in its own
# makefile (flow/eco/eco.mk), which holds no rule for release 1.0's files. The patches in eco/ apply to a
# copy of the sources in build/eco_src, and the ECO's layout goes to $(BUILD_DIR)/eco.
ECO_DIR := $(BUILD_DIR)/eco
ECO_MAKE = $(MAKE) --no-print-directory -f flow/eco/eco.mk BUILD_DIR=$(BUILD_DIR)

.PHONY: eco-sources eco eco-equiv eco-bench-on-1.0
eco-sources eco eco-equiv eco-bench-on-1.0:
	$(ECO_MAKE) $@

# Here the ECO's layout files only have to exist, so that no rule of release 1.0's flow applies to them
ECO_LAYOUT_FILES := $(addprefix $(ECO_DIR)/lsc_top/,1_synth.v 5_route.odb 6_final.odb 6_final.def 6_final.v 6_final.spef \
	6_final.gds scan_chains.txt)
$(ECO_LAYOUT_FILES):
	@[ -e $@ ] || { echo "make: $@ is missing, run make eco first"; exit 1; }

# Release 1.3: spare sets added to release 1.2's routed layouts of both levels, in their own makefile
# (flow/spares/spares.mk), which holds no rule for release 1.2's files. The layout goes to
# $(BUILD_DIR)/spares, and the own checks of the spares are in flow/spares/checks.mk.
SPARES_MAKE = $(MAKE) --no-print-directory -f flow/spares/spares.mk BUILD_DIR=$(BUILD_DIR)

.PHONY: spares
spares:
	$(SPARES_MAKE) $@

# Release 1.3.1: the metal-only change on release 1.3's routed layouts of both levels, in its own makefile
# (flow/metal_eco/metal_eco.mk), which holds no rule for release 1.3's files. The patches in eco/metal_eco
# apply to a copy of release 1.3's sources in build/metal_eco_src, and the layout goes to
# $(BUILD_DIR)/metal_eco.
METAL_ECO_MAKE = $(MAKE) --no-print-directory -f flow/metal_eco/metal_eco.mk BUILD_DIR=$(BUILD_DIR)

.PHONY: metal-eco-sources metal-eco-bench-on-1.3 metal-eco
metal-eco-sources: g115-sources
	$(METAL_ECO_MAKE) $@
metal-eco: metal-eco-sources
	$(METAL_ECO_MAKE) $@
metal-eco-bench-on-1.3: g115-sources
	$(METAL_ECO_MAKE) $@

# In release 1.3's own checks (BUILD_DIR=.../spares) the layout files only have to exist, so that no rule
# of the flow applies to them
ifeq ($(RELEASE),1.3)
SPARE_LAYOUT_FILES := $(foreach level,lsc_sw lsc_top,$(addprefix $(BUILD_DIR)/$(level)/,5_route.odb 6_final.odb 6_final.def \
	6_final.v 6_final.spef 6_final.gds scan_chains.txt)) $(SW_VIEWS)
$(SPARE_LAYOUT_FILES):
	@[ -e $@ ] || { echo "make: $@ is missing, run make spares first"; exit 1; }
endif

# The same in release 1.3.1's own checks (BUILD_DIR=.../metal_eco), which also run the checks of the change
# (flow/metal_eco/checks.mk) against release 1.3's layouts in the spare build beside it: the mask list, the
# spare report and the census of spares used
ifeq ($(RELEASE),1.3.1)
METAL_ECO_CHECKS := masks metal-eco-spare-report metal-eco-census
.PHONY: $(METAL_ECO_CHECKS)
$(METAL_ECO_CHECKS):
	$(MAKE) --no-print-directory -f flow/metal_eco/metal_eco.mk BUILD_DIR=$(patsubst %/metal_eco,%,$(BUILD_DIR)) \
	  METAL_ECO_DIR=$(BUILD_DIR) START_DIR=$(patsubst %/metal_eco,%/spares,$(BUILD_DIR)) REPORT_DIR=$(REPORT_DIR) \
	  METAL_ECO_CHECK_DIR=$(BUILD_DIR)/checks $@
METAL_ECO_LAYOUT_FILES := $(foreach level,lsc_sw lsc_top,$(addprefix $(BUILD_DIR)/$(level)/,5_route.odb 6_final.odb 6_final.def \
	6_final.v 6_final.spef 6_final.gds scan_chains.txt)) $(SW_VIEWS)
$(METAL_ECO_LAYOUT_FILES):
	@[ -e $@ ] || { echo "make: $@ is missing, run make metal-eco first"; exit 1; }
endif

# The same in release 1.4's own checks (BUILD_DIR=.../low_power), whose layout is the spare step's on release
# 1.4's layout from RTL in its base/ folder
ifeq ($(RELEASE),1.4)
LOW_POWER_LAYOUT_FILES := $(foreach level,lsc_sw lsc_top,$(addprefix $(BUILD_DIR)/$(level)/,5_route.odb 6_final.odb 6_final.def \
	6_final.v 6_final.spef 6_final.gds scan_chains.txt)) $(SW_VIEWS)
$(LOW_POWER_LAYOUT_FILES):
	@[ -e $@ ] || { echo "make: $@ is missing, run make low-power first"; exit 1; }
endif
# The same in release 2.0's own checks (BUILD_DIR=.../1k), whose layout is the spare step's on the
# derivative's layout from RTL in its base/ folder
ifeq ($(RELEASE),2.0)
DERIVATIVE_LAYOUT_FILES := $(foreach level,lsc_sw lsc_top,$(addprefix $(BUILD_DIR)/$(level)/,5_route.odb 6_final.odb 6_final.def \
	6_final.v 6_final.spef 6_final.gds scan_chains.txt)) $(SW_VIEWS)
$(DERIVATIVE_LAYOUT_FILES):
	@[ -e $@ ] || { echo "make: $@ is missing, run make 1k-layout first"; exit 1; }
endif
-include flow/spares/checks.mk

# Workload power: the breakdown of a signed-off release, and the power of placed levels
include flow/power.mk
include tools/placed_power.mk

# Release 1.4's port comparison with release 1.3.1, the SRAM access count of the workload run and the standby
# power of the VDD domain, each with its probe, in makefiles of their own
.PHONY: low-power-compare low-power-compare-self low-power-compare-probe macro-access macro-access-probe standby-power \
	standby-power-probe
low-power-compare low-power-compare-self low-power-compare-probe:
	$(MAKE) --no-print-directory -f tools/port_compare.mk BUILD_DIR=$(BUILD_DIR) $@
macro-access macro-access-probe standby-power standby-power-probe:
	$(MAKE) --no-print-directory -f tools/power_sim.mk BUILD_DIR=$(BUILD_DIR) $@

# Sign-off: both levels from a clean build to GDS, the sign-off command on each, then the project's own
# checks across both levels and the simulations of the final netlists. Every part runs, and the target
# fails at the end if one failed.

# The top that the own checks, views and hand-off read: release 1.0's by default, the ECO's with
# RELEASE=1.1
ifeq ($(RELEASE),1.1)
LAYOUT_ROOT := $(BUILD_DIR)/eco
TOP_SIGNOFF_NAME := lsc_top_eco
TOP_SDC := lsc_top_eco
RUNS_SUFFIX := _1.1
SHIFT_VIEW_CORNERS := slow fast
RELEASE_SOURCES := build/eco_src
CLOCK_SLEW_ENV := CLOCK_SLEW_LIMIT=$(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/lsc_top_clock_slew.sdc) \
	NEW_SINKS="src_err_pending* coef_err_pending* u_return_sync.* u_ahb_rst_sync.* u_ahb.ahb_reset_done*"
else ifeq ($(RELEASE),1.2)
# Release 1.2 runs in the grade's own build folder (BUILD_DIR=.../g115, GRADE=g115), where lsc_top is the
# grade's top; its clock check also holds each SRAM's clock to its read-data registers at all 12 macros
LAYOUT_ROOT := $(BUILD_DIR)
TOP_SIGNOFF_NAME := lsc_top
TOP_SDC := lsc_top_g115
RUNS_SUFFIX := _1.2
SHIFT_VIEW_CORNERS := slow fast
RELEASE_SOURCES := $(GRADE_SRC)
CLOCK_SLEW_ENV := CLOCK_SLEW_LIMIT=$(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/lsc_top_g115.sdc) \
	MACRO_CLOCKS=12
NETSIM_PERIOD_SETTING := NETSIM_PERIOD=8.695
else ifeq ($(RELEASE),1.3)
# Release 1.3 runs in the spare build (BUILD_DIR=.../spares, GRADE=g115) with release 1.2's checks
LAYOUT_ROOT := $(BUILD_DIR)
TOP_SIGNOFF_NAME := lsc_top
TOP_SDC := lsc_top_g115
RUNS_SUFFIX := _1.3
SHIFT_VIEW_CORNERS := slow fast
RELEASE_SOURCES := $(GRADE_SRC)
CLOCK_SLEW_ENV := CLOCK_SLEW_LIMIT=$(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/lsc_top_g115.sdc) \
	MACRO_CLOCKS=12
NETSIM_PERIOD_SETTING := NETSIM_PERIOD=8.695
else ifeq ($(RELEASE),1.3.1)
# Release 1.3.1 runs in the metal change's build (BUILD_DIR=.../metal_eco, GRADE=g115) with release 1.3's checks, on its own
# patched sources
LAYOUT_ROOT := $(BUILD_DIR)
TOP_SIGNOFF_NAME := lsc_top
TOP_SDC := lsc_top_g115
RUNS_SUFFIX := _1.3.1
SHIFT_VIEW_CORNERS := slow fast
RELEASE_SOURCES := build/metal_eco_src
CLOCK_SLEW_ENV := CLOCK_SLEW_LIMIT=$(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/lsc_top_g115.sdc) \
	MACRO_CLOCKS=12
NETSIM_PERIOD_SETTING := NETSIM_PERIOD=8.695
else ifeq ($(RELEASE),1.4)
# Release 1.4 runs in its own build (BUILD_DIR=.../low_power, GRADE=low_power) with release 1.3.1's checks;
# its netlist simulations are release 1.3.1's gate-level benches around release 1.4's bench, which has the port
# rule tests
LAYOUT_ROOT := $(BUILD_DIR)
TOP_SIGNOFF_NAME := lsc_top
TOP_SDC := lsc_top_g115
RUNS_SUFFIX := _1.4
SHIFT_VIEW_CORNERS := slow fast
RELEASE_SOURCES := build/low_power_src
CLOCK_SLEW_ENV := CLOCK_SLEW_LIMIT=$(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/lsc_top_g115.sdc) \
	MACRO_CLOCKS=12
NETSIM_PERIOD_SETTING := NETSIM_PERIOD=8.695
else ifeq ($(RELEASE),2.0)
# Release 2.0 runs in its own build (BUILD_DIR=.../1k, GRADE=1k) with release 1.4's checks, on its own
# sources, bench and gate-level benches
LAYOUT_ROOT := $(BUILD_DIR)
TOP_SIGNOFF_NAME := lsc_top
TOP_SDC := lsc_top_1k
RUNS_SUFFIX := _2.0
SHIFT_VIEW_CORNERS := slow fast
RELEASE_SOURCES := build/1k_src
CLOCK_SLEW_ENV := CLOCK_SLEW_LIMIT=$(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' constraints/lsc_top_1k.sdc) \
	MACRO_CLOCKS=12
NETSIM_PERIOD_SETTING := NETSIM_PERIOD=8.695 NETSIM_ISO_WIDTH=1024 NETSIM_ISO_STANDBY=1 NETSIM_SW_SRAMS="$(DERIVATIVE_SW_MACROS)"
# Further gate-level logs of the release for the hand-off, by name in the netsim log folder, each of which
# must end with its pass: the isolation bench's own standby run
HANDOFF_SIM_LOGS := iso_standby
else
LAYOUT_ROOT := $(BUILD_DIR)
TOP_SIGNOFF_NAME := lsc_top
TOP_SDC := lsc_top
RUNS_SUFFIX :=
SHIFT_VIEW_CORNERS :=
RELEASE_SOURCES := .
CLOCK_SLEW_ENV :=
endif
TOP_LAYOUT := $(LAYOUT_ROOT)/lsc_top
TOP_SIGNOFF := $(SIGNOFF_DIR)/$(TOP_SIGNOFF_NAME)
NETSIM_OUT := $(LAYOUT_ROOT)/netsim
HANDOFF_DIR ?= $(BUILD_DIR)/handoff/$(RELEASE)
SIGNOFF_THREADS ?= 8
FLAT_MODES := func standby shift capture
FLAT_CORNERS := slow fast
ALL_MACROS := $(SW_MACROS) $(TOP_MACROS)
FLAT_LIBS_slow := $(SC_LIB_SLOW) $(call macro_libs_slow,$(ALL_MACROS))
FLAT_LIBS_fast := $(call fast_libs,$(FLAT_LIBS_slow))
SPEF_slow := slow_1p08V_125C
SPEF_fast := fast_1p32V_m40C
flat_env = MODE=$(1) CORNER=$(2) LIBS="$(FLAT_LIBS_$(2))" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	MACRO_LEFS="$(call macro_lefs,$(ALL_MACROS))" SW_NETLIST=$(SIGNOFF_DIR)/lsc_sw/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	SW_SPEF=$(SIGNOFF_DIR)/lsc_sw/parasitics/$(SPEF_$(2)).spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(SPEF_$(2)).spef \
	SDC_PREFIX=$(TOP_SDC)
FLAT_RUN := $(PNR_EXE) -threads 4 -no_init -no_splash -exit

# Release 1.0's layout as signed off, which the ECO and every later step must leave as it is
RELEASE_1_0_FILES = $(foreach level,lsc_sw lsc_top,$(addprefix $(BUILD_DIR)/$(level)/,6_final.odb 6_final.def 6_final.gds 6_final.v)) \
	$(SW_VIEWS)

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.3.1 signoff-1.4 signoff-2.0 publish own-checks clock-tree flat-timing utilization topmetal2 ir-reports

# Releases that a sign-off run covers, and whether its sign-off commands rewrite runs/signoff.csv (RECORD=1,
# while working; a release run leaves it alone and writes only under the build folder)
RELEASES ?= 1.0 1.1 1.2 1.3 1.3.1 1.4 2.0
RECORD ?=
SIGNOFF_FLAGS = -j $(SIGNOFF_THREADS) $(if $(filter 1,$(RECORD)),--record)
G115_DIR := $(BUILD_DIR)/g115
G115_MAKE = $(MAKE) --no-print-directory GRADE=g115 BUILD_DIR=$(G115_DIR) REPORT_DIR=$(REPORT_DIR)
SPARE_BUILD := $(BUILD_DIR)/spares
SPARES_CHECK_MAKE = $(MAKE) --no-print-directory GRADE=g115 RELEASE=1.3 BUILD_DIR=$(SPARE_BUILD) REPORT_DIR=$(REPORT_DIR)
METAL_ECO_BUILD := $(BUILD_DIR)/metal_eco
METAL_ECO_RTL_FILES := $(patsubst rtl/%,build/metal_eco_src/rtl/%,$(sort $(wildcard rtl/lsc_*.sv)))
METAL_ECO_CHECK_MAKE = $(MAKE) --no-print-directory GRADE=g115 RELEASE=1.3.1 BUILD_DIR=$(METAL_ECO_BUILD) REPORT_DIR=$(REPORT_DIR) \
	RTL_FILES="$(METAL_ECO_RTL_FILES)"

LOW_POWER_BUILD := $(BUILD_DIR)/low_power
LOW_POWER_BASE := $(LOW_POWER_BUILD)/base
LOW_POWER_RTL_FILES = $(sort $(wildcard build/low_power_src/rtl/lsc_*.sv))
LOW_POWER_CHECK_MAKE = $(MAKE) --no-print-directory GRADE=low_power RELEASE=1.4 BUILD_DIR=$(LOW_POWER_BUILD) REPORT_DIR=$(REPORT_DIR)

# Release 1.4's layout as signed off, which release 2.0 leaves as it is
RELEASE_1_4_FILES = $(foreach level,lsc_sw lsc_top,$(addprefix $(LOW_POWER_BUILD)/$(level)/,6_final.odb 6_final.def 6_final.gds \
	6_final.v scan_chains.txt)) $(addprefix $(LOW_POWER_BUILD)/lsc_sw/,lsc_sw.lef lsc_sw_slow.lib lsc_sw_typ.lib lsc_sw_fast.lib)

# Release 1.3.1's layout as signed off, which release 1.4's frozen check reads
RELEASE_1_3_1_FILES = $(foreach level,lsc_sw lsc_top,$(addprefix $(METAL_ECO_BUILD)/$(level)/,6_final.odb 6_final.def 6_final.gds \
	6_final.v scan_chains.txt)) $(addprefix $(METAL_ECO_BUILD)/lsc_sw/,lsc_sw.lef lsc_sw_slow.lib lsc_sw_typ.lib lsc_sw_fast.lib)

# Release 1.3's layout as signed off, which release 1.3.1's metal change only reads
RELEASE_1_3_FILES = $(foreach level,lsc_sw lsc_top,$(addprefix $(SPARE_BUILD)/$(level)/,6_final.odb 6_final.def 6_final.gds 6_final.v \
	scan_chains.txt)) $(addprefix $(SPARE_BUILD)/lsc_sw/,lsc_sw.lef lsc_sw_slow.lib lsc_sw_typ.lib lsc_sw_fast.lib)

# Release 1.2's layout as signed off, which release 1.3's spare steps only read
RELEASE_1_2_FILES = $(foreach level,lsc_sw lsc_top,$(addprefix $(G115_DIR)/$(level)/,6_final.odb 6_final.def 6_final.gds 6_final.v \
	scan_chains.txt)) $(addprefix $(G115_DIR)/lsc_sw/,lsc_sw.lef lsc_sw_slow.lib lsc_sw_typ.lib lsc_sw_fast.lib)

signoff:
	@[ -n "$(RUN)" ] || { echo "signoff: name the run, as in make signoff RUN=signoff-8"; exit 1; }
	@[ -z "$$(git status --porcelain)" ] || [ "$(RECORD)" = 1 ] || \
	  { echo "signoff: the tree has changes; a release run starts from a clean tree at a commit"; exit 1; }
	rm -rf $(REPORT_DIR)
	mkdir -p $(REPORT_DIR)
	git describe --always --dirty --abbrev=12 > $(REPORT_DIR)/commit.txt
	status=0; commit=$$(cat $(REPORT_DIR)/commit.txt); \
	$(foreach release,$(RELEASES),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) RUN=$(RUN) SIGNOFF_COMMIT=$$commit \
	  signoff-$(release) || status=1;) \
	echo "signoff: run $(RUN) of releases $(RELEASES) at $$commit, reports in $(REPORT_DIR); make publish copies them"; \
	exit $$status

# Release 1.0: both levels from a clean build to GDS, the sign-off command on each, the own checks
signoff-1.0:
	rm -rf $(SW_DIR) $(TOP_DIR) $(STAMP_DIR) $(SIGNOFF_DIR)/lsc_sw $(SIGNOFF_DIR)/lsc_top $(BUILD_DIR)/handoff/1.0 $(ECO_DIR)
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) gds views
	status=0; \
	signoff run signoff/lsc_sw.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/lsc_sw $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lsc_top.toml -D build=$(BUILD_DIR) -D signoff_out=$(SIGNOFF_DIR) --out $(SIGNOFF_DIR)/lsc_top $(SIGNOFF_FLAGS) || status=1; \
	sha256sum $(RELEASE_1_0_FILES) > $(SIGNOFF_DIR)/release_1.0.sha; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) RELEASE=1.0 HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(SIGNOFF_COMMIT) release-checks || status=1; \
	exit $$status

# Release 1.1: the ECO on release 1.0's signed-off top, its sign-off and own checks; release 1.0's layout
# must be the same afterwards
signoff-1.1:
	rm -rf $(ECO_DIR) $(SIGNOFF_DIR)/lsc_top_eco $(BUILD_DIR)/handoff/1.1
	status=0; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) eco eco-equiv || status=1; \
	signoff run signoff/lsc_top_eco.toml -D build=$(BUILD_DIR) -D signoff_out=$(SIGNOFF_DIR) --out $(SIGNOFF_DIR)/lsc_top_eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) RELEASE=1.1 HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(SIGNOFF_COMMIT) release-checks || status=1; \
	sha256sum --quiet -c $(SIGNOFF_DIR)/release_1.0.sha || { echo "signoff: release 1.0's layout changed after its sign-off FAIL"; status=1; }; \
	exit $$status

# Release 1.2, the 115 MHz grade: both levels from the grade's sources in a build folder of their own, both
# netlists proved equal to the grade's RTL, the sign-off command on each, the own checks
signoff-1.2:
	rm -rf $(G115_DIR) $(BUILD_DIR)/handoff/1.2
	$(MAKE) --no-print-directory g115-sources
	$(G115_MAKE) gds views
	status=0; \
	$(G115_MAKE) final-equiv || status=1; \
	signoff run signoff/lsc_sw_g115.toml -D build=$(G115_DIR) --out $(G115_DIR)/signoff/lsc_sw $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lsc_top_g115.toml -D build=$(G115_DIR) -D signoff_out=$(G115_DIR)/signoff --out $(G115_DIR)/signoff/lsc_top \
	  $(SIGNOFF_FLAGS) || status=1; \
	$(G115_MAKE) RELEASE=1.2 HANDOFF_DIR=$(BUILD_DIR)/handoff/1.2 HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(SIGNOFF_COMMIT) release-checks || status=1; \
	sha256sum $(RELEASE_1_2_FILES) > $(G115_DIR)/signoff/release_1.2.sha; \
	exit $$status

# Release 1.3: spare sets on release 1.2's routed layouts, both netlists proved equal to release 1.1's RTL, the
# sign-off command on each level, release 1.2's own checks and the spare checks; release 1.2's layout must be
# the same afterwards
signoff-1.3:
	@[ -s $(G115_DIR)/signoff/release_1.2.sha ] || { echo "signoff-1.3: release 1.2 has no sign-off in $(G115_DIR), run signoff-1.2 first"; exit 1; }
	rm -rf $(SPARE_BUILD) $(BUILD_DIR)/handoff/1.3
	$(SPARES_MAKE) spares
	status=0; \
	$(SPARES_CHECK_MAKE) final-equiv || status=1; \
	signoff run signoff/lsc_sw_spares.toml -D build=$(SPARE_BUILD) -D start=$(G115_DIR) --out $(SPARE_BUILD)/signoff/lsc_sw \
	  $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lsc_top_spares.toml -D build=$(SPARE_BUILD) -D start=$(G115_DIR) -D signoff_out=$(SPARE_BUILD)/signoff \
	  --out $(SPARE_BUILD)/signoff/lsc_top $(SIGNOFF_FLAGS) || status=1; \
	$(SPARES_CHECK_MAKE) HANDOFF_DIR=$(BUILD_DIR)/handoff/1.3 HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(SIGNOFF_COMMIT) release-checks || status=1; \
	sha256sum --quiet -c $(G115_DIR)/signoff/release_1.2.sha || { echo "signoff: release 1.2's layout changed after its sign-off FAIL"; status=1; }; \
	sha256sum $(RELEASE_1_3_FILES) > $(SPARE_BUILD)/signoff/release_1.3.sha; \
	exit $$status

# Release 1.3.1: the metal-only change on release 1.3's routed layouts, both netlists proved equal to release
# 1.3.1's RTL, the sign-off command on each level, release 1.3's own checks with the mask list and the spare
# report of the change; release 1.3's layout must be the same afterwards
signoff-1.3.1:
	@[ -s $(SPARE_BUILD)/signoff/release_1.3.sha ] || { echo "signoff-1.3.1: release 1.3 has no sign-off in $(SPARE_BUILD), run signoff-1.3 first"; exit 1; }
	rm -rf $(METAL_ECO_BUILD) $(BUILD_DIR)/handoff/1.3.1
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) metal-eco
	status=0; \
	$(METAL_ECO_CHECK_MAKE) final-equiv || status=1; \
	signoff run signoff/lsc_sw_metal_eco.toml -D build=$(METAL_ECO_BUILD) -D start=$(SPARE_BUILD) --out $(METAL_ECO_BUILD)/signoff/lsc_sw \
	  $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lsc_top_metal_eco.toml -D build=$(METAL_ECO_BUILD) -D start=$(SPARE_BUILD) -D signoff_out=$(METAL_ECO_BUILD)/signoff \
	  --out $(METAL_ECO_BUILD)/signoff/lsc_top $(SIGNOFF_FLAGS) || status=1; \
	$(METAL_ECO_CHECK_MAKE) HANDOFF_DIR=$(BUILD_DIR)/handoff/1.3.1 HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(SIGNOFF_COMMIT) release-checks || status=1; \
	sha256sum --quiet -c $(SPARE_BUILD)/signoff/release_1.3.sha || { echo "signoff: release 1.3's layout changed after its sign-off FAIL"; status=1; }; \
	sha256sum $(RELEASE_1_3_1_FILES) > $(METAL_ECO_BUILD)/signoff/release_1.3.1.sha; \
	exit $$status

# Release 1.4: both levels from release 1.4's RTL with the grade's floorplan and release 1.4's clock tree and
# sizing steps, spare sets as release 1.3's, both netlists proved equal to release 1.4's RTL, the sign-off
# command on each level, release 1.3.1's own checks and release 1.4's power and port comparison; release
# 1.3.1's layout, which release 1.4's frozen check reads, must be the same afterwards
signoff-1.4:
	@[ -s $(METAL_ECO_BUILD)/signoff/release_1.3.1.sha ] || { echo "signoff-1.4: release 1.3.1 has no sign-off in $(METAL_ECO_BUILD), run signoff-1.3.1 first"; exit 1; }
	rm -rf $(LOW_POWER_BUILD) $(BUILD_DIR)/handoff/1.4
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) low-power
	status=0; \
	$(LOW_POWER_CHECK_MAKE) final-equiv || status=1; \
	signoff run signoff/lsc_sw_low_power.toml -D build=$(LOW_POWER_BUILD) -D base=$(LOW_POWER_BASE) -D start=$(METAL_ECO_BUILD) \
	  --out $(LOW_POWER_BUILD)/signoff/lsc_sw $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lsc_top_low_power.toml -D build=$(LOW_POWER_BUILD) -D base=$(LOW_POWER_BASE) -D start=$(METAL_ECO_BUILD) \
	  -D signoff_out=$(LOW_POWER_BUILD)/signoff --out $(LOW_POWER_BUILD)/signoff/lsc_top $(SIGNOFF_FLAGS) || status=1; \
	$(LOW_POWER_CHECK_MAKE) HANDOFF_DIR=$(BUILD_DIR)/handoff/1.4 HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(SIGNOFF_COMMIT) release-checks || status=1; \
	sha256sum --quiet -c $(METAL_ECO_BUILD)/signoff/release_1.3.1.sha || { echo "signoff: release 1.3.1's layout changed after its sign-off FAIL"; status=1; }; \
	sha256sum $(RELEASE_1_4_FILES) > $(LOW_POWER_BUILD)/signoff/release_1.4.sha; \
	exit $$status

# Release 2.0: both levels from the derivative's RTL with its own outline in build/1k/base, spare sets as
# release 1.3's into build/1k, both netlists proved equal to its RTL, the sign-off command on each level in
# every mode, release 1.4's own checks and the hand-off; release 1.4's layout must be the same afterwards
DERIVATIVE_BUILD := $(BUILD_DIR)/1k
DERIVATIVE_CHECK_MAKE = $(MAKE) --no-print-directory GRADE=1k RELEASE=2.0 BUILD_DIR=$(DERIVATIVE_BUILD) REPORT_DIR=$(REPORT_DIR)
signoff-2.0:
	@[ -s $(LOW_POWER_BUILD)/signoff/release_1.4.sha ] || { echo "signoff-2.0: release 1.4 has no sign-off in $(LOW_POWER_BUILD), run signoff-1.4 first"; exit 1; }
	rm -rf $(DERIVATIVE_BUILD) $(BUILD_DIR)/handoff/2.0
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) 1k-layout
	status=0; \
	$(DERIVATIVE_CHECK_MAKE) final-equiv || status=1; \
	signoff run signoff/lsc_sw_1k.toml -D build=$(DERIVATIVE_BUILD) -D base=$(DERIVATIVE_BUILD)/base --out $(DERIVATIVE_BUILD)/signoff/lsc_sw \
	  $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/lsc_top_1k.toml -D build=$(DERIVATIVE_BUILD) -D base=$(DERIVATIVE_BUILD)/base \
	  -D signoff_out=$(DERIVATIVE_BUILD)/signoff --out $(DERIVATIVE_BUILD)/signoff/lsc_top $(SIGNOFF_FLAGS) || status=1; \
	$(DERIVATIVE_CHECK_MAKE) HANDOFF_DIR=$(BUILD_DIR)/handoff/2.0 HANDOFF_RUN=$(RUN) HANDOFF_COMMIT=$(SIGNOFF_COMMIT) release-checks || status=1; \
	sha256sum --quiet -c $(LOW_POWER_BUILD)/signoff/release_1.4.sha || { echo "signoff: release 1.4's layout changed after its sign-off FAIL"; status=1; }; \
	exit $$status

# Copy a sign-off run's reports into runs/, and release 1.1's pin table into doc/, as in make publish
# RUN=signoff-8; the run's commit is checked against the reports' own
publish:
	@[ -n "$(RUN)" ] || { echo "publish: name the run, as in make publish RUN=signoff-8"; exit 1; }
	@[ -f $(REPORT_DIR)/commit.txt ] || { echo "publish: $(REPORT_DIR) holds no run's reports"; exit 1; }
	for report in $(REPORT_DIR)/*.rpt $(REPORT_DIR)/*.txt; do \
	  [ "$$(basename $$report)" = commit.txt ] || cp $$report runs/; \
	done
	if [ -f $(REPORT_DIR)/lsc_top_pins.rst ]; then cp $(REPORT_DIR)/lsc_top_pins.rst doc/; fi
	for table in $(REPORT_DIR)/lsc_top_pins_1.*.rst; do [ ! -f $$table ] || cp $$table runs/; done
	for table in $(REPORT_DIR)/lsc_top_pins_2.*.rst; do [ ! -f $$table ] || cp $$table runs/; done
	echo "publish: reports of run $(RUN) at $$(cat $(REPORT_DIR)/commit.txt) copied"

# Both netlists of the grade's final layout against its RTL, the partition and the SRAMs at their pins
.PHONY: final-equiv
final-equiv: $(SW_DIR)/6_final.v $(TOP_DIR)/6_final.v
	$(call equiv,lsc_sw,$(SW_DIR)/6_final.v,$(SW_DIR)/equiv_final,$(SC_LIB_SLOW) $(call macro_libs_slow,$(SW_MACROS)),pclk)
	BLACKBOXES=lsc_sw $(call equiv,lsc_top,$(TOP_DIR)/6_final.v,$(TOP_DIR)/equiv_final,$(SC_LIB_SLOW) \
	  $(call macro_libs_slow,$(TOP_MACROS)) $(SW_DIR)/lsc_sw_slow.lib,pclk hclk)

# The project's own checks, the netlist simulations, the top's views and the hand-off folder of one
# release, as in make release-checks RELEASE=1.1 HANDOFF_RUN=signoff-6. Every part runs, and the target
# fails at the end if one failed.
.PHONY: release-checks
release-checks:
	status=0; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) -k own-checks || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) NETSIM_LAYOUT=$(LAYOUT_ROOT) NETSIM_DIR=$(NETSIM_OUT) \
	  NETSIM_TB=$(RELEASE_SOURCES)/tb NETSIM_CASES=$(RELEASE_SOURCES)/tests/cases $(NETSIM_PERIOD_SETTING) -k netsim || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) top-views-compare || status=1; \
	$(if $(filter 1.3.1,$(RELEASE)),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) -k $(METAL_ECO_CHECKS) || status=1;) \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) handoff || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) sdc-check || status=1; \
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) liberty-revision || status=1; \
	$(if $(filter 1.1 1.2 1.3 1.3.1 1.4,$(RELEASE)),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) pin-table || status=1;) \
	$(if $(filter 1.3 1.3.1 1.4,$(RELEASE)),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) spare-checks || status=1;) \
	$(if $(filter 1.4,$(RELEASE)),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) -k low-power-reports || status=1;)$(if \
	  $(filter 2.0,$(RELEASE)),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) -k $(DERIVATIVE_CHECKS) || status=1;) \
	exit $$status

# Release 2.0's checks beside release 1.4's: its own pin table, the final floorplan and spare checks, the
# probes of the pin edges, floorplan and utilization, and the reports of release 1.4's kind
DERIVATIVE_CHECKS := pin-table pin-table-probe spare-checks final-floorplan-probe utilization-probe derivative-reports

own-checks: clock-tree flat-timing utilization topmetal2 ir-reports

# pclk insertion and skew over both levels, and clock slew, in every mode at both corners
clock_tree_run = $(call flat_env,$(1),$(2)) $(CLOCK_SLEW_ENV) INSERTION_LIMIT=3.0 SKEW_LIMIT=0.6 $(FLAT_RUN) scripts/clock_tree.tcl 2>&1 \
	| tee $(SIGNOFF_DIR)/clock_tree_$(1)_$(2).log | grep '^clock_tree:' || status=1;
clock-tree:
	mkdir -p $(SIGNOFF_DIR)
	status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call clock_tree_run,$(mode),$(corner)))) exit $$status

# Flat timing across the hierarchy, worst ends into runs/
FLAT_REPORT := $(REPORT_DIR)/flat_timing$(RUNS_SUFFIX).rpt
flat_timing_run = $(call flat_env,$(1),$(2)) REPORT_FILE=$(FLAT_REPORT) $(FLAT_RUN) scripts/flat_timing.tcl 2>&1 \
	| tee $(SIGNOFF_DIR)/flat_timing_$(1)_$(2).log | grep '^flat_timing:' || status=1;
flat-timing:
	mkdir -p $(SIGNOFF_DIR) $(REPORT_DIR)
	echo "# Flat timing of both levels: worst ends by mode and corner, written by scripts/flat_timing.tcl" > $(FLAT_REPORT)
	status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing_run,$(mode),$(corner)))) exit $$status

# Cells and macros of both levels over the top's core
ifeq ($(RELEASE),2.0)
# Release 2.0 counts its spare sets with the cells, and a level without them fails
utilization:
	LEF_FILES="$(SC_LEF) $(call macro_lefs,$(ALL_MACROS)) $(SW_DIR)/lsc_sw.lef" \
	  python3 scripts/utilization.py $(SW_DIR)/6_final.def $(TOP_LAYOUT)/6_final.def --target 53 --tolerance 0.5 --spares
else
utilization:
	LEF_FILES="$(SC_LEF) $(call macro_lefs,$(ALL_MACROS)) $(SW_DIR)/lsc_sw.lef" \
	  python3 scripts/utilization.py $(SW_DIR)/6_final.def $(TOP_LAYOUT)/6_final.def
endif

# Probe of the utilization check: the same layout over a die 1 % smaller in x and y, with the same core
# inset, must fail on its figure
.PHONY: utilization-probe
utilization-probe:
	mkdir -p $(SIGNOFF_DIR)
	status=0; LEF_FILES="$(SC_LEF) $(call macro_lefs,$(ALL_MACROS)) $(SW_DIR)/lsc_sw.lef" \
	  python3 scripts/utilization.py $(SW_DIR)/6_final.def $(TOP_LAYOUT)/6_final.def --die-scale 0.99 \
	  > $(SIGNOFF_DIR)/utilization_probe.log 2>&1 || status=$$?; cat $(SIGNOFF_DIR)/utilization_probe.log; \
	if [ $$status = 0 ] || ! grep -qE '^utilization: [0-9.]+% .* FAIL$$' $(SIGNOFF_DIR)/utilization_probe.log; then \
	  echo "utilization-probe: the smaller die was not caught (exit $$status) FAIL"; exit 1; fi
	echo "utilization-probe: the die 1 % smaller fails, as it must"

# TopMetal2 spacing of wide lines on the final GDS, which holds both levels
topmetal2:
	$(PYTHON_EXE) scripts/topmetal2.py $(TOP_LAYOUT)/6_final.gds $(SW_DIR)/6_final.gds

# Static IR reports of both levels, copied for the hand-off
ir-reports:
	python3 scripts/ir_reports.py $(SIGNOFF_DIR) $(HANDOFF_DIR) $(TOP_SIGNOFF_NAME)

# Hand-off views of the whole top for the chip: a LEF abstract of the routed layout, and a timing view
# of each corner from the flat design of both levels with the sign-off's parasitics, each corner in a
# session of its own. The timing views need a sign-off run of both levels first.
FLAT_LIBS_typ := $(call typ_libs,$(FLAT_LIBS_slow))
SPEF_typ := typ_1p20V_25C
TOP_VIEW_CORNERS := slow typ fast
TOP_VIEWS := $(TOP_LAYOUT)/lsc_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_LAYOUT)/lsc_top_$(corner).lib) \
	$(foreach corner,$(SHIFT_VIEW_CORNERS),$(TOP_LAYOUT)/lsc_top_shift_$(corner).lib)
TOP_VIEW_LEFS := $(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(SW_DIR)/lsc_sw.lef
COMPARE_DIR := $(BUILD_DIR)/top_views/$(RELEASE)

.PHONY: top-views top-views-compare
top-views: $(TOP_VIEWS)

$(TOP_LAYOUT)/lsc_top.lef: $(TOP_LAYOUT)/6_final.def $(SW_DIR)/lsc_sw.lef flow/top_views.tcl
	LEF_FILES="$(TOP_VIEW_LEFS)" DEF_FILE=$< VIEW_FILE=$@ $(call layout,flow/top_views.tcl,$(TOP_LAYOUT)/top_views_lef.log)

$(TOP_LAYOUT)/lsc_top_%.lib: $(SIGNOFF_DIR)/lsc_sw/report.json $(TOP_SIGNOFF)/report.json flow/top_views.tcl scripts/flat_load.tcl
	$(call flat_env,func,$*) VIEW_FILE=$@ $(call layout,flow/top_views.tcl,$(TOP_LAYOUT)/top_views_$*.log)

# Scan shift views, where the chip's hold at the fast corner is the risk
$(TOP_LAYOUT)/lsc_top_shift_%.lib: $(SIGNOFF_DIR)/lsc_sw/report.json $(TOP_SIGNOFF)/report.json flow/top_views.tcl scripts/flat_load.tcl
	$(call flat_env,shift,$*) VIEW_FILE=$@ $(call layout,flow/top_views.tcl,$(TOP_LAYOUT)/top_views_shift_$*.log)

# The views against flat timing of the same ports: the flat side in the router's timer, the views in
# OpenROAD's
compare_flat = $(call flat_env,$(2),$(1)) COMPARE_DIR=$(COMPARE_DIR)/$(2) \
	$(call layout,scripts/liberty_compare.tcl,$(COMPARE_DIR)/$(2)/flat_$(1).log);
compare_model = $(call flat_env,$(2),$(1)) COMPARE_DIR=$(COMPARE_DIR)/$(2) VIEW_LIB=$(TOP_LAYOUT)/lsc_top_$(3)$(1).lib \
	VIEW_LEF=$(TOP_LAYOUT)/lsc_top.lef openroad -threads 4 -no_init -no_splash -exit scripts/liberty_compare.tcl 2>&1 | tee $(COMPARE_DIR)/$(2)/model_$(1).log;
COMPARE_REPORT := $(REPORT_DIR)/lsc_top_views_compare$(RUNS_SUFFIX).txt
top-views-compare: $(TOP_VIEWS) scripts/liberty_compare.tcl
	mkdir -p $(COMPARE_DIR)/func $(COMPARE_DIR)/shift $(REPORT_DIR)
	$(foreach corner,$(TOP_VIEW_CORNERS),$(call compare_flat,$(corner),func) $(call compare_model,$(corner),func,))
	MODE=func COMPARE_DIR=$(COMPARE_DIR)/func COMPARE_CORNERS="$(TOP_VIEW_CORNERS)" COMPARE_TABLE=$(COMPARE_DIR)/compare.txt \
	  tclsh scripts/liberty_compare.tcl
	$(foreach corner,$(SHIFT_VIEW_CORNERS),$(call compare_flat,$(corner),shift) $(call compare_model,$(corner),shift,shift_))
	$(if $(SHIFT_VIEW_CORNERS),MODE=shift COMPARE_DIR=$(COMPARE_DIR)/shift COMPARE_CORNERS="$(SHIFT_VIEW_CORNERS)" \
	  COMPARE_TABLE=$(COMPARE_DIR)/compare_shift.txt tclsh scripts/liberty_compare.tcl)
	cat $(COMPARE_DIR)/compare.txt $(if $(SHIFT_VIEW_CORNERS),$(COMPARE_DIR)/compare_shift.txt) > $(COMPARE_REPORT)

# Hand-off folder of both levels, from what make signoff made, as in make handoff HANDOFF_RUN=signoff-5
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=12)
HANDOFF_LOGS := $(NETSIM_OUT)/logs

# Copy the layout, views, netlists, parasitics and power intent, write one SDC per mode, copy the IR
# reports and the simulations with their verdicts, then list and check the folder
handoff: $(TOP_LAYOUT)/6_final.gds $(SW_VIEWS) $(TOP_VIEWS)
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff: name the run, as in make handoff HANDOFF_RUN=signoff-5"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sim
	cp $(TOP_LAYOUT)/6_final.gds $(HANDOFF_DIR)/lsc_top.gds
	cp $(SW_VIEWS) $(TOP_VIEWS) upf/lsc_top.upf $(HANDOFF_DIR)/
	cp $(SIGNOFF_DIR)/lsc_sw/layout/final.v $(HANDOFF_DIR)/lsc_sw.v
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/lsc_top.v
	for spef in $(SIGNOFF_DIR)/lsc_sw/parasitics/*.spef; do cp $$spef $(HANDOFF_DIR)/lsc_sw_$$(basename $$spef); done
	for spef in $(TOP_SIGNOFF)/parasitics/*.spef; do cp $$spef $(HANDOFF_DIR)/lsc_top_$$(basename $$spef); done
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT) $(HANDOFF_SDC)
	python3 scripts/ir_reports.py $(SIGNOFF_DIR) $(HANDOFF_DIR) $(TOP_SIGNOFF_NAME)
	for name in scan scan_wrong_length iso iso_power_off_early; do cp $(HANDOFF_LOGS)/$$name.log $(HANDOFF_DIR)/sim/; done
	$(if $(filter 2.0,$(RELEASE)),$(if $(HANDOFF_SIM_LOGS),for name in $(HANDOFF_SIM_LOGS); do cp $(HANDOFF_LOGS)/$$name.log $(HANDOFF_DIR)/sim/; done))
	for name in scan iso; do \
	  { grep -E '^(SCAN|ISO) (PASS|FAIL)$$' $(HANDOFF_DIR)/sim/$$name.log || true; } | tail -n 1 > $(HANDOFF_DIR)/sim/$$name.verdict; \
	done
	$(if $(filter 1.3 1.4,$(RELEASE)),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) spare-report && cp $(SPARE_REPORT) $(HANDOFF_DIR)/spares.txt)
	$(if $(filter 1.3.1,$(RELEASE)),cp $(REPORT_DIR)/spare_report_1.3.1.txt $(HANDOFF_DIR)/spares.txt && \
	  cp $(REPORT_DIR)/masks_1.3.1.txt $(HANDOFF_DIR)/masks.txt)
	$(if $(filter 2.0,$(RELEASE)),$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR) spare-report && cp $(SPARE_REPORT) $(HANDOFF_DIR)/spares.txt)
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_RUN) $(HANDOFF_COMMIT) $(if $(SHIFT_VIEW_CORNERS),--shift-views) \
	  $(if $(filter 1.3 1.3.1 1.4,$(RELEASE)),--spare-report) $(if $(filter 1.3.1,$(RELEASE)),--masks)$(if \
	  $(filter 2.0,$(RELEASE)), --spare-report$(foreach name,$(HANDOFF_SIM_LOGS), --sim-log $(name)))

clean:
	rm -rf $(SW_DIR) $(TOP_DIR) $(STAMP_DIR)

# Hand-off SDC of each mode, written at the slow corner in a session of the top like the sign-off's, with
# lsc_top's sign-off netlist and SPEF and lsc_sw by its LEF and Liberty view. A second session at the fast
# corner reports whether that corner picks other reference pins.
# The sign-off reads the flow platform's copy of the cell Liberty, an older revision than the kit's, and its
# pick of reference pins follows those delays, so these sessions read the same copy. OpenROAD writes the
# files because the sign-off's SDC procedures give the router's timer a pick of its own.
SDC_RUN := openroad -threads 4 -no_init -no_splash -exit
signoff_libs = $(subst $(KIT_REF)/sg13g2_stdcell/lib/,$(PLATFORM_DIR)/lib/,$(FLAT_LIBS_$(1)))
top_env = $(call flat_env,$(1),$(2)) LIBS="$(call signoff_libs,$(2))" SW_LEF=$(SW_DIR)/lsc_sw.lef SW_LIB=$(SW_DIR)/lsc_sw_$(2).lib
HANDOFF_SDC := $(foreach mode,$(FLAT_MODES),$(HANDOFF_DIR)/lsc_top_$(mode).sdc)

$(HANDOFF_DIR)/lsc_top_%.sdc: constraints/$(TOP_SDC)_%.sdc constraints/lsc_top.sdc scripts/handoff_sdc.tcl $(TOP_SIGNOFF)/report.json
	mkdir -p $(@D)
	$(call top_env,$*,slow) SDC_FILE=$@ RUN_NAME=$(HANDOFF_RUN) COMMIT=$(HANDOFF_COMMIT) $(SDC_RUN) scripts/handoff_sdc.tcl \
	  > $(SIGNOFF_DIR)/handoff_sdc_$*.log 2>&1 || { tail -n 20 $(SIGNOFF_DIR)/handoff_sdc_$*.log; exit 1; }
	grep '^handoff_sdc: $*: [0-9]' $(SIGNOFF_DIR)/handoff_sdc_$*.log
	$(call top_env,$*,fast) COMPARE_PICKS=$@ $(SDC_RUN) scripts/handoff_sdc.tcl \
	  > $(SIGNOFF_DIR)/handoff_sdc_$*_fast.log 2>&1 || { tail -n 20 $(SIGNOFF_DIR)/handoff_sdc_$*_fast.log; exit 1; }
	grep '^handoff_sdc: $*: the fast corner' $(SIGNOFF_DIR)/handoff_sdc_$*_fast.log

# The top's sign-off netlist and SPEF timed once with each revision of the cell Liberty: the kit's, which
# the flow reads, and the flow platform's copy, which the sign-off, the hand-off SDC and the top's views
# read
REVISION_REPORT := $(REPORT_DIR)/liberty_revision$(RUNS_SUFFIX).txt
revision_run = $(call top_env,func,$(2)) $(if $(filter kit,$(1)),LIBS="$(FLAT_LIBS_$(2))") $(SDC_RUN) scripts/liberty_revision.tcl 2>&1 \
	| tee $(SIGNOFF_DIR)/liberty_revision_$(1)_$(2).log | grep '^liberty_revision:' | tee -a $(REVISION_REPORT) || status=1;

.PHONY: liberty-revision
liberty-revision: $(TOP_SIGNOFF)/report.json scripts/liberty_revision.tcl
	mkdir -p $(REPORT_DIR)
	echo "# Top timing with each revision of the cell Liberty, written by scripts/liberty_revision.tcl" > $(REVISION_REPORT)
	@status=0; $(foreach corner,slow fast,$(foreach source,kit platform,$(call revision_run,$(source),$(corner)))) exit $$status

# Pin table of the hand-off LEF for the integration notes, which make publish copies into doc/. From
# release 1.0 on the pins are fixed, so the table of release 1.1 also holds every pin to release 1.0's LEF,
# and release 1.2's table must equal the released one (doc/lsc_top_pins.rst) line for line.
# Release 2.0's pins are placed by its own layout, so its table stands alone, and only the names, directions,
# layers and edges of its pins must be release 1.4's.
PIN_TABLE := $(REPORT_DIR)/lsc_top_pins$(if $(filter 1.2 1.3 1.3.1 1.4 2.0,$(RELEASE)),_$(RELEASE)).rst
.PHONY: pin-table
pin-table: $(TOP_LAYOUT)/lsc_top.lef scripts/pin_table.py
	mkdir -p $(REPORT_DIR)
	python3 scripts/pin_table.py $(TOP_LAYOUT)/lsc_top.lef $(PIN_TABLE) $(HANDOFF_RUN) $(if $(filter 1.1,$(RELEASE)),$(TOP_DIR)/lsc_top.lef) \
	  $(if $(filter 1.2 1.3 1.3.1 1.4,$(RELEASE)),--same-as-table doc/lsc_top_pins.rst)$(if $(filter 2.0,$(RELEASE)), --same-edges-as doc/lsc_top_pins.rst)

# Probe of release 2.0's edge check: the released table with its first signal pin on the south edge must fail
.PHONY: pin-table-probe
pin-table-probe: $(TOP_LAYOUT)/lsc_top.lef scripts/pin_table.py
	mkdir -p $(SIGNOFF_DIR)/pin_table_probe
	awk 'NR == 8 { sub(/ north /, " south ") } { print }' doc/lsc_top_pins.rst > $(SIGNOFF_DIR)/pin_table_probe/moved.rst
	status=0; python3 scripts/pin_table.py $(TOP_LAYOUT)/lsc_top.lef $(SIGNOFF_DIR)/pin_table_probe/table.rst probe \
	  --same-edges-as $(SIGNOFF_DIR)/pin_table_probe/moved.rst > $(SIGNOFF_DIR)/pin_table_probe/probe.log 2>&1 || status=$$?; \
	cat $(SIGNOFF_DIR)/pin_table_probe/probe.log; \
	if [ $$status = 0 ] || ! grep -q '^pin_table: 1 signal pins differ in name, direction, layer or edge' \
	  $(SIGNOFF_DIR)/pin_table_probe/probe.log; then \
	  echo "pin-table-probe: the pin on another edge was not caught (exit $$status) FAIL"; exit 1; fi
	echo "pin-table-probe: the pin on another edge fails, as it must"

# Each hand-off SDC read alone into the same kind of session, in every mode at both corners. Its worst setup
# and hold must lie within 2% of the shortest period of the sign-off's figures. A second reading with
# lsc_sw.v linked under u_sw must find every name, and its figures are for information.
SDC_CHECK_REPORT := $(REPORT_DIR)/sdc_check$(RUNS_SUFFIX).txt
SDC_CHECK_ENV := $(if $(filter 2.0,$(RELEASE)),NAME_WORST_PATHS=1)
sdc_check_run = $(call top_env,$(1),$(2))$(if $(SDC_CHECK_ENV), $(SDC_CHECK_ENV)) PARTITION=$(3) SDC_FILE=$(HANDOFF_DIR)/lsc_top_$(1).sdc \
	REFERENCE=$(TOP_SIGNOFF)/report.json $(FLAT_RUN) scripts/sdc_check.tcl 2>&1 \
	| tee $(SIGNOFF_DIR)/sdc_check_$(1)_$(2)_$(3).log | grep '^sdc_check:' | tee -a $(SDC_CHECK_REPORT) || status=1;

.PHONY: sdc-check
sdc-check: $(HANDOFF_SDC) scripts/sdc_check.tcl
	mkdir -p $(REPORT_DIR)
	echo "# Hand-off SDC of each mode against the sign-off, written by scripts/sdc_check.tcl" > $(SDC_CHECK_REPORT)
	@status=0; $(foreach partition,view netlist,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call sdc_check_run,$(mode),$(corner),$(partition))))) exit $$status

# Trial timing of the 115 MHz grade: release 1.1's routed layouts (RELEASE=1.1 and the build of its
# sign-off run) timed flat with the grade's constraints in every mode at both corners; every failing end
# is listed, sorted into units and path classes by scripts/trial_classes.py
TRIAL_DIR := $(BUILD_DIR)/g115_trial
trial_run = $(call flat_env,$(1),$(2)) SDC_PREFIX=lsc_top_g115 TRIAL_TSV=$(TRIAL_DIR)/$(1)_$(2).tsv \
	TRIAL_PATHS=$(TRIAL_DIR)/$(1)_$(2).paths \
	TRIAL_CLASSES=$(TRIAL_DIR)/$(1)_$(2).classes $(FLAT_RUN) scripts/trial_timing.tcl > $(TRIAL_DIR)/$(1)_$(2).log 2>&1 \
	&& grep '^trial_timing:' $(TRIAL_DIR)/$(1)_$(2).log
.PHONY: g115-trial
g115-trial:
	mkdir -p $(TRIAL_DIR)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call trial_run,$(mode),$(corner));))

# The grade's sources: release 1.1's patched copy of the RTL, bench, model and cases. No path of the grade
# has called for an RTL change, so the grade adds no patch of its own; one would be listed here after
# release 1.1's.
GRADE_PATCHES := eco/rtl.patch eco/bench.patch
GRADE_INPUTS := $(sort $(wildcard rtl/lsc_*.sv)) $(wildcard tb/*.sv) $(wildcard model/*.py) $(shell find tests/cases -type f)
.PHONY: g115-sources
g115-sources: $(GRADE_SRC)/applied
$(GRADE_SRC)/applied: $(GRADE_PATCHES) $(GRADE_INPUTS)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model tests $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# Release 1.4: release 1.3.1's RTL with the power changes, built from RTL in build/low_power by the grade's
# rules (GRADE=low_power), in its own makefile for the sources (flow/low_power/low_power.mk)
LOW_POWER_MAKE = $(MAKE) --no-print-directory -f flow/low_power/low_power.mk BUILD_DIR=$(BUILD_DIR)

.PHONY: low-power-sources
low-power-sources: metal-eco-sources
	$(LOW_POWER_MAKE) $@

# Release 2.0, the 1,024-LED derivative: release 1.4's sources with the patches in eco/1k, in their own
# makefile (flow/1k/1k.mk)
DERIVATIVE_MAKE = $(MAKE) --no-print-directory -f flow/1k/1k.mk BUILD_DIR=$(BUILD_DIR)

.PHONY: 1k-sources
1k-sources: low-power-sources
	$(DERIVATIVE_MAKE) $@

# Both levels from the derivative's RTL in build/1k/base, then release 1.3's spare step on them into build/1k
.PHONY: 1k-layout
1k-layout: 1k-sources
	$(MAKE) --no-print-directory GRADE=1k BUILD_DIR=$(BUILD_DIR)/1k/base gds views
	$(MAKE) --no-print-directory -f flow/spares/spares.mk BUILD_DIR=$(BUILD_DIR) START_DIR=$(BUILD_DIR)/1k/base \
	  SPARES_DIR=$(BUILD_DIR)/1k SPARES_CONFIG_ROOT=flow/1k spares

# Release 1.4's own reports, for it and for release 1.3.1 beside it: the port comparison with its probe, the
# breakdown of the sign-off's power figure, the SRAM access count and the standby power of the VDD domain,
# each with its probe. They read the sign-off folders of both releases in the run's build.
LOW_POWER_ROOT = $(patsubst %/low_power,%,$(BUILD_DIR))
power_sim_release = $(MAKE) --no-print-directory -f tools/power_sim.mk POWER_SIM_DIR=$(BUILD_DIR)/power_sim POWER_SIM_RELEASE=$(1) \
	POWER_SIM_RTL=$(2) POWER_SIM_SIGNOFF=$(3)/signoff POWER_SIM_LAYOUT=$(3)
.PHONY: low-power-reports
low-power-reports:
	mkdir -p $(REPORT_DIR)
	status=0; \
	$(MAKE) --no-print-directory -f tools/port_compare.mk BUILD_DIR=$(BUILD_DIR) low-power-compare low-power-compare-probe || status=1; \
	cp $(BUILD_DIR)/port_compare/port_compare.txt $(REPORT_DIR)/port_compare_1.4.txt || status=1; \
	$(MAKE) --no-print-directory power-breakdown RELEASE_DIR=$(LOW_POWER_ROOT)/metal_eco/signoff POWER_RELEASE=1.3.1 \
	  POWER_SOURCE="run $(HANDOFF_RUN) at $(HANDOFF_COMMIT)" OUT=$(REPORT_DIR)/power_breakdown_1.3.1.txt || status=1; \
	$(MAKE) --no-print-directory power-breakdown RELEASE_DIR=$(BUILD_DIR)/signoff POWER_RELEASE=1.4 \
	  POWER_SOURCE="run $(HANDOFF_RUN) at $(HANDOFF_COMMIT)" OUT=$(REPORT_DIR)/power_breakdown_1.4.txt || status=1; \
	$(MAKE) --no-print-directory power-breakdown-probe RELEASE_DIR=$(BUILD_DIR)/signoff || status=1; \
	$(call power_sim_release,1.3.1,build/metal_eco_src/rtl,$(LOW_POWER_ROOT)/metal_eco) macro-access standby-power || status=1; \
	$(call power_sim_release,1.4,build/low_power_src/rtl,$(BUILD_DIR)) macro-access macro-access-probe standby-power \
	  standby-power-probe || status=1; \
	for name in macro_access_1.3.1 macro_access_1.4 standby_1.3.1 standby_1.4; do \
	  cp $(BUILD_DIR)/power_sim/$$name.txt $(REPORT_DIR)/ || status=1; \
	done; \
	exit $$status

# Release 2.0's own reports of the same kind: the port comparison with release 1.4's RTL, the breakdown of the
# sign-off's power figure, the SRAM access count and the standby power of the VDD domain, each with its probe,
# from the derivative's sources and its sign-off folders in the build (BUILD_DIR=.../1k). Release 2.0 has no
# power target.
.PHONY: derivative-reports
derivative-reports:
	mkdir -p $(REPORT_DIR)
	status=0; \
	$(MAKE) --no-print-directory -f tools/port_compare.mk BUILD_DIR=$(BUILD_DIR) derivative-compare derivative-compare-probe || status=1; \
	cp $(BUILD_DIR)/port_compare/port_compare_2.0.txt $(REPORT_DIR)/port_compare_2.0.txt || status=1; \
	$(MAKE) --no-print-directory power-breakdown RELEASE_DIR=$(BUILD_DIR)/signoff POWER_RELEASE=2.0 \
	  POWER_SOURCE="run $(HANDOFF_RUN) at $(HANDOFF_COMMIT)" OUT=$(REPORT_DIR)/power_breakdown_2.0.txt || status=1; \
	$(MAKE) --no-print-directory power-breakdown-probe RELEASE_DIR=$(BUILD_DIR)/signoff || status=1; \
	$(call power_sim_release,2.0,build/1k_src/rtl,$(BUILD_DIR)) macro-access macro-access-probe standby-power \
	  standby-power-probe || status=1; \
	for name in macro_access_2.0 standby_2.0; do \
	  cp $(BUILD_DIR)/power_sim/$$name.txt $(REPORT_DIR)/ || status=1; \
	done; \
	exit $$status

# Both levels from RTL in build/low_power/base, then release 1.3's spare step on them into build/low_power
.PHONY: low-power
low-power: low-power-sources
	$(MAKE) --no-print-directory GRADE=low_power BUILD_DIR=$(BUILD_DIR)/low_power/base gds views
	$(MAKE) --no-print-directory -f flow/spares/spares.mk BUILD_DIR=$(BUILD_DIR) START_DIR=$(BUILD_DIR)/low_power/base \
	  SPARES_DIR=$(BUILD_DIR)/low_power spares

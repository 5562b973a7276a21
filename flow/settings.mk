# Layout settings

# Kit views
export PLATFORM := ihp-sg13g2
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SC_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SC_LIB_FAST := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM macros of each level
SW_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_1024x16_c2_bm_bist
# The partition of release 2.0, the 1,024-LED derivative
DERIVATIVE_SW_MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
macro_lefs = $(foreach m,$(1),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
macro_libs_slow = $(foreach m,$(1),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# Floorplan
export PLACE_SITE := CoreSite
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# Placement
export PLACE_DENSITY := 0.60
export NUM_CORES := 4

# Clock tree: skew of each level's own tree, slew at the slow corner (sign-off holds 150 ps at typical),
# and the hold margin that SRAM inputs need
export CTS_MAX_SKEW := 0.15
export CTS_MAX_SLEW := 0.20
export HOLD_MARGIN := 0.10

# Routing: fill cells without decap, which breaks Metal1 spacing
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS merge
KLAYOUT_MAP := $(PLATFORM_DIR)/sg13g2.map
SC_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
macro_gds = $(foreach m,$(1),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

# The same views at the typical and fast corners (the kit's fast SRAM views are at -55 C), a partition's too
typ_libs = $(subst _slow.lib,_typ.lib,$(subst slow_1p08V_125C,typ_1p20V_25C,$(1)))
fast_libs = $(subst _slow.lib,_fast.lib,$(foreach f,$(1),$(if $(findstring RM_IHPSG13,$(f)),$(subst slow_1p08V_125C,fast_1p32V_m55C,$(f)),$(subst slow_1p08V_125C,fast_1p32V_m40C,$(f)))))

# lsc_top layout settings

export DESIGN_NAME := lsc_top
export SDC_FILE := constraints/lsc_top_func.sdc

# The partition is a hardened block: a black box in synthesis, then its own placed views
export SYNTH_BLACKBOXES := lsc_sw
PARTITION_DIR := $(BUILD_DIR)/lsc_sw
export LIB_FILES := $(SC_LIB_SLOW) $(call macro_libs_slow,$(TOP_MACROS)) $(PARTITION_DIR)/lsc_sw_slow.lib
export ADDITIONAL_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_DIR)/lsc_sw.lef
export PLACE_DENSITY := 0.60
export GDS_FILES := $(call macro_gds,$(TOP_MACROS)) $(PARTITION_DIR)/6_final.gds

# The flat skew of both levels adds the partition's own spread to the top's, so the top's tree is held
# tighter than the partition's
export CTS_MAX_SKEW := 0.08

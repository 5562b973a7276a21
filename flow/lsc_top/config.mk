# lsc_top layout settings

export DESIGN_NAME := lsc_top
export SDC_FILE := constraints/lsc_top_func.sdc

# The partition is a hardened block: a black box in synthesis, then its own placed views
export SYNTH_BLACKBOXES := lsc_sw
PARTITION_DIR := $(BUILD_DIR)/lsc_sw
export LIB_FILES := $(SC_LIB_SLOW) $(call macro_libs_slow,$(TOP_MACROS)) $(PARTITION_DIR)/lsc_sw_slow.lib
export ADDITIONAL_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_DIR)/lsc_sw.lef
export PLACE_DENSITY := 0.60

# lsc_sw layout settings

export DESIGN_NAME := lsc_sw
export SDC_FILE := constraints/lsc_sw_func.sdc
export LIB_FILES := $(SC_LIB_SLOW) $(call macro_libs_slow,$(SW_MACROS))
export ADDITIONAL_LEFS := $(call macro_lefs,$(SW_MACROS))
export SYNTH_BLACKBOXES :=
export PLACE_DENSITY := 0.60
export GDS_FILES := $(call macro_gds,$(SW_MACROS))

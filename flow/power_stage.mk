# Workload power of one placed level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/settings.mk
include $(DESIGN_CONFIG)
include tools/tools.mk

export RESULTS_DIR := $(BUILD_DIR)/$(DESIGN_NAME)
export REPORTS_DIR := $(RESULTS_DIR)
export POWER_LEVEL_DIR := $(POWER_DIR)/$(DESIGN_NAME)

# Typical corner: the platform's cell view as at sign-off, the SRAM copies in POWER_DIR, the partition's own view
export POWER_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach lib,$(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib %/lsc_sw_slow.lib,$(LIB_FILES)),$(POWER_DIR)/macros/$(notdir $(subst _slow_1p08V_125C,_typ_1p20V_25C,$(lib)))) \
	$(call typ_libs,$(filter %/lsc_sw_slow.lib,$(LIB_FILES)))

.PHONY: placed-tree placed-power

placed-tree placed-power:
	mkdir -p $(POWER_LEVEL_DIR)
	$(call layout,scripts/$(subst -,_,$@).tcl,$(POWER_LEVEL_DIR)/$@.log)

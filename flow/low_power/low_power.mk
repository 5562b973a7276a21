# Release 1.4 power recovery
#
# Run from the Makefile (make low-power-sources, low-power). This file holds no rule for the files of
# releases 1.0 to 1.3.1.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_DIR ?= build

# Release 1.4's RTL is release 1.3.1's patched RTL with the power changes of eco/low_power/rtl.patch, and its
# bench is release 1.3.1's with the port rule tests of eco/low_power/bench.patch; the model and cases stay
# release 1.3.1's
METAL_ECO_SRC := build/metal_eco_src
LOW_POWER_SRC := build/low_power_src
LOW_POWER_PATCH := eco/low_power/rtl.patch
LOW_POWER_BENCH_PATCH := eco/low_power/bench.patch

.PHONY: low-power-sources
low-power-sources: $(LOW_POWER_SRC)/applied

# Patched copy of release 1.3.1's RTL and bench, with its model and cases
$(LOW_POWER_SRC)/applied: $(LOW_POWER_PATCH) $(LOW_POWER_BENCH_PATCH) $(METAL_ECO_SRC)/applied
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp -r $(METAL_ECO_SRC)/rtl $(METAL_ECO_SRC)/tb $(METAL_ECO_SRC)/model $(METAL_ECO_SRC)/tests $(LOW_POWER_SRC)/
	patch -d $(LOW_POWER_SRC) -p1 -s --no-backup-if-mismatch < $(LOW_POWER_PATCH)
	patch -d $(LOW_POWER_SRC) -p1 -s --no-backup-if-mismatch < $(LOW_POWER_BENCH_PATCH)
	touch $@

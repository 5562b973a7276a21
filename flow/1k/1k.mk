# Release 2.0, the 1,024-LED derivative
#
# Run from the Makefile (make 1k-sources). This file holds no rule for the files of releases 1.0 to 1.4.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_DIR ?= build

# Release 2.0's RTL is release 1.4's RTL with eco/1k/rtl.patch; its bench, model and case generator are
# release 1.4's with eco/1k/bench.patch, and its cases are generated in the copy
LOW_POWER_SRC := build/low_power_src
DERIVATIVE_SRC := build/1k_src
DERIVATIVE_PATCHES := $(wildcard eco/1k/rtl.patch eco/1k/bench.patch eco/1k/netsim.patch)

.PHONY: 1k-sources
1k-sources: $(DERIVATIVE_SRC)/applied

$(DERIVATIVE_SRC)/applied: $(DERIVATIVE_PATCHES) $(LOW_POWER_SRC)/applied
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(LOW_POWER_SRC)/model $(LOW_POWER_SRC)/tests $(DERIVATIVE_SRC)/
	for patch in $(DERIVATIVE_PATCHES); do patch -d $(DERIVATIVE_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# The derivative's cases, written by its own model and generator in the copy once the model's self-check
# passes. The case folders of release 1.4 that came with the copy are removed first, so that none is left
# beside the new ones. The copy is made again whenever a patch changes, and the cases with it.
1k-sources: $(DERIVATIVE_SRC)/cases_generated

$(DERIVATIVE_SRC)/cases_generated: $(DERIVATIVE_SRC)/applied
	python3 $(DERIVATIVE_SRC)/model/test_model.py | tail -n 1
	find $(DERIVATIVE_SRC)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	python3 $(DERIVATIVE_SRC)/model/gen_cases.py --leds 1024
	touch $@

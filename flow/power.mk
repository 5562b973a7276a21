# Workload power breakdown of a signed-off release
#
# make power-breakdown RELEASE_DIR=build/metal_eco/signoff OUT=runs/power_breakdown_1.3.1.txt POWER_RELEASE=1.3.1
#
# RELEASE_DIR holds the sign-off folders of both levels (lsc_sw and lsc_top). make power-breakdown-probe
# runs the same on a copy whose partition figure is 1 mW off, which must fail.

RELEASE_DIR ?= build/metal_eco/signoff
OUT ?= $(BUILD_DIR)/power_breakdown.txt
POWER_RELEASE ?=
POWER_PROBE_DIR := $(BUILD_DIR)/power_breakdown_probe

.PHONY: power-breakdown power-breakdown-probe

power-breakdown:
	python3 scripts/power_breakdown.py --partition $(RELEASE_DIR)/lsc_sw --top $(RELEASE_DIR)/lsc_top \
	  --release "$(POWER_RELEASE)" --source "$(or $(POWER_SOURCE),sign-off folders in $(RELEASE_DIR))" --output $(OUT)

power-breakdown-probe:
	rm -rf $(POWER_PROBE_DIR) && mkdir -p $(POWER_PROBE_DIR)/lsc_sw
	for folder in power activity layout; do ln -s $(abspath $(RELEASE_DIR))/lsc_sw/$$folder $(POWER_PROBE_DIR)/lsc_sw/$$folder; done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 1.0; \
	  json.dump(report, open(sys.argv[2], "w"))' $(RELEASE_DIR)/lsc_sw/report.json $(POWER_PROBE_DIR)/lsc_sw/report.json
	@echo "power-breakdown-probe: partition figure 1 mW off, which must fail"
	status=0; python3 scripts/power_breakdown.py --partition $(POWER_PROBE_DIR)/lsc_sw --top $(RELEASE_DIR)/lsc_top \
	  --output $(POWER_PROBE_DIR)/power_breakdown.txt || status=$$?; \
	if [ $$status = 0 ] || ! grep -q '^power_breakdown: FAIL' $(POWER_PROBE_DIR)/power_breakdown.txt; then \
	  echo "power-breakdown-probe: the bad figure was not caught (exit $$status)"; exit 1; fi
	@echo "power-breakdown-probe: PASS"

# Spare cell checks of release 1.3

# Release 1.3's own checks run in the spare build itself (RELEASE=1.3), release 1.3.1's in the metal change's
# build (RELEASE=1.3.1), release 1.4's and release 2.0's in their own (RELEASE=1.4, RELEASE=2.0); from
# elsewhere it is the build's spares/
SPARES_DIR ?= $(if $(filter 1.3 1.3.1 1.4 2.0,$(RELEASE)),$(BUILD_DIR),$(BUILD_DIR)/spares)
SPARES_CHECK_DIR ?= $(BUILD_DIR)/spare_checks
SPARE_REPORT = $(REPORT_DIR)/spare_report_$(if $(filter 1.4 2.0,$(RELEASE)),$(RELEASE),1.3).txt

# Release 2.0 also holds its final layout to the east leg of its plan
SPARE_CHECK_ENV := $(if $(filter 2.0,$(RELEASE)),$(CHECK_ENV))

# The partition's LEF of the spare layout stands in for the one of the build folder
SPARES_LEFS = $(filter-out %/lsc_sw.lef,$(CHECK_LEFS)) $(SPARES_DIR)/lsc_sw/lsc_sw.lef
SPARES_INPUTS = $(SPARES_DIR)/lsc_sw/lsc_sw.lef $(foreach level,lsc_sw lsc_top,$(SPARES_DIR)/$(level)/6_final.def)

# The inputs are checked in the recipe rather than named as prerequisites, so that no layout rule builds them
spares_inputs = for file in $(SPARES_INPUTS); do \
	  [ -s $$file ] || { echo "$(1): $$file is missing"; exit 1; }; \
	done

spare_check = LEVEL=$(1) BUILD_DIR=$(SPARES_CHECK_DIR) DEF_FILE=$(SPARES_DIR)/$(1)/6_final.def LEF_FILES="$(SPARES_LEFS)" \
	SPARE_CLOCK_PROBE=$(2)$(if $(SPARE_CHECK_ENV), $(SPARE_CHECK_ENV)) openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: spare-checks spare-report

# Floorplan and scan check of both final layouts, then each again with one spare flop on a real clock,
# which must fail on that flop alone
spare-checks:
	$(call spares_inputs,spare-checks)
	mkdir -p $(SPARES_CHECK_DIR)/lsc_sw
	$(foreach level,lsc_sw lsc_top,status=0; $(call spare_check,$(level),0) > $(SPARES_CHECK_DIR)/$(level).log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|check_floorplan|ok .* chains with| +off the chains)' $(SPARES_CHECK_DIR)/$(level).log || true; \
	  if [ $$status != 0 ]; then grep -q '^check_floorplan: .* FAILED' $(SPARES_CHECK_DIR)/$(level).log || \
	    tail -n 5 $(SPARES_CHECK_DIR)/$(level).log; exit 1; fi;)
	$(foreach level,lsc_sw lsc_top,status=0; $(call spare_check,$(level),1) > $(SPARES_CHECK_DIR)/$(level)_probe.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|probe|check_floorplan)' $(SPARES_CHECK_DIR)/$(level)_probe.log || true; \
	  if [ $$status = 0 ] || [ $$(grep -c '^FAIL' $(SPARES_CHECK_DIR)/$(level)_probe.log) != 1 ] || \
	    ! grep -qE '^FAIL .* 1 scan flops on none$$' $(SPARES_CHECK_DIR)/$(level)_probe.log || \
	    ! grep -q '^probe: spare_' $(SPARES_CHECK_DIR)/$(level)_probe.log; then \
	    echo "spare-checks: $(level): the spare flop on a real clock was not caught alone (exit $$status)"; exit 1; fi;)
	@echo "spare-checks: PASS"

# Probe of the floorplan check on the final top: a channel of 100 um and an east leg of 400 um, each wider than
# the layout's, must each fail alone. It reads the partition's area that spare-checks wrote.
.PHONY: final-floorplan-probe
final-floorplan-probe:
	$(call spares_inputs,final-floorplan-probe)
	[ -s $(SPARES_CHECK_DIR)/lsc_sw/check_floorplan_area.txt ] || \
	  { echo "final-floorplan-probe: no partition area in $(SPARES_CHECK_DIR), run make spare-checks first"; exit 1; }
	$(foreach probe,channel:CHANNEL_MIN=100 east_leg:EAST_LEG_MIN=400,status=0; \
	  LEVEL=lsc_top BUILD_DIR=$(SPARES_CHECK_DIR) DEF_FILE=$(SPARES_DIR)/lsc_top/6_final.def LEF_FILES="$(SPARES_LEFS)" \
	  $(SPARE_CHECK_ENV) $(word 2,$(subst :, ,$(probe))) openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(SPARES_CHECK_DIR)/lsc_top_$(word 1,$(subst :, ,$(probe)))_probe.log 2>&1 || status=$$?; \
	  grep -E '^FAIL' $(SPARES_CHECK_DIR)/lsc_top_$(word 1,$(subst :, ,$(probe)))_probe.log || true; \
	  if [ $$status = 0 ] || ! grep -qE '^FAIL $(subst _, ,$(word 1,$(subst :, ,$(probe)))) of .* under' \
	    $(SPARES_CHECK_DIR)/lsc_top_$(word 1,$(subst :, ,$(probe)))_probe.log || \
	    [ $$(grep -c '^FAIL' $(SPARES_CHECK_DIR)/lsc_top_$(word 1,$(subst :, ,$(probe)))_probe.log) != 1 ]; then \
	    echo "final-floorplan-probe: $(word 2,$(subst :, ,$(probe))) was not caught (exit $$status)"; exit 1; fi;)
	@echo "final-floorplan-probe: PASS, a channel of 100 um and an east leg of 400 um each fail"

# Spare sets of both levels and each cell's distance to the nearest, into the reports that make publish
# copies to runs/ and the hand-off takes
spare-report: scripts/spare_report.py
	$(call spares_inputs,spare-report)
	mkdir -p $(REPORT_DIR)
	LEF_FILES="$(SPARES_LEFS)" python3 scripts/spare_report.py $(SPARE_REPORT) $(SPARES_DIR)/lsc_sw/6_final.def \
	  $(SPARES_DIR)/lsc_top/6_final.def

# Maps of both levels with the spare cells marked, for runs/
.PHONY: spare-pictures
spare-pictures: scripts/spare_picture.py scripts/spare_report.py
	$(call spares_inputs,spare-pictures)
	$(foreach level,lsc_sw lsc_top,LEF_FILES="$(SPARES_LEFS)" python3 scripts/spare_picture.py \
	  $(SPARES_DIR)/$(level)/6_final.def runs/$(level)_spares.png;)

# Gate-level simulations of the final netlists in Poppy
#
# make scan-sim     scan flop census and one with a spare flop on a real clock that must fail, a shift through
#                   all 20 scan chains, then a run with a wrong length that must fail
# make iso-sim      standby with the partition unpowered behind the clamps, then frames after power-up
# make xreset-sim   control outputs known after reset, from an unknown start
#
# NETSIM_TB and NETSIM_CASES name the benches and cases of the release under test, NETSIM_SW_SRAMS the
# partition's macros. Each target first copies a consistent pair of final netlists from NETSIM_LAYOUT into
# NETSIM_DIR, and each ends with a run on a bad input that must fail.
#
# NETSIM_ISO_WIDTH, where a release sets it, replaces the bench's standby run in iso-sim by frames of that
# many LEDs and NETSIM_ISO_LINES lines, written by the release's model/iso_case.py. NETSIM_ISO_STANDBY=1
# then brings the bench's standby run back beside them (narrow frames, a pending event, mid-frame resets),
# into logs/iso_standby.log, with its own run on a bad input. Release 2.0 runs as
#   make netsim NETSIM_LAYOUT=build/1k NETSIM_DIR=build/1k/netsim NETSIM_TB=build/1k_src/tb \
#     NETSIM_CASES=build/1k_src/tests/cases NETSIM_PERIOD=8.695 NETSIM_ISO_WIDTH=1024 NETSIM_ISO_STANDBY=1 \
#     NETSIM_SW_SRAMS="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist"

NETSIM_DIR ?= build/netsim
NETSIM_LAYOUT ?= build/layout
NETSIM_THREADS ?= 3
NETSIM_SEED ?= 1
NETSIM_PERIOD ?= 9.708
NETSIM_SCAN_PERIOD ?= 40.0
NETSIM_H_TAPS ?= 4
NETSIM_CASES ?= tests/cases
NETSIM_TB ?= tb
NETSIM_SW_SRAMS ?= RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
NETSIM_ISO_WIDTH ?=
NETSIM_ISO_LINES ?= 32
NETSIM_ISO_STANDBY ?=
NETSIM_NETLISTS := $(NETSIM_DIR)/netlists

# Kit models of the cells and macros, in the order of earlier releases' runs
NETSIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_SRAMS := $(filter RM_IHPSG13_1P_%,$(NETSIM_SW_SRAMS)) RM_IHPSG13_1P_1024x16_c2_bm_bist \
  $(filter RM_IHPSG13_2P_%,$(NETSIM_SW_SRAMS))
NETSIM_MODELS := \
  $(NETSIM_CELL_DIR)/sg13g2_stdcell.v \
  $(NETSIM_CELL_DIR)/sg13g2_udp.v \
  $(foreach macro,$(NETSIM_SRAMS),$(NETSIM_SRAM_DIR)/$(macro).v) \
  $(NETSIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETSIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Zero-delay four-state runs from an unknown start
NETSIM_POPPY := poppy sim --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --threads $(NETSIM_THREADS) \
  --seed $(NETSIM_SEED) $(addprefix -v ,$(NETSIM_MODELS))

# Check a run: $(call netsim_expect,LOG,VERDICT,EXIT) where VERDICT is PASS or FAIL and EXIT the run's exit code
netsim_expect = verdict=$$(grep -E '^(SCAN|ISO|XRESET) (PASS|FAIL)$$' $(1) | tail -n 1 | cut -d' ' -f2); \
  if [ "$(2)" = PASS ] && { [ "$$verdict" != PASS ] || [ "$(3)" != 0 ]; }; then \
    tail -n 30 $(1); echo "netsim: $(1): expected PASS, got '$$verdict' with exit $(3)"; exit 1; fi; \
  if [ "$(2)" = FAIL ] && { [ "$$verdict" != FAIL ] || [ "$(3)" = 0 ]; }; then \
    tail -n 30 $(1); echo "netsim: $(1): the bad input was not caught (verdict '$$verdict', exit $(3))"; exit 1; fi

.PHONY: scan-sim iso-sim iso-standby-sim xreset-sim netsim netsim-netlists

netsim: scan-sim iso-sim xreset-sim $(if $(and $(NETSIM_ISO_WIDTH),$(NETSIM_ISO_STANDBY)),iso-standby-sim)

# Copy both final netlists and the stitch records, only as a pair from one build. The top is built on the
# partition's views, so its netlist must be newer than the partition's; a file that changes during the copy
# stops the run.
netsim-netlists:
	mkdir -p $(NETSIM_NETLISTS)
	for file in lsc_sw/6_final.v lsc_sw/scan_chains.txt lsc_top/6_final.v lsc_top/scan_chains.txt; do \
	  [ -s $(NETSIM_LAYOUT)/$$file ] || { echo "netsim: $(NETSIM_LAYOUT)/$$file is missing, no complete pair to simulate"; exit 1; }; \
	done
	[ $(NETSIM_LAYOUT)/lsc_top/6_final.v -nt $(NETSIM_LAYOUT)/lsc_sw/6_final.v ] || \
	  { echo "netsim: the top's netlist is older than the partition's, the pair is not from one build"; exit 1; }
	cd $(NETSIM_LAYOUT) && sha256sum lsc_sw/6_final.v lsc_sw/scan_chains.txt lsc_top/6_final.v lsc_top/scan_chains.txt \
	  > $(CURDIR)/$(NETSIM_NETLISTS)/source.sha.new
	if ! cmp -s $(NETSIM_NETLISTS)/source.sha.new $(NETSIM_NETLISTS)/source.sha; then \
	  for level in lsc_sw lsc_top; do \
	    cp -p $(NETSIM_LAYOUT)/$$level/6_final.v $(NETSIM_NETLISTS)/$$level.v; \
	    cp -p $(NETSIM_LAYOUT)/$$level/scan_chains.txt $(NETSIM_NETLISTS)/$$level.chains; \
	  done; \
	  (cd $(NETSIM_NETLISTS) && sha256sum lsc_sw.v lsc_sw.chains lsc_top.v lsc_top.chains | cut -c1-64) > $(NETSIM_NETLISTS)/copy.sha; \
	  cut -c1-64 $(NETSIM_NETLISTS)/source.sha.new | cmp -s - $(NETSIM_NETLISTS)/copy.sha || \
	    { rm -f $(NETSIM_NETLISTS)/source.sha; echo "netsim: the netlists changed during the copy, run again"; exit 1; }; \
	  mv $(NETSIM_NETLISTS)/source.sha.new $(NETSIM_NETLISTS)/source.sha; \
	  echo "netsim: copied the pair from $(NETSIM_LAYOUT)"; \
	else \
	  rm $(NETSIM_NETLISTS)/source.sha.new; \
	fi
	@echo "netsim: partition $$(grep lsc_sw/6_final.v $(NETSIM_NETLISTS)/source.sha | cut -c1-12), top $$(grep lsc_top/6_final.v $(NETSIM_NETLISTS)/source.sha | cut -c1-12), from $(NETSIM_LAYOUT) of $$(date -r $(NETSIM_NETLISTS)/lsc_top.v '+%F %T')"

# Every scan flop of both netlists stitched, or an unused spare (spare_*, clock tied low)
NETSIM_CENSUS_LEVELS := --level lsc_sw $(NETSIM_NETLISTS)/lsc_sw.v $(NETSIM_NETLISTS)/lsc_sw.chains \
  --level lsc_top $(NETSIM_NETLISTS)/lsc_top.v $(NETSIM_NETLISTS)/lsc_top.chains
NETSIM_PROBE_NETLIST := $(NETSIM_DIR)/census_probe/lsc_sw.v

# Stitched length of every chain, in scan_in order
$(NETSIM_DIR)/chain_lengths.hex: netsim-netlists scripts/scan_census.py
	{ echo "// Generated by tools/netsim.mk from the stitch records of both levels"; \
	  cat $(NETSIM_NETLISTS)/lsc_sw.chains $(NETSIM_NETLISTS)/lsc_top.chains | \
	  awk '{ count[$$1]++ } END { for (chain = 0; chain < 20; chain++) printf "%x\n", count[chain] }'; } > $@
	python3 scripts/scan_census.py $(NETSIM_CENSUS_LEVELS)

scan-sim: $(NETSIM_DIR)/chain_lengths.hex
	mkdir -p $(NETSIM_DIR)/logs $(dir $(NETSIM_PROBE_NETLIST))
	@echo "netsim: scan census with one spare flop of the partition on a real clock, which must fail"
	python3 scripts/scan_census.py --spare-clock-probe $(NETSIM_PROBE_NETLIST) \
	  --level lsc_sw $(NETSIM_NETLISTS)/lsc_sw.v $(NETSIM_NETLISTS)/lsc_sw.chains
	status=0; python3 scripts/scan_census.py $(subst $(NETSIM_NETLISTS)/lsc_sw.v,$(NETSIM_PROBE_NETLIST),$(NETSIM_CENSUS_LEVELS)) \
	  > $(NETSIM_DIR)/logs/census_spare_clock.log 2>&1 || status=$$?; \
	cat $(NETSIM_DIR)/logs/census_spare_clock.log; \
	if [ $$status = 0 ] || ! grep -qE '^scan_census: lsc_sw: .* 1 off the chains$$' $(NETSIM_DIR)/logs/census_spare_clock.log || \
	  ! grep -q '^scan_census: lsc_sw: off the chains: spare_' $(NETSIM_DIR)/logs/census_spare_clock.log; then \
	  echo "netsim: the spare flop on a real clock was not caught (exit $$status)"; exit 1; fi
	@echo "netsim: scan shift at $(NETSIM_SCAN_PERIOD) ns"
	status=0; $(NETSIM_POPPY) $(NETSIM_NETLISTS)/lsc_sw.v $(NETSIM_NETLISTS)/lsc_top.v $(NETSIM_TB)/lsc_scan_tb.sv --top lsc_scan_tb \
	  +lengths=$(NETSIM_DIR)/chain_lengths.hex +period_ns=$(NETSIM_SCAN_PERIOD) > $(NETSIM_DIR)/logs/scan.log 2>&1 || status=$$?; \
	grep -E '^(chain|scan:|SCAN)' $(NETSIM_DIR)/logs/scan.log || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/scan.log,PASS,$$status)
	@echo "netsim: scan shift with chain 5 expected one flop longer, which must fail"
	status=0; $(NETSIM_POPPY) $(NETSIM_NETLISTS)/lsc_sw.v $(NETSIM_NETLISTS)/lsc_top.v $(NETSIM_TB)/lsc_scan_tb.sv --top lsc_scan_tb \
	  +lengths=$(NETSIM_DIR)/chain_lengths.hex +period_ns=$(NETSIM_SCAN_PERIOD) +wrong_chain=5 +wrong_by=1 \
	  > $(NETSIM_DIR)/logs/scan_wrong_length.log 2>&1 || status=$$?; \
	grep -E 'FAIL' $(NETSIM_DIR)/logs/scan_wrong_length.log || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/scan_wrong_length.log,FAIL,$$status)
	grep -qE '^chain +5 .*FAIL$$' $(NETSIM_DIR)/logs/scan_wrong_length.log
	[ $$(grep -cE '^chain .*FAIL$$' $(NETSIM_DIR)/logs/scan_wrong_length.log) = 1 ]
	@echo "netsim: scan-sim: PASS"

# Every VDD flop and latch of the top, for the unknown-state checks
$(NETSIM_DIR)/lsc_top_state.svh: netsim-netlists
	awk 'BEGIN { count = 0; print "// Generated by tools/netsim.mk from the top'"'"'s final netlist" } \
	  $$1 ~ /^sg13g2_(s?dfrbp|slgcp|dl[hl])/ && $$2 != "(" { \
	    name = $$2; pin = ($$1 ~ /slgcp/) ? "int_fwire_int_GATE" : "Q"; ref = name; \
	    if (substr(name, 1, 1) == "\\") { ref = name " " } \
	    refs[count] = "`NETSIM_TOP." ref "." pin; shown[count] = (substr(name, 1, 1) == "\\") ? substr(name, 2) : name; count++ } \
	  END { print "localparam int TOP_STATES = " count ";"; print "wire [TOP_STATES-1:0] top_state;"; \
	    for (i = 0; i < count; i++) print "assign top_state[" i "] = " refs[i] ";"; \
	    print "function automatic string top_state_name(input int index);"; print "  case (index)"; \
	    for (i = 0; i < count; i++) print "    " i ": return \"" shown[i] "\";"; \
	    print "    default: return \"\";"; print "  endcase"; print "endfunction" }' $(NETSIM_NETLISTS)/lsc_top.v > $@

# Power loss in the partition: every flop and latch and every macro word become unknown
$(NETSIM_DIR)/lsc_sw_state.svh: netsim-netlists
	awk 'BEGIN { print "// Generated by tools/netsim.mk from the partition'"'"'s final netlist" } \
	  $$1 ~ /^sg13g2_(s?dfrbp|slgcp|dl[hl])/ && $$2 != "(" { \
	    ref = (substr($$2, 1, 1) == "\\") ? $$2 " " : $$2; \
	    print "u_powered." ref ".notifier = (u_powered." ref ".notifier !== 1'"'"'b0) ? 1'"'"'b0 : 1'"'"'b1;"; cells++ } \
	  $$1 ~ /^RM_IHPSG13_1P_/ { split($$1, kind, "_"); split(kind[4], size, "x"); \
	    print "for (int word = 0; word < " size[1] "; word++) u_powered." $$2 " .i_SRAM_1P_behavioral_bm_bist.memory[word] = '"'"'x;"; \
	    print "u_powered." $$2 " .i_SRAM_1P_behavioral_bm_bist.dr_r = '"'"'x;"; macros++ } \
	  $$1 ~ /^RM_IHPSG13_2P_/ { split($$1, kind, "_"); split(kind[4], size, "x"); \
	    print "for (int word = 0; word < " size[1] "; word++) u_powered." $$2 " .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '"'"'x;"; \
	    print "u_powered." $$2 " .i_SRAM_2P_behavioral_bm_bist.dr_a_r = '"'"'x;"; \
	    print "u_powered." $$2 " .i_SRAM_2P_behavioral_bm_bist.dr_b_r = '"'"'x;"; macros++ } \
	  END { print "state_cells = " cells + 0 ";"; print "state_macros = " macros + 0 ";" }' $(NETSIM_NETLISTS)/lsc_sw.v > $@

# The partition under a name of its own, so the power wrapper can take its place
$(NETSIM_DIR)/lsc_sw_powered.v: netsim-netlists
	sed 's/^module lsc_sw (/module lsc_sw_powered (/' $(NETSIM_NETLISTS)/lsc_sw.v > $@
	grep -q '^module lsc_sw_powered (' $@

# The bench's own standby run, or frames of full lines from the release's model
ifeq ($(NETSIM_ISO_WIDTH),)
NETSIM_ISO_CASE_ARGS := +cases=$(NETSIM_CASES)
NETSIM_ISO_CASE_FILE :=
else
NETSIM_ISO_CASE := isolation_$(NETSIM_ISO_WIDTH)x$(NETSIM_ISO_LINES)
NETSIM_ISO_CASE_ARGS := +cases=$(NETSIM_DIR)/iso_cases +iso_case=$(NETSIM_ISO_CASE)
NETSIM_ISO_CASE_FILE := $(NETSIM_DIR)/iso_cases/$(NETSIM_ISO_CASE)/counts.hex
NETSIM_ISO_MODEL := $(NETSIM_TB)/../model

$(NETSIM_ISO_CASE_FILE): $(wildcard $(NETSIM_ISO_MODEL)/*.py)
	rm -rf $(dir $@)
	python3 $(NETSIM_ISO_MODEL)/iso_case.py --width $(NETSIM_ISO_WIDTH) --lines $(NETSIM_ISO_LINES) \
	  --h-taps $(NETSIM_H_TAPS) --out $(dir $@)
endif

NETSIM_ISO_FILES := $(NETSIM_DIR)/lsc_sw_powered.v $(NETSIM_TB)/lsc_sw_power.sv $(NETSIM_NETLISTS)/lsc_top.v $(NETSIM_TB)/lsc_tb.sv $(NETSIM_TB)/lsc_iso_tb.sv
NETSIM_ISO_ARGS := --top lsc_iso_tb +incdir+$(NETSIM_DIR) +test=standby +h_taps=$(NETSIM_H_TAPS) $(NETSIM_ISO_CASE_ARGS) \
  +period_ns=$(NETSIM_PERIOD)

iso-sim: $(NETSIM_DIR)/lsc_sw_powered.v $(NETSIM_DIR)/lsc_top_state.svh $(NETSIM_DIR)/lsc_sw_state.svh $(NETSIM_ISO_CASE_FILE)
	mkdir -p $(NETSIM_DIR)/logs
	@echo "netsim: standby with the partition unpowered, then frames after power-up"
	status=0; $(NETSIM_POPPY) $(NETSIM_ISO_FILES) $(NETSIM_ISO_ARGS) > $(NETSIM_DIR)/logs/iso.log 2>&1 || status=$$?; \
	grep -E 'iso: |FAIL|matched the model|^ISO' $(NETSIM_DIR)/logs/iso.log || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/iso.log,PASS,$$status)
	@echo "netsim: the same with VDD_SW off as pwr_iso_en rises, before the clamps close, which must fail"
	status=0; $(NETSIM_POPPY) $(NETSIM_ISO_FILES) $(NETSIM_ISO_ARGS) +power_off_early \
	  > $(NETSIM_DIR)/logs/iso_power_off_early.log 2>&1 || status=$$?; \
	grep -E 'iso: |^ISO' $(NETSIM_DIR)/logs/iso_power_off_early.log | head -n 12 || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/iso_power_off_early.log,FAIL,$$status)
	grep -q 'iso: FAIL: .* is unknown while isolated' $(NETSIM_DIR)/logs/iso_power_off_early.log
	@echo "netsim: iso-sim: PASS"

# The bench's own standby run beside the frames of full lines
NETSIM_STANDBY_ARGS := --top lsc_iso_tb +incdir+$(NETSIM_DIR) +test=standby +h_taps=$(NETSIM_H_TAPS) +cases=$(NETSIM_CASES) \
  +period_ns=$(NETSIM_PERIOD)

iso-standby-sim: $(NETSIM_DIR)/lsc_sw_powered.v $(NETSIM_DIR)/lsc_top_state.svh $(NETSIM_DIR)/lsc_sw_state.svh
	mkdir -p $(NETSIM_DIR)/logs
	@echo "netsim: the bench's standby run with the partition unpowered, narrow frames, a pending event and resets"
	status=0; $(NETSIM_POPPY) $(NETSIM_ISO_FILES) $(NETSIM_STANDBY_ARGS) > $(NETSIM_DIR)/logs/iso_standby.log 2>&1 || status=$$?; \
	grep -E 'iso: |FAIL|matched the model|^ISO' $(NETSIM_DIR)/logs/iso_standby.log || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/iso_standby.log,PASS,$$status)
	@echo "netsim: the standby run with VDD_SW off as pwr_iso_en rises, before the clamps close, which must fail"
	status=0; $(NETSIM_POPPY) $(NETSIM_ISO_FILES) $(NETSIM_STANDBY_ARGS) +power_off_early \
	  > $(NETSIM_DIR)/logs/iso_standby_power_off_early.log 2>&1 || status=$$?; \
	grep -E 'iso: |^ISO' $(NETSIM_DIR)/logs/iso_standby_power_off_early.log | head -n 12 || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/iso_standby_power_off_early.log,FAIL,$$status)
	grep -q 'iso: FAIL: .* is unknown while isolated' $(NETSIM_DIR)/logs/iso_standby_power_off_early.log
	@echo "netsim: iso-standby-sim: PASS"

NETSIM_XRESET_FILES := $(NETSIM_NETLISTS)/lsc_sw.v $(NETSIM_NETLISTS)/lsc_top.v $(NETSIM_TB)/lsc_xreset_tb.sv

xreset-sim: netsim-netlists
	mkdir -p $(NETSIM_DIR)/logs
	@echo "netsim: control outputs after reset"
	status=0; $(NETSIM_POPPY) $(NETSIM_XRESET_FILES) --top lsc_xreset_tb +period_ns=$(NETSIM_PERIOD) \
	  > $(NETSIM_DIR)/logs/xreset.log 2>&1 || status=$$?; \
	grep -E 'xreset: |FAIL|^XRESET' $(NETSIM_DIR)/logs/xreset.log || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/xreset.log,PASS,$$status)
	@echo "netsim: the same without ahb_hresetn, which must fail"
	status=0; $(NETSIM_POPPY) $(NETSIM_XRESET_FILES) --top lsc_xreset_tb +period_ns=$(NETSIM_PERIOD) +skip_hresetn \
	  > $(NETSIM_DIR)/logs/xreset_no_hresetn.log 2>&1 || status=$$?; \
	grep -E 'xreset: |^XRESET' $(NETSIM_DIR)/logs/xreset_no_hresetn.log | head -n 12 || true; \
	$(call netsim_expect,$(NETSIM_DIR)/logs/xreset_no_hresetn.log,FAIL,$$status)
	grep -q 'xreset: FAIL: ahb_hresp' $(NETSIM_DIR)/logs/xreset_no_hresetn.log
	@echo "netsim: xreset-sim: PASS"

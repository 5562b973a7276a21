# Port comparison of two RTL releases in the simulator

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

BUILD_DIR ?= build
PORT_COMPARE_DIR ?= $(BUILD_DIR)/port_compare
# Release 1.3.1's bench and runs, which every later release runs as well. A release's own design file can add
# tests that release 1.3.1 fails, so the comparisons keep to this list.
PORT_COMPARE_DESIGN ?= designs/lsc_top_metal_eco.json
PORT_COMPARE_REFERENCE ?= build/metal_eco_src/rtl
PORT_COMPARE_CANDIDATE ?= build/low_power_src/rtl
PORT_COMPARE_JOBS ?= 4
PORT_COMPARE_TIMEOUT ?= 900
PORT_COMPARE_MAKE = $(MAKE) --no-print-directory -f tools/port_compare.mk
PORT_COMPARE_PROBE_PATCH := scripts/port_compare_probe.patch

.PHONY: low-power-compare low-power-compare-self low-power-compare-probe port-compare

# Release 1.4's port rules, where its ports may differ from release 1.3.1's. Release 1.4 turns isolation on
# after the second pclk edge after prst_n falls and asserts the partition's reset after the third, so the
# partition's ports are compared from that third edge on. Its partition still makes the lookups of those edges,
# so the degamma read data is compared again once both sides agree, and the PWM addresses only with pwm_valid,
# the only time the top takes them. With IN_EN low both inputs take words at full rate where release 1.3.1's
# video input takes one every second cycle, and the coefficient input takes only words of lines that taken
# frames still need, so vid_ready and coef_ready are compared there only while a word is offered. The
# registered ready follows IN_EN one edge late.
LOW_POWER_COMPARE_RULES := --partition-hold 3 --settle sw.dg_rdata_r,sw.dg_rdata_g,sw.dg_rdata_b \
  --ignore-while sw.pwm_addr_r,sw.pwm_addr_g,sw.pwm_addr_b:sw.pwm_valid=0 \
  --ignore-while top.coef_ready,sw.coef_ready:sw.cfg_in_en@edge=0,top.coef_valid=0 \
  --ignore-while top.vid_ready,sw.vid_ready:sw.cfg_in_en@edge=0,top.vid_valid=0

# The first blank line after a live line starts P cycles after the line's last pixel, no longer P cycles after
# its start, so the standby run is compared up to that line. In the resets run the video input takes a pixel
# with IN_EN low on an edge where release 1.3.1 takes none, and both run apart from there.
LOW_POWER_COMPARE_STATED := --stated standby=top.ser_line_start@99077.876 --stated resets=sw.vid_ready@181089.852
LOW_POWER_COMPARE_NOTES := \
  --note "Release 1.4 (specification, Resets): isolation turns on after the second pclk edge after prst_n falls and the partition reset falls after the third, where release 1.3.1 does both at once and after the first. The partition ports are not compared from time 0 and from each prst_n fall up to that third edge, and are all compared on it. The top ports are compared on every time step." \
  --note "Release 1.4 (specification, Tables and Resets): the partition runs two edges into prst_n with the clamps open, and their lookups are carried out. The degamma read data, which has no reset, is compared again from the time step in which both sides agree, and the PWM addresses are compared while pwm_valid is high, since the top takes them only then." \
  --note "Release 1.4 (specification, Coefficient input): with IN_EN low the port takes only words of lines that taken CAL_EN frames still need, at full rate, where release 1.3.1 keeps coef_ready high to the end of the coefficient frame. coef_ready is not compared while IN_EN was low at the last pclk edge and coef_valid is low, so every word offered is compared." \
  --note "Release 1.4 (specification, Video input): with IN_EN low the input receives the frame in progress at full rate, where release 1.3.1 takes one pixel every second cycle. vid_ready is not compared while IN_EN was low at the last pclk edge and vid_valid is low, so every pixel offered is compared." \
  --note "Release 1.4, random start (specification, Resets): before the first pclk edge the simulator has applied no reset, and release 1.4 also gates vid_ready and coef_ready with a register that the synchronized prst_n clears, so the top ports show other functions of the random start state and are compared from the first pclk edge, on which all are compared. The partition clock gate takes the copy of prst_n synchronized on both edges, so the partition registers without reset (the BIST read path) shift their random start values on other edges before the partition reset. A partition port that differs when the first hold ends is compared from the time step in which both sides agree, and one that never agrees fails the run." \
  --note "Release 1.4 (specification, Output stage and timing): the first blank line after the last live line starts on the latest of L + P, S + P and B + 2. In the standby run S = L + 63 and P = 528, so release 1.4 starts it at L + 591, where release 1.3.1 starts it at L + 528 (99077.876 ns). The bench of release 1.3.1 checks L + 528 and fails the standby run on release 1.4 there."

# Release 1.4's RTL against release 1.3.1's. The candidate folder is rebuilt from its patch only when it is
# the default one, so that any other folder can be compared as it stands.
low-power-compare:
	$(MAKE) --no-print-directory -f Makefile metal-eco-sources
	$(if $(filter build/low_power_src/rtl,$(PORT_COMPARE_CANDIDATE)),$(MAKE) --no-print-directory -f flow/low_power/low_power.mk low-power-sources)
	rm -rf $(PORT_COMPARE_DIR)/low_power $(PORT_COMPARE_DIR)/port_compare.txt
	$(PORT_COMPARE_MAKE) -j $(PORT_COMPARE_JOBS) port-compare PORT_COMPARE_OUT=$(PORT_COMPARE_DIR)/low_power \
	  PORT_COMPARE_CANDIDATE=$(PORT_COMPARE_CANDIDATE) PORT_COMPARE_REPORT=$(PORT_COMPARE_DIR)/port_compare.txt \
	  PORT_COMPARE_RULES="$(LOW_POWER_COMPARE_RULES)" PORT_COMPARE_STATED='$(LOW_POWER_COMPARE_STATED) $(LOW_POWER_COMPARE_NOTES)'

# Release 1.3.1's RTL against a copy of itself, which must pass on every run
low-power-compare-self:
	$(MAKE) --no-print-directory -f Makefile metal-eco-sources
	rm -rf $(PORT_COMPARE_DIR)/self_rtl
	mkdir -p $(PORT_COMPARE_DIR)
	cp -r $(PORT_COMPARE_REFERENCE) $(PORT_COMPARE_DIR)/self_rtl
	rm -rf $(PORT_COMPARE_DIR)/self $(PORT_COMPARE_DIR)/port_compare_self.txt
	$(PORT_COMPARE_MAKE) -j $(PORT_COMPARE_JOBS) port-compare PORT_COMPARE_OUT=$(PORT_COMPARE_DIR)/self \
	  PORT_COMPARE_CANDIDATE=$(PORT_COMPARE_DIR)/self_rtl PORT_COMPARE_REPORT=$(PORT_COMPARE_DIR)/port_compare_self.txt \
	  PORT_COMPARE_RULES="$(LOW_POWER_COMPARE_RULES)"

# Release 1.3.1's RTL with vid_ready rising one cycle late after every cycle it is low, against release
# 1.3.1's, with release 1.4's port rules. The comparison must fail, and each failing run must first differ at
# vid_ready.
PORT_COMPARE_PROBE_RTL := $(PORT_COMPARE_DIR)/probe_rtl
PORT_COMPARE_PROBE_REPORT := $(PORT_COMPARE_DIR)/port_compare_probe.txt

low-power-compare-probe:
	$(MAKE) --no-print-directory -f Makefile metal-eco-sources
	rm -rf $(PORT_COMPARE_PROBE_RTL)
	mkdir -p $(PORT_COMPARE_DIR)
	cp -r $(PORT_COMPARE_REFERENCE) $(PORT_COMPARE_PROBE_RTL)
	patch -d $(PORT_COMPARE_PROBE_RTL) -p1 -s --no-backup-if-mismatch < $(PORT_COMPARE_PROBE_PATCH)
	rm -rf $(PORT_COMPARE_DIR)/probe $(PORT_COMPARE_PROBE_REPORT)
	if $(PORT_COMPARE_MAKE) -j $(PORT_COMPARE_JOBS) -k port-compare PORT_COMPARE_OUT=$(PORT_COMPARE_DIR)/probe \
	  PORT_COMPARE_CANDIDATE=$(PORT_COMPARE_PROBE_RTL) PORT_COMPARE_REPORT=$(PORT_COMPARE_PROBE_REPORT) \
	  PORT_COMPARE_RULES="$(LOW_POWER_COMPARE_RULES)" PORT_COMPARE_STATED='$(LOW_POWER_COMPARE_STATED)'; then \
	  echo "low-power-compare-probe: the comparison passed on the mutant, FAIL"; exit 1; fi
	tail -n 1 $(PORT_COMPARE_PROBE_REPORT) | grep -q '^PORT COMPARE FAIL' || \
	  { echo "low-power-compare-probe: no verdict in $(PORT_COMPARE_PROBE_REPORT), FAIL"; exit 1; }
	failing=$$(grep -l '^verdict: FAIL' $(PORT_COMPARE_DIR)/probe/results/*.result | wc -l); \
	at_ready=$$(grep -l '^first difference: [0-9.]* ns [a-z]*\.vid_ready ' $(PORT_COMPARE_DIR)/probe/results/*.result | wc -l); \
	other=$$(grep -h '^problem: ' $(PORT_COMPARE_DIR)/probe/results/*.result | grep -vc 'ports differ from' || true); \
	echo "low-power-compare-probe: $$failing runs differ, $$at_ready of them first at vid_ready, $$other other problems" \
	  | tee -a $(PORT_COMPARE_PROBE_REPORT); \
	[ $$failing -gt 0 ] && [ $$at_ready = $$failing ] && [ $$other = 0 ] || \
	  { echo "low-power-compare-probe: the comparison did not fail on vid_ready alone, FAIL"; exit 1; }

# Run the locked bench alone on the mutant's stalls run
	$(PORT_COMPARE_MAKE) port-compare-bench-stalls PORT_COMPARE_OUT=$(PORT_COMPARE_DIR)/probe \
	  PORT_COMPARE_CANDIDATE=$(PORT_COMPARE_PROBE_RTL) | grep '^port-compare: the bench alone' | tee -a $(PORT_COMPARE_PROBE_REPORT)
	echo "low-power-compare-probe: PASS, the comparison fails on the mutant at vid_ready" | tee -a $(PORT_COMPARE_PROBE_REPORT)

# Release 2.0's RTL against release 1.4's, through release 1.3.1's bench runs at 512 LEDs, which both releases
# run. The ID value on ahb_hrdata and the partition's wider cfg_dst_width, which the interface gives, are
# taken as equal. Four runs may first differ where the interface or the wider registers say: ahb at the
# read-back of a DST_WIDTH write above 512, bist at the first read of a bank word above 511, and each
# resets_sweep at time 0, since the one bit wider configuration stage draws another random start value.
# Both releases follow the repaired port rules, so in the standby run the bench fails both at its check of
# the first blank line after a live line, which it expects P cycles after the line's start.
DERIVATIVE_COMPARE_REFERENCE := build/low_power_src/rtl
DERIVATIVE_COMPARE_ALLOW := --same-value top.ahb_hrdata=4c530003:4c534b01 --port-width lsc_sw.cfg_dst_width=[10:0] \
  --bench-stated 'standby=first blank line starts 591 cycles after the last live line, expected 528'
DERIVATIVE_COMPARE_STATED := --stated ahb=top.ahb_hrdata --stated bist=sw.bist_dout --stated resets_sweep=sw.cfg_dst_height \
  --stated resets_sweep_seed2=sw.cfg_dst_height
DERIVATIVE_COMPARE_NOTE := --note "Release 2.0: ID reads 0x4C534B01, DST_WIDTH spans 1 to 1024 and every macro decodes all ten \
  bits of bist_addr (interface, section Release 2.0 registers), and u_cfg_cdc.stage_set is 87 bits wide." \
  --note "Releases 1.4 and 2.0 (specification, Output stage and timing): the first blank line after a live line starts on the latest of L + P, S + P and B + 2, which is L + 591 in the standby run. The bench of release 1.3.1 expects L + 528 and fails the standby run on both releases there, while their ports agree on every time step."
DERIVATIVE_COMPARE_REPORT := $(PORT_COMPARE_DIR)/port_compare_2.0.txt
derivative_compare = $(PORT_COMPARE_MAKE) -j $(PORT_COMPARE_JOBS) $(3) port-compare PORT_COMPARE_OUT=$(PORT_COMPARE_DIR)/$(1) \
	PORT_COMPARE_REFERENCE=$(DERIVATIVE_COMPARE_REFERENCE) PORT_COMPARE_CANDIDATE=$(2) PORT_COMPARE_DERIVATIVE=1 \
	PORT_COMPARE_ALLOW="$(DERIVATIVE_COMPARE_ALLOW)" PORT_COMPARE_STATED='$(DERIVATIVE_COMPARE_STATED) $(DERIVATIVE_COMPARE_NOTE)'

.PHONY: derivative-compare derivative-compare-probe
derivative-compare:
	$(MAKE) --no-print-directory -f Makefile 1k-sources
	rm -rf $(PORT_COMPARE_DIR)/1k $(DERIVATIVE_COMPARE_REPORT)
	$(call derivative_compare,1k,build/1k_src/rtl) PORT_COMPARE_REPORT=$(DERIVATIVE_COMPARE_REPORT)

# Release 2.0's RTL with vid_ready rising one cycle late after every cycle it is low. The comparison must
# fail, and each run that fails must first differ at vid_ready.
DERIVATIVE_PROBE_RTL := $(PORT_COMPARE_DIR)/probe_1k_rtl
DERIVATIVE_PROBE_REPORT := $(PORT_COMPARE_DIR)/port_compare_probe_2.0.txt

derivative-compare-probe:
	$(MAKE) --no-print-directory -f Makefile 1k-sources
	rm -rf $(DERIVATIVE_PROBE_RTL) $(PORT_COMPARE_DIR)/probe_1k $(DERIVATIVE_PROBE_REPORT)
	mkdir -p $(PORT_COMPARE_DIR)
	cp -r build/1k_src/rtl $(DERIVATIVE_PROBE_RTL)
	patch -d $(DERIVATIVE_PROBE_RTL) -p1 -s --no-backup-if-mismatch < scripts/port_compare_probe_1k.patch
	if $(call derivative_compare,probe_1k,$(DERIVATIVE_PROBE_RTL),-k) PORT_COMPARE_REPORT=$(DERIVATIVE_PROBE_REPORT); then \
	  echo "derivative-compare-probe: the comparison passed on the mutant, FAIL"; exit 1; fi
	tail -n 1 $(DERIVATIVE_PROBE_REPORT) | grep -q '^PORT COMPARE FAIL' || \
	  { echo "derivative-compare-probe: no verdict in $(DERIVATIVE_PROBE_REPORT), FAIL"; exit 1; }
	failing=$$(grep -cE '  FAIL *$$' $(DERIVATIVE_PROBE_REPORT) || true); \
	at_ready=$$(grep -E '  FAIL *$$' $(DERIVATIVE_PROBE_REPORT) | grep -cE ' [a-z]+\.vid_ready ' || true); \
	echo "derivative-compare-probe: $$failing runs fail, $$at_ready of them first at vid_ready" | tee -a $(DERIVATIVE_PROBE_REPORT); \
	[ $$failing -gt 0 ] && [ $$at_ready = $$failing ] || \
	  { echo "derivative-compare-probe: the comparison did not fail on vid_ready alone, FAIL"; exit 1; }
	echo "derivative-compare-probe: PASS, the comparison fails on the mutant at vid_ready" | tee -a $(DERIVATIVE_PROBE_REPORT)

# One comparison, with PORT_COMPARE_OUT, PORT_COMPARE_CANDIDATE and PORT_COMPARE_REPORT set by the targets above
ifdef PORT_COMPARE_OUT
include $(PORT_COMPARE_OUT)/runs.mk

$(PORT_COMPARE_OUT)/runs.mk: $(PORT_COMPARE_DESIGN) scripts/port_compare.py
	mkdir -p $(PORT_COMPARE_OUT)/results
	python3 scripts/port_compare.py runs $(PORT_COMPARE_DESIGN) $@

# Kit models of the macros and of the cells that the RTL instantiates
PORT_COMPARE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_COMPARE_MODELS := \
  $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PORT_COMPARE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PORT_COMPARE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# The partition macros of release 2.0
ifeq ($(PORT_COMPARE_DERIVATIVE),1)
PORT_COMPARE_MODELS += $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(PORT_COMPARE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
endif

PORT_COMPARE_RTL_reference := $(PORT_COMPARE_REFERENCE)
PORT_COMPARE_RTL_candidate := $(PORT_COMPARE_CANDIDATE)

# File list of one side: the models, that side's RTL, the locked bench and the trace wrapper
$(PORT_COMPARE_OUT)/%/sim.f: $(PORT_COMPARE_OUT)/runs.mk
	[ -s $(PORT_COMPARE_RTL_$*)/lsc_top.sv ] || { echo "port-compare: no RTL in $(PORT_COMPARE_RTL_$*), FAIL"; exit 1; }
	mkdir -p $(@D)
	{ echo "+define+FUNCTIONAL"; \
	  for file in $(PORT_COMPARE_MODELS); do echo "-v $$file"; done; \
	  for file in $(sort $(wildcard $(PORT_COMPARE_RTL_$*)/lsc_*.sv)) $(PORT_COMPARE_BENCH) scripts/port_trace.sv; do \
	    echo "$(CURDIR)/$$file"; done; } > $@

# One run of one side. The resets sweep starts from a random state drawn from the run's seed, as the bench
# targets run it. The simulator draws each register's start value from the seed and the register's
# hierarchical name, so both sides start alike wherever their names agree.
port_compare_start = $(if $(filter resets_sweep,$(PORT_COMPARE_TEST_$(1))),--two-state=random:$(PORT_COMPARE_SEED_$(1)) --two-state-module lsc_top)

PORT_COMPARE_TRACES := $(foreach side,reference candidate,$(foreach run,$(PORT_COMPARE_RUNS),$(PORT_COMPARE_OUT)/$(side)/$(run).trace.gz))

$(PORT_COMPARE_TRACES): $(PORT_COMPARE_OUT)/%.trace.gz: $(PORT_COMPARE_OUT)/reference/sim.f $(PORT_COMPARE_OUT)/candidate/sim.f
	echo "port-compare: $(*F) on the $(*D)"
	status=0; \
	timeout $(PORT_COMPARE_TIMEOUT) poppy sim -f $(@D)/sim.f --top port_trace --threads 1 --build-threads 1 --seed $(PORT_COMPARE_SEED_$(*F)) \
	  $(call port_compare_start,$(*F)) $(PORT_COMPARE_ARGS_$(*F)) +period_ns=$(PORT_COMPARE_PCLK_NS) \
	  +port_trace=$(@D)/$(*F).trace > $(@D)/$(*F).log 2>&1 || status=$$?; \
	echo "- simulator exit $$status" >> $(@D)/$(*F).log
	gzip -1 -f $(@D)/$(*F).trace

$(PORT_COMPARE_OUT)/results/%.result: $(PORT_COMPARE_OUT)/reference/%.trace.gz $(PORT_COMPARE_OUT)/candidate/%.trace.gz
	python3 scripts/port_compare.py compare --run $* --plusargs "$(PORT_COMPARE_ARGS_$*)" \
	  --reference $(PORT_COMPARE_OUT)/reference/$*.trace.gz --candidate $(PORT_COMPARE_OUT)/candidate/$*.trace.gz \
	  --reference-log $(PORT_COMPARE_OUT)/reference/$*.log --candidate-log $(PORT_COMPARE_OUT)/candidate/$*.log \
	  --reference-rtl $(PORT_COMPARE_REFERENCE) --candidate-rtl $(PORT_COMPARE_CANDIDATE) --out $@$(if $(PORT_COMPARE_ALLOW), $(PORT_COMPARE_ALLOW)) \
	  $(PORT_COMPARE_RULES)$(if $(and $(PORT_COMPARE_RULES),$(call port_compare_start,$*)), --random-start)

# Locked bench alone on the candidate, for its own verdict on a run
port-compare-bench-%: $(PORT_COMPARE_OUT)/candidate/sim.f
	timeout $(PORT_COMPARE_TIMEOUT) poppy sim -f $< --top $(PORT_COMPARE_BENCH_TOP) --threads 1 --build-threads 1 \
	  --seed $(PORT_COMPARE_SEED_$*) $(call port_compare_start,$*) $(PORT_COMPARE_ARGS_$*) +period_ns=$(PORT_COMPARE_PCLK_NS) \
	  > $(PORT_COMPARE_OUT)/candidate/$*.bench.log 2>&1 || true
	@echo "port-compare: the bench alone on $(PORT_COMPARE_CANDIDATE), run $*: $$(grep -v '^- ' $(PORT_COMPARE_OUT)/candidate/$*.bench.log | tail -n 1)"

port-compare: $(foreach run,$(PORT_COMPARE_RUNS),$(PORT_COMPARE_OUT)/results/$(run).result)
	python3 scripts/port_compare.py report --design $(PORT_COMPARE_DESIGN) --reference $(PORT_COMPARE_REFERENCE) \
	  --candidate $(PORT_COMPARE_CANDIDATE) --results $(PORT_COMPARE_OUT)/results --out $(PORT_COMPARE_REPORT) \
	  --note "Simulator: one thread a run, pclk $(PORT_COMPARE_PCLK_NS) ns."$(if $(PORT_COMPARE_STATED), $(PORT_COMPARE_STATED)) \
	  --note "Start state: the resets_sweep runs start from the simulator's random two-state state of lsc_top, drawn from the run's seed and each register's hierarchical name, the same seed on both sides. A register that the candidate adds or renames starts from another value, and where such a value reaches a port before a reset or a load clears it, the ports differ. Such a difference is examined, and fails the run unless a note above states it."
endif

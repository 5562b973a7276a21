# Release 1.4 testbench runs
#
# make bench-low-power              every run in Poppy
# make bench-low-power-NAME         one run in Poppy (bench-low-power-live_to_blank, ...)
# make bench-low-power-verilator    every run in Verilator, as the sign-off builds it
# make bench-low-power-vl-NAME      one run in Verilator
# make bench-low-power-pins         the pin probe bench's prst_table_pins run in Verilator and Poppy
# make bench-low-power-on-1.3.1     the port rule runs that must fail on release 1.3.1's RTL, each on its cause

BUILD_DIR ?= build
BENCH_LOW_POWER_SRC := build/low_power_src
BENCH_LOW_POWER_1_3_1_RTL := build/metal_eco_src/rtl
BENCH_LOW_POWER_DIR ?= $(BUILD_DIR)/low_power_tb
BENCH_LOW_POWER_THREADS ?= 4
BENCH_LOW_POWER_PERIOD ?= 8.695
BENCH_LOW_POWER_SEED ?= 1
BENCH_LOW_POWER_CASES := $(BENCH_LOW_POWER_SRC)/tests/cases
BENCH_LOW_POWER_RULE_TESTS := live_to_blank table_read_reset coef_in_en_low video_in_en_low prst_table_pins \
  coef_in_en_low_rate video_in_en_low_rate
BENCH_LOW_POWER_TESTS := workload binning upscale stalls ahb resets resets_sweep standby errors bist \
  $(BENCH_LOW_POWER_RULE_TESTS)

# Kit models of the macros and of the two cells that the RTL instantiates
BENCH_LOW_POWER_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_LOW_POWER_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_LOW_POWER_MODELS := \
  $(BENCH_LOW_POWER_SRAM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(BENCH_LOW_POWER_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_LOW_POWER_SRAM_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $(BENCH_LOW_POWER_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_LOW_POWER_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_LOW_POWER_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_LOW_POWER_CELL_DIR)/sg13g2_stdcell.v $(BENCH_LOW_POWER_CELL_DIR)/sg13g2_udp.v

# The cause that each port rule run must show on release 1.3.1's RTL, which carries the same code as release 1.4.
# The pin probe bench fails prst_table_pins on the clamp enable.
BENCH_LOW_POWER_CAUSE_live_to_blank := the live line sent 44 of its 85 pixels
BENCH_LOW_POWER_CAUSE_table_read_reset := OKAY with 0x00000000
BENCH_LOW_POWER_CAUSE_coef_in_en_low := case a: 801 of the 1600 words
BENCH_LOW_POWER_CAUSE_video_in_en_low := a frame taken in part
BENCH_LOW_POWER_CAUSE_video_in_en_low_rate := video line time: line 1 starts 949 cycles after line 0, limit 528

# Release 1.3.1 takes the coefficient words of an open coefficient frame at full rate with IN_EN low, so its line
# times meet coef_in_en_low_rate. That run fails there only on the next frame's first word, which coef_in_en_low
# already shows, and is left out.
BENCH_LOW_POWER_ON_1_3_1_TESTS := $(filter-out coef_in_en_low_rate,$(BENCH_LOW_POWER_RULE_TESTS))

.PHONY: bench-low-power bench-low-power-verilator bench-low-power-sources bench-low-power-pins \
  bench-low-power-on-1.3.1 $(addprefix bench-low-power-,$(BENCH_LOW_POWER_TESTS)) \
  $(addprefix bench-low-power-vl-,$(BENCH_LOW_POWER_TESTS))

# Bring release 1.4's sources and bench up to date before every build
bench-low-power-sources:
	$(MAKE) --no-print-directory low-power-sources

# File list of one RTL folder with release 1.4's bench files: $(call bench_low_power_list,RTL_DIR,LIST,BENCH_FILES)
bench_low_power_list = mkdir -p $(dir $(2)) && \
	{ echo "+define+FUNCTIONAL"; \
	  for file in $(BENCH_LOW_POWER_MODELS); do echo "-v $$file"; done; \
	  ls $(CURDIR)/$(1)/lsc_*.sv; \
	  for file in $(3); do echo "$(CURDIR)/$(BENCH_LOW_POWER_SRC)/tb/$$file"; done; } > $(2)

# Verilator build, as the sign-off runs it: $(call bench_low_power_build,LIST,FOLDER,TOP)
bench_low_power_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top $(3) -Mdir $(2) -o $(3) \
	-j $(BENCH_LOW_POWER_THREADS) -f $(1) > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }

# One Verilator run, its time and its last line: $(call bench_low_power_run,BINARY,TEST,LOG)
bench_low_power_run = start=$$(date +%s.%N); \
	$(1) +test=$(2) +seed=$(BENCH_LOW_POWER_SEED) +h_taps=4 +cases=$(BENCH_LOW_POWER_CASES) \
	  +period_ns=$(BENCH_LOW_POWER_PERIOD) > $(3) 2>&1 || true; \
	seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
	echo "verilator: $(2) took $$seconds s: $$(grep -v '^- ' $(3) | tail -n 1)"

$(BENCH_LOW_POWER_DIR)/verilator/lsc_tb: bench-low-power-sources
	$(call bench_low_power_list,$(BENCH_LOW_POWER_SRC)/rtl,$(BENCH_LOW_POWER_DIR)/bench.f,lsc_tb.sv)
	$(call bench_low_power_build,$(BENCH_LOW_POWER_DIR)/bench.f,$(BENCH_LOW_POWER_DIR)/verilator,lsc_tb)

# Every run in Verilator
bench-low-power-verilator: $(BENCH_LOW_POWER_DIR)/verilator/lsc_tb
	mkdir -p $(BENCH_LOW_POWER_DIR)/logs
	failed=0; \
	for test in $(BENCH_LOW_POWER_TESTS); do \
	  log=$(BENCH_LOW_POWER_DIR)/logs/$$test.vl.log; \
	  $(call bench_low_power_run,$<,$$test,$$log); \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' || failed=$$((failed + 1)); \
	done; \
	echo "verilator: $(words $(BENCH_LOW_POWER_TESTS)) runs, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix bench-low-power-vl-,$(BENCH_LOW_POWER_TESTS)): bench-low-power-vl-%: $(BENCH_LOW_POWER_DIR)/verilator/lsc_tb
	mkdir -p $(BENCH_LOW_POWER_DIR)/logs
	$(call bench_low_power_run,$<,$*,$(BENCH_LOW_POWER_DIR)/logs/$*.vl.log)
	grep -v '^- ' $(BENCH_LOW_POWER_DIR)/logs/$*.vl.log | tail -n 1 | grep -qx 'BENCH PASS'

# Every run in Poppy, four-state
bench-low-power: $(addprefix bench-low-power-,$(BENCH_LOW_POWER_TESTS))

$(addprefix bench-low-power-,$(BENCH_LOW_POWER_TESTS)): bench-low-power-%: bench-low-power-sources
	$(call bench_low_power_list,$(BENCH_LOW_POWER_SRC)/rtl,$(BENCH_LOW_POWER_DIR)/bench.f,lsc_tb.sv)
	mkdir -p $(BENCH_LOW_POWER_DIR)/logs
	start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_LOW_POWER_DIR)/bench.f --top lsc_tb --threads 2 --seed $(BENCH_LOW_POWER_SEED) +test=$* \
	  +seed=$(BENCH_LOW_POWER_SEED) +h_taps=4 +cases=$(BENCH_LOW_POWER_CASES) +period_ns=$(BENCH_LOW_POWER_PERIOD) \
	  > $(BENCH_LOW_POWER_DIR)/logs/$*.poppy.log 2>&1 || true; \
	seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
	echo "poppy: $* took $$seconds s: $$(grep -v '^- ' $(BENCH_LOW_POWER_DIR)/logs/$*.poppy.log | tail -n 1)"
	grep -v '^- ' $(BENCH_LOW_POWER_DIR)/logs/$*.poppy.log | tail -n 1 | grep -qx 'BENCH PASS'

# The pin probe bench reaches inside the design, which the sign-off's bench may not, so it runs here alone. It
# must pass and must have watched all six falls of prst_n.
BENCH_LOW_POWER_PINS_DIR := $(BENCH_LOW_POWER_DIR)/pins

bench-low-power-pins: bench-low-power-sources
	$(call bench_low_power_list,$(BENCH_LOW_POWER_SRC)/rtl,$(BENCH_LOW_POWER_PINS_DIR)/bench.f,lsc_tb.sv lsc_pin_tb.sv)
	$(call bench_low_power_build,$(BENCH_LOW_POWER_PINS_DIR)/bench.f,$(BENCH_LOW_POWER_PINS_DIR)/verilator,lsc_pin_tb)
	$(call bench_low_power_run,$(BENCH_LOW_POWER_PINS_DIR)/verilator/lsc_pin_tb,prst_table_pins,$(BENCH_LOW_POWER_PINS_DIR)/pins.vl.log)
	grep -v '^- ' $(BENCH_LOW_POWER_PINS_DIR)/pins.vl.log | tail -n 1 | grep -qx 'BENCH PASS'
	grep -q 'pin probe: prst_n fall 6,' $(BENCH_LOW_POWER_PINS_DIR)/pins.vl.log
	poppy sim -f $(BENCH_LOW_POWER_PINS_DIR)/bench.f --top lsc_pin_tb --threads 2 --seed $(BENCH_LOW_POWER_SEED) \
	  +test=prst_table_pins +seed=$(BENCH_LOW_POWER_SEED) +h_taps=4 +cases=$(BENCH_LOW_POWER_CASES) \
	  +period_ns=$(BENCH_LOW_POWER_PERIOD) > $(BENCH_LOW_POWER_PINS_DIR)/pins.poppy.log 2>&1 || true
	grep -v '^- ' $(BENCH_LOW_POWER_PINS_DIR)/pins.poppy.log | tail -n 1 | grep -qx 'BENCH PASS'
	grep -q 'pin probe: prst_n fall 6,' $(BENCH_LOW_POWER_PINS_DIR)/pins.poppy.log
	echo "pins: the clamp enable, the resets and the table pin inputs held between pclk edges at six prst_n falls"

# Release 1.4's bench on release 1.3.1's RTL: every port rule run must fail on its cause, and so must the pin probe
BENCH_LOW_POWER_1_3_1_DIR := $(BENCH_LOW_POWER_DIR)/on_1.3.1

bench-low-power-on-1.3.1: bench-low-power-sources
	$(call bench_low_power_list,$(BENCH_LOW_POWER_1_3_1_RTL),$(BENCH_LOW_POWER_1_3_1_DIR)/bench.f,lsc_tb.sv lsc_pin_tb.sv)
	$(call bench_low_power_build,$(BENCH_LOW_POWER_1_3_1_DIR)/bench.f,$(BENCH_LOW_POWER_1_3_1_DIR)/verilator,lsc_pin_tb)
	wrong=0; \
	for test in $(BENCH_LOW_POWER_ON_1_3_1_TESTS); do \
	  log=$(BENCH_LOW_POWER_1_3_1_DIR)/$$test.log; \
	  $(call bench_low_power_run,$(BENCH_LOW_POWER_1_3_1_DIR)/verilator/lsc_pin_tb,$$test,$$log); \
	  case $$test in \
	    live_to_blank) cause="$(BENCH_LOW_POWER_CAUSE_live_to_blank)";; \
	    table_read_reset) cause="$(BENCH_LOW_POWER_CAUSE_table_read_reset)";; \
	    coef_in_en_low) cause="$(BENCH_LOW_POWER_CAUSE_coef_in_en_low)";; \
	    video_in_en_low) cause="$(BENCH_LOW_POWER_CAUSE_video_in_en_low)";; \
	    video_in_en_low_rate) cause="$(BENCH_LOW_POWER_CAUSE_video_in_en_low_rate)";; \
	    *) cause="pin probe: isolated";; esac; \
	  if grep -qx 'BENCH PASS' $$log || ! grep -q "FAIL: .*$$cause" $$log; then \
	    echo "on 1.3.1: $$test did not fail on '$$cause'"; wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	[ $$wrong -eq 0 ]
	echo "on 1.3.1: the $(words $(BENCH_LOW_POWER_ON_1_3_1_TESTS)) port rule runs fail, each on its cause"

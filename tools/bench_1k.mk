# Release 2.0 testbench runs

BUILD_DIR ?= build
BENCH_1K_SRC := build/1k_src
BENCH_1K_14_RTL := build/low_power_src/rtl
BENCH_1K_DIR ?= $(BUILD_DIR)/1k_tb
BENCH_1K_THREADS ?= 4
BENCH_1K_PERIOD ?= 8.695
BENCH_1K_SEED ?= 1
BENCH_1K_H_TAPS ?= 4
BENCH_1K_SECONDS ?= 40
BENCH_1K_CASES := $(BENCH_1K_SRC)/tests/cases
BENCH_1K_RULE_TESTS := live_to_blank table_read_reset coef_in_en_low video_in_en_low prst_table_pins \
  coef_in_en_low_rate video_in_en_low_rate
BENCH_1K_TESTS := workload line_512 binning step_max upscale stalls ahb resets resets_sweep standby errors bist \
  $(BENCH_1K_RULE_TESTS)

# Kit models of the derivative's macros and of the two cells that the RTL instantiates
BENCH_1K_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_1K_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_1K_MODELS := \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_1K_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_1K_CELL_DIR)/sg13g2_stdcell.v $(BENCH_1K_CELL_DIR)/sg13g2_udp.v

.PHONY: bench-1k bench-1k-verilator bench-1k-sources bench-1k-probes bench-1k-on-1.4 bench-1k-pins bench-1k-probe-line-512 \
  bench-1k-probe-wrap bench-1k-probe-bist bench-1k-probe-binned bench-1k-probe-first-blank \
  bench-1k-probe-narrow-accumulator bench-1k-probe-narrow-first-tap bench-1k-probe-narrow-reads \
  $(addprefix bench-1k-,$(BENCH_1K_TESTS)) \
  $(addprefix bench-1k-vl-,$(BENCH_1K_TESTS))

# Bring the derivative's sources and cases up to date before every build. The simulator compiles again only
# what has changed.
bench-1k-sources:
	$(MAKE) --no-print-directory 1k-sources

# File list of one RTL folder with the derivative's bench: $(call bench_1k_list,RTL_DIR,LIST)
bench_1k_list = mkdir -p $(dir $(2)) && \
	{ echo "+define+FUNCTIONAL"; \
	  for file in $(BENCH_1K_MODELS); do echo "-v $$file"; done; \
	  ls $(CURDIR)/$(1)/lsc_*.sv; \
	  echo "$(CURDIR)/$(BENCH_1K_SRC)/tb/lsc_tb.sv"; } > $(2)

# Verilator build, as the sign-off runs it: $(call bench_1k_build,LIST,FOLDER)
bench_1k_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top lsc_tb -Mdir $(2) -o lsc_tb \
	-j $(BENCH_1K_THREADS) -f $(1) > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }

# One Verilator run, its time and its last line: $(call bench_1k_run,BINARY,TEST,LOG,CASES)
bench_1k_run = start=$$(date +%s.%N); \
	$(1) +test=$(2) +seed=$(BENCH_1K_SEED) +h_taps=$(BENCH_1K_H_TAPS) +cases=$(4) +period_ns=$(BENCH_1K_PERIOD) \
	  > $(3) 2>&1 || true; \
	seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
	verdict=$$(grep -v '^- ' $(3) | tail -n 1); \
	echo "verilator: $(2) took $$seconds s: $$verdict $$(grep '^FIGURE' $(3) | tr '\n' ' ')"

$(BENCH_1K_DIR)/verilator/lsc_tb: bench-1k-sources
	$(call bench_1k_list,$(BENCH_1K_SRC)/rtl,$(BENCH_1K_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_DIR)/bench.f,$(BENCH_1K_DIR)/verilator)

# Every run in Verilator, timed one by one and together against the sign-off's allowance
bench-1k-verilator: $(BENCH_1K_DIR)/verilator/lsc_tb
	mkdir -p $(BENCH_1K_DIR)/logs
	failed=0; all_start=$$(date +%s.%N); \
	for test in $(BENCH_1K_TESTS); do \
	  log=$(BENCH_1K_DIR)/logs/$$test.vl.log; \
	  $(call bench_1k_run,$<,$$test,$$log,$(BENCH_1K_CASES)); \
	  grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' || failed=$$((failed + 1)); \
	done; \
	total=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$all_start}"); \
	echo "verilator: $(words $(BENCH_1K_TESTS)) runs took $$total s together (allowed $(BENCH_1K_SECONDS) s), $$failed failed"; \
	[ $$failed -eq 0 ] || exit 1; \
	awk "BEGIN {exit !($$total < $(BENCH_1K_SECONDS))}" || { echo "verilator: the runs took longer than $(BENCH_1K_SECONDS) s"; exit 1; }

$(addprefix bench-1k-vl-,$(BENCH_1K_TESTS)): bench-1k-vl-%: $(BENCH_1K_DIR)/verilator/lsc_tb
	mkdir -p $(BENCH_1K_DIR)/logs
	$(call bench_1k_run,$<,$*,$(BENCH_1K_DIR)/logs/$*.vl.log,$(BENCH_1K_CASES))
	grep -v '^- ' $(BENCH_1K_DIR)/logs/$*.vl.log | tail -n 1 | grep -qx 'BENCH PASS'

# Every run in Poppy, four-state
bench-1k: $(addprefix bench-1k-,$(BENCH_1K_TESTS))

$(addprefix bench-1k-,$(BENCH_1K_TESTS)): bench-1k-%: bench-1k-sources
	$(call bench_1k_list,$(BENCH_1K_SRC)/rtl,$(BENCH_1K_DIR)/bench.f)
	mkdir -p $(BENCH_1K_DIR)/logs
	start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_1K_DIR)/bench.f --top lsc_tb --threads 2 --seed $(BENCH_1K_SEED) +test=$* +seed=$(BENCH_1K_SEED) \
	  +h_taps=$(BENCH_1K_H_TAPS) +cases=$(BENCH_1K_CASES) +period_ns=$(BENCH_1K_PERIOD) \
	  > $(BENCH_1K_DIR)/logs/$*.poppy.log 2>&1 || true; \
	seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
	echo "poppy: $* took $$seconds s: $$(grep -v '^- ' $(BENCH_1K_DIR)/logs/$*.poppy.log | tail -n 1)"
	grep -v '^- ' $(BENCH_1K_DIR)/logs/$*.poppy.log | tail -n 1 | grep -qx 'BENCH PASS'

# Probes: each check below must fail on its bad input
bench-1k-probes: bench-1k-probe-line-512 bench-1k-probe-wrap bench-1k-probe-bist bench-1k-probe-binned \
  bench-1k-probe-first-blank bench-1k-probe-narrow-accumulator bench-1k-probe-narrow-first-tap \
  bench-1k-probe-narrow-reads

# A case whose 512-LED lines take 2,053 cycles (binning, two source rows of 1,024 pixels a line) in place of
# line_512 must fail the 528-cycle limit
bench-1k-probe-line-512: $(BENCH_1K_DIR)/verilator/lsc_tb
	rm -rf $(BENCH_1K_DIR)/probe_line_512/cases
	mkdir -p $(BENCH_1K_DIR)/probe_line_512/cases
	cp -r $(BENCH_1K_CASES)/binning_t4 $(BENCH_1K_DIR)/probe_line_512/cases/line_512
	$(call bench_1k_run,$<,line_512,$(BENCH_1K_DIR)/probe_line_512/line_512.log,$(BENCH_1K_DIR)/probe_line_512/cases)
	grep -q 'line starts is [0-9]* cycles, limit 528' $(BENCH_1K_DIR)/probe_line_512/line_512.log
	! grep -qx 'BENCH PASS' $(BENCH_1K_DIR)/probe_line_512/line_512.log
	echo "probe: 512-LED lines over 528 cycles fail the line_512 run"

# The derivative's RTL with its source column clamp taking only 12 bits of the read position, as release 1.4
# did, so that position 2,048 wraps to -2,048 and LED 1023 reads pixel 0, must fail the step_max run
BENCH_1K_WRAP_DIR := $(BENCH_1K_DIR)/probe_wrap

bench-1k-probe-wrap: bench-1k-sources
	rm -rf $(BENCH_1K_WRAP_DIR)/rtl
	mkdir -p $(BENCH_1K_WRAP_DIR)
	cp -r $(BENCH_1K_SRC)/rtl $(BENCH_1K_WRAP_DIR)/rtl
	sed -i -e '/function automatic logic \[9:0\] clamp_column/,/endfunction/{s/position\[12\]/position[11]/;s/position\[11:10\] != 2.d0/position[10] != 1'"'"'b0/}' \
	  $(BENCH_1K_WRAP_DIR)/rtl/lsc_resample.sv
	test $$(diff $(BENCH_1K_SRC)/rtl/lsc_resample.sv $(BENCH_1K_WRAP_DIR)/rtl/lsc_resample.sv | grep -c '^>') -eq 2 || \
	  { echo "probe: the 12-bit column clamp no longer applies to lsc_resample.sv"; exit 1; }
	$(call bench_1k_list,$(BENCH_1K_WRAP_DIR)/rtl,$(BENCH_1K_WRAP_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_WRAP_DIR)/bench.f,$(BENCH_1K_WRAP_DIR)/verilator)
	$(call bench_1k_run,$(BENCH_1K_WRAP_DIR)/verilator/lsc_tb,step_max,$(BENCH_1K_WRAP_DIR)/step_max.log,$(BENCH_1K_CASES))
	grep -q 'LED 1023 shows' $(BENCH_1K_WRAP_DIR)/step_max.log
	! grep -qx 'BENCH PASS' $(BENCH_1K_WRAP_DIR)/step_max.log
	echo "probe: a read position that wraps at 2,048 fails the step_max run at LED 1023"

# Check that step_max fails with the frame multiply's accumulator one bit narrower (mult_acc of 22 bits)
BENCH_1K_ACC_DIR := $(BENCH_1K_DIR)/probe_narrow_accumulator

bench-1k-probe-narrow-accumulator: bench-1k-sources
	rm -rf $(BENCH_1K_ACC_DIR)/rtl
	mkdir -p $(BENCH_1K_ACC_DIR)
	cp -r $(BENCH_1K_SRC)/rtl $(BENCH_1K_ACC_DIR)/rtl
	sed -i -e 's/logic \[22:0\]\( *\)mult_acc;/logic [21:0]\1mult_acc;/' \
	  $(BENCH_1K_ACC_DIR)/rtl/lsc_resample.sv
	test $$(diff $(BENCH_1K_SRC)/rtl/lsc_resample.sv $(BENCH_1K_ACC_DIR)/rtl/lsc_resample.sv | grep -c '^>') -eq 1 || \
	  { echo "probe: the 22-bit accumulator no longer applies to lsc_resample.sv"; exit 1; }
	$(call bench_1k_list,$(BENCH_1K_ACC_DIR)/rtl,$(BENCH_1K_ACC_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_ACC_DIR)/bench.f,$(BENCH_1K_ACC_DIR)/verilator)
	$(call bench_1k_run,$(BENCH_1K_ACC_DIR)/verilator/lsc_tb,step_max,$(BENCH_1K_ACC_DIR)/step_max.log,$(BENCH_1K_CASES))
	grep -q 'FAIL: pixel: frame 0 (index 0) line 0 pixel 512: ' $(BENCH_1K_ACC_DIR)/step_max.log
	! grep -qx 'BENCH PASS' $(BENCH_1K_ACC_DIR)/step_max.log
	echo "probe: a 22-bit frame accumulator fails the step_max run at pixel 512"

# Check that step_max fails with the last first-tap position one bit narrower (i0_last of 11 bits, signed)
BENCH_1K_TAP_DIR := $(BENCH_1K_DIR)/probe_narrow_first_tap

bench-1k-probe-narrow-first-tap: bench-1k-sources
	rm -rf $(BENCH_1K_TAP_DIR)/rtl
	mkdir -p $(BENCH_1K_TAP_DIR)
	cp -r $(BENCH_1K_SRC)/rtl $(BENCH_1K_TAP_DIR)/rtl
	sed -i -e 's/logic signed \[11:0\] i0_last;/logic signed [10:0] i0_last;/' \
	  $(BENCH_1K_TAP_DIR)/rtl/lsc_resample.sv
	test $$(diff $(BENCH_1K_SRC)/rtl/lsc_resample.sv $(BENCH_1K_TAP_DIR)/rtl/lsc_resample.sv | grep -c '^>') -eq 1 || \
	  { echo "probe: the 11-bit first-tap position no longer applies to lsc_resample.sv"; exit 1; }
	$(call bench_1k_list,$(BENCH_1K_TAP_DIR)/rtl,$(BENCH_1K_TAP_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_TAP_DIR)/bench.f,$(BENCH_1K_TAP_DIR)/verilator)
	$(call bench_1k_run,$(BENCH_1K_TAP_DIR)/verilator/lsc_tb,step_max,$(BENCH_1K_TAP_DIR)/step_max.log,$(BENCH_1K_CASES))
	grep -q 'FAIL: frame start: frame 0 (index 0) line 0 pixel 0: ' $(BENCH_1K_TAP_DIR)/step_max.log
	! grep -qx 'BENCH PASS' $(BENCH_1K_TAP_DIR)/step_max.log
	echo "probe: an 11-bit last first-tap position fails the step_max run at the frame start"

# Check that step_max fails with both read counters one bit narrower (fr_reads and rd_left of 11 bits)
BENCH_1K_READS_DIR := $(BENCH_1K_DIR)/probe_narrow_reads

bench-1k-probe-narrow-reads: bench-1k-sources
	rm -rf $(BENCH_1K_READS_DIR)/rtl
	mkdir -p $(BENCH_1K_READS_DIR)
	cp -r $(BENCH_1K_SRC)/rtl $(BENCH_1K_READS_DIR)/rtl
	sed -i -e 's/logic \[11:0\]\( *\)fr_reads;/logic [10:0]\1fr_reads;/' \
	  -e 's/logic \[11:0\]\( *\)rd_left;/logic [10:0]\1rd_left;/' \
	  $(BENCH_1K_READS_DIR)/rtl/lsc_resample.sv
	test $$(diff $(BENCH_1K_SRC)/rtl/lsc_resample.sv $(BENCH_1K_READS_DIR)/rtl/lsc_resample.sv | grep -c '^>') -eq 2 || \
	  { echo "probe: the 11-bit read counters no longer apply to lsc_resample.sv"; exit 1; }
	$(call bench_1k_list,$(BENCH_1K_READS_DIR)/rtl,$(BENCH_1K_READS_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_READS_DIR)/bench.f,$(BENCH_1K_READS_DIR)/verilator)
	$(call bench_1k_run,$(BENCH_1K_READS_DIR)/verilator/lsc_tb,step_max,$(BENCH_1K_READS_DIR)/step_max.log,$(BENCH_1K_CASES))
	grep -q 'FAIL: frame start: frame 0 (index 0) line 0 pixel 0: ' $(BENCH_1K_READS_DIR)/step_max.log
	! grep -qx 'BENCH PASS' $(BENCH_1K_READS_DIR)/step_max.log
	echo "probe: 11-bit read counters fail the step_max run at the frame start"

# The derivative's RTL with the video input kept two rows ahead of the resampler in place of three, so that a 2x2 binned
# line of 1,024 LEDs waits for both of its next rows after it (4,101 cycles), must fail the ahb run's binned line time
BENCH_1K_ROWS_DIR := $(BENCH_1K_DIR)/probe_binned

bench-1k-probe-binned: bench-1k-sources
	rm -rf $(BENCH_1K_ROWS_DIR)/rtl
	mkdir -p $(BENCH_1K_ROWS_DIR)
	cp -r $(BENCH_1K_SRC)/rtl $(BENCH_1K_ROWS_DIR)/rtl
	sed -i -e "s/assign row_free = row_gap\[11\] || row_gap < 12'd3;/assign row_free = row_gap[11] || row_gap < 12'd2;/" \
	  $(BENCH_1K_ROWS_DIR)/rtl/lsc_video_in.sv
	test $$(diff $(BENCH_1K_SRC)/rtl/lsc_video_in.sv $(BENCH_1K_ROWS_DIR)/rtl/lsc_video_in.sv | grep -c '^>') -eq 1 || \
	  { echo "probe: the row check no longer applies to lsc_video_in.sv"; exit 1; }
	$(call bench_1k_list,$(BENCH_1K_ROWS_DIR)/rtl,$(BENCH_1K_ROWS_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_ROWS_DIR)/bench.f,$(BENCH_1K_ROWS_DIR)/verilator)
	$(call bench_1k_run,$(BENCH_1K_ROWS_DIR)/verilator/lsc_tb,ahb,$(BENCH_1K_ROWS_DIR)/ahb.log,$(BENCH_1K_CASES))
	grep -q '2x2 binned lines of 1024 LEDs: 7 intervals of [0-9]* to [0-9]* cycles between line starts, expected 7 of 3077' \
	  $(BENCH_1K_ROWS_DIR)/ahb.log
	! grep -qx 'BENCH PASS' $(BENCH_1K_ROWS_DIR)/ahb.log
	echo "probe: 2x2 binned lines slower than 3,077 cycles fail the ahb run"

# The derivative's RTL with a blank-line timer that counts up to the period in force, so that the first blank line after
# prst_n waits for DST_WIDTH + 2 of a set that crosses after the release, must fail the resets run at 1,024 LEDs
BENCH_1K_TIMER_DIR := $(BENCH_1K_DIR)/probe_first_blank

bench-1k-probe-first-blank: bench-1k-sources
	rm -rf $(BENCH_1K_TIMER_DIR)/rtl
	mkdir -p $(BENCH_1K_TIMER_DIR)
	cp -r $(BENCH_1K_SRC)/rtl $(BENCH_1K_TIMER_DIR)/rtl
	sed -i -e "s/period_left <= 12'h20F;/period_left <= 12'd0;/" \
	  -e "s/period_left <= period_load;/period_left <= 12'd0;/" \
	  -e "s/end else if (period_left != 12'd0) begin/end else if (period_left != 12'hFFF) begin/" \
	  -e "s/period_left <= period_left - 12'd1;/period_left <= period_left + 12'd1;/" \
	  -e "s/assign period_due = (period_left == 12'd0);/assign period_due = (period_left >= period_load);/" \
	  $(BENCH_1K_TIMER_DIR)/rtl/lsc_timing.sv
	test $$(diff $(BENCH_1K_SRC)/rtl/lsc_timing.sv $(BENCH_1K_TIMER_DIR)/rtl/lsc_timing.sv | grep -c '^>') -eq 5 || \
	  { echo "probe: the counting timer no longer applies to lsc_timing.sv"; exit 1; }
	$(call bench_1k_list,$(BENCH_1K_TIMER_DIR)/rtl,$(BENCH_1K_TIMER_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_TIMER_DIR)/bench.f,$(BENCH_1K_TIMER_DIR)/verilator)
	$(call bench_1k_run,$(BENCH_1K_TIMER_DIR)/verilator/lsc_tb,resets,$(BENCH_1K_TIMER_DIR)/resets.log,$(BENCH_1K_CASES))
	grep -q 'first blank line after prst_n starts on pclk edge 1028 after the rise, expected 2 + 528 (DST_WIDTH 1024)' \
	  $(BENCH_1K_TIMER_DIR)/resets.log
	! grep -qx 'BENCH PASS' $(BENCH_1K_TIMER_DIR)/resets.log
	echo "probe: a first blank line after prst_n at DST_WIDTH + 2 fails the resets run"

# The derivative's bench on release 1.4's RTL: the 512-LED runs pass, every run that needs 1,024 LEDs or
# 1,024-word macros fails, and so does the sweep of the new macros alone. The port rule runs hold for both
# releases and are left out.
BENCH_1K_14_DIR := $(BENCH_1K_DIR)/on_1.4

$(BENCH_1K_14_DIR)/verilator/lsc_tb: bench-1k-sources
	$(call bench_1k_list,$(BENCH_1K_14_RTL),$(BENCH_1K_14_DIR)/bench.f)
	$(call bench_1k_build,$(BENCH_1K_14_DIR)/bench.f,$(BENCH_1K_14_DIR)/verilator)

bench-1k-probe-bist: $(BENCH_1K_14_DIR)/verilator/lsc_tb
	$(call bench_1k_run,$<,bist_words,$(BENCH_1K_14_DIR)/bist_words.log,$(BENCH_1K_CASES))
	grep -q 'FAIL: bist_dout' $(BENCH_1K_14_DIR)/bist_words.log
	echo "probe: 512-word coefficient banks and error macro fail the sweep of every word"

bench-1k-on-1.4: $(BENCH_1K_14_DIR)/verilator/lsc_tb
	wrong=0; \
	for test in $(filter-out $(BENCH_1K_RULE_TESTS),$(BENCH_1K_TESTS)); do \
	  log=$(BENCH_1K_14_DIR)/$$test.log; \
	  $(call bench_1k_run,$<,$$test,$$log,$(BENCH_1K_CASES)); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then verdict=pass; else verdict=fail; fi; \
	  case $$test in line_512|binning) expected=pass;; *) expected=fail;; esac; \
	  if [ $$verdict != $$expected ]; then echo "on 1.4: $$test should $$expected"; wrong=$$((wrong + 1)); fi; \
	done; \
	[ $$wrong -eq 0 ]
	echo "on 1.4: the two 512-LED runs pass and the other ten fail"

# The pin probe bench with the derivative's RTL, which reaches inside the design and so runs here alone: it must
# pass and must have watched all six falls of prst_n
BENCH_1K_PINS_DIR := $(BENCH_1K_DIR)/pins

bench-1k-pins: bench-1k-sources
	$(call bench_1k_list,$(BENCH_1K_SRC)/rtl,$(BENCH_1K_PINS_DIR)/bench.f)
	echo "$(CURDIR)/$(BENCH_1K_SRC)/tb/lsc_pin_tb.sv" >> $(BENCH_1K_PINS_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top lsc_pin_tb -Mdir $(BENCH_1K_PINS_DIR)/verilator \
	  -o lsc_pin_tb -j $(BENCH_1K_THREADS) -f $(BENCH_1K_PINS_DIR)/bench.f > $(BENCH_1K_PINS_DIR)/verilator.log 2>&1 || \
	  { tail -n 30 $(BENCH_1K_PINS_DIR)/verilator.log; exit 1; }
	$(call bench_1k_run,$(BENCH_1K_PINS_DIR)/verilator/lsc_pin_tb,prst_table_pins,$(BENCH_1K_PINS_DIR)/pins.log,$(BENCH_1K_CASES))
	grep -v '^- ' $(BENCH_1K_PINS_DIR)/pins.log | tail -n 1 | grep -qx 'BENCH PASS'
	grep -q 'pin probe: prst_n fall 6,' $(BENCH_1K_PINS_DIR)/pins.log
	echo "pins: the clamp enable, the resets and the table pin inputs held between pclk edges at six prst_n falls"

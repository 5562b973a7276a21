# Testbench runs in Poppy and Verilator
#
# make bench              every run in Poppy
# make bench-NAME         one run in Poppy (bench-stalls, bench-resets_sweep, ...)
# make bench-verilator    every run in Verilator, as the sign-off builds it
# make bench-vl-NAME      one run in Verilator
# make bench-taps         the runs that depend on the filter, in Poppy with the other tap count
# make bench-taps-NAME    one of them
#
# BENCH_H_TAPS must match the design's H_TAPS, which the bench cannot see through the ports.

BENCH_DIR ?= build/tb
BENCH_THREADS ?= 2
BENCH_PERIOD ?= 9.708
BENCH_CASES ?= tests/cases
BENCH_SEED ?= 1
BENCH_H_TAPS ?= 4
BENCH_OTHER_TAPS := $(if $(filter 2,$(BENCH_H_TAPS)),4,2)
BENCH_RTL ?= $(or $(RTL_FILES),$(sort $(wildcard rtl/lsc_*.sv)))
BENCH_FILES := tb/lsc_tb.sv
BENCH_TESTS := workload binning upscale stalls ahb resets resets_sweep standby errors bist
BENCH_TAPS_TESTS := binning upscale stalls ahb errors

# Kit models of the macros and of the two cells that the RTL instantiates
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v

# Extra plusargs of a run
BENCH_ARGS_stalls := +seed=$(BENCH_SEED)
BENCH_ARGS_resets_sweep := +seed=$(BENCH_SEED)

# Poppy starts the resets sweep from a random state of the design
POPPY_ARGS_resets_sweep := --two-state=random:$(BENCH_SEED) --two-state-module lsc_top

.PHONY: bench bench-verilator bench-taps $(addprefix bench-,$(BENCH_TESTS)) $(addprefix bench-vl-,$(BENCH_TESTS)) \
  $(addprefix bench-taps-,$(BENCH_TAPS_TESTS))

# File list shared by both simulators
$(BENCH_DIR)/bench.f: $(BENCH_RTL) $(BENCH_FILES) tools/bench.mk
	mkdir -p $(BENCH_DIR)
	{ echo "+define+FUNCTIONAL"; \
	  for file in $(SRAM_MODELS) $(CELL_MODELS); do echo "-v $$file"; done; \
	  for file in $(BENCH_RTL) $(BENCH_FILES); do echo "$(CURDIR)/$$file"; done; } > $@

# Check that the last line a run printed is the verdict
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 20 $(1); echo "$(2): FAIL"; exit 1; }

bench: $(addprefix bench-,$(BENCH_TESTS))

$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_DIR)/bench.f
	mkdir -p $(BENCH_DIR)/logs
	@echo "poppy: $*"
	start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_DIR)/bench.f --top lsc_tb --threads $(BENCH_THREADS) --seed $(BENCH_SEED) \
	  $(POPPY_ARGS_$*) +test=$* +h_taps=$(BENCH_H_TAPS) +cases=$(BENCH_CASES) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/logs/$*.poppy.log 2>&1 || true; \
	echo "poppy: $* took $$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}") s"
	$(call bench_verdict,$(BENCH_DIR)/logs/$*.poppy.log,$*)
	@echo "poppy: $*: BENCH PASS"

# Verilator build, as the sign-off runs it
$(BENCH_DIR)/verilator/lsc_tb: $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top lsc_tb -Mdir $(BENCH_DIR)/verilator \
	  -o lsc_tb -j $(BENCH_THREADS) -f $(BENCH_DIR)/bench.f > $(BENCH_DIR)/verilator.log 2>&1 || \
	  { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(addprefix bench-vl-,$(BENCH_TESTS))

$(addprefix bench-vl-,$(BENCH_TESTS)): bench-vl-%: $(BENCH_DIR)/verilator/lsc_tb
	mkdir -p $(BENCH_DIR)/logs
	start=$$(date +%s.%N); \
	$(BENCH_DIR)/verilator/lsc_tb +test=$* +h_taps=$(BENCH_H_TAPS) +cases=$(BENCH_CASES) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/logs/$*.vl.log 2>&1 || true; \
	echo "verilator: $* took $$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}") s"
	$(call bench_verdict,$(BENCH_DIR)/logs/$*.vl.log,$*)
	@echo "verilator: $*: BENCH PASS"

# Other tap count: copies of the top and the partition with the other default, since the bench never overrides a parameter
TAPS_SOURCES := $(filter %/lsc_top.sv %/lsc_sw.sv,$(BENCH_RTL))

$(BENCH_DIR)/bench_taps.f: $(BENCH_DIR)/bench.f $(TAPS_SOURCES)
	mkdir -p $(BENCH_DIR)/taps
	for file in $(TAPS_SOURCES); do \
	  sed 's/parameter int H_TAPS = [0-9]/parameter int H_TAPS = $(BENCH_OTHER_TAPS)/' $$file > $(BENCH_DIR)/taps/$$(basename $$file); \
	done
	grep -q 'parameter int H_TAPS = $(BENCH_OTHER_TAPS)' $(BENCH_DIR)/taps/*.sv
	sed -e 's|^/.*/lsc_top.sv$$|$(CURDIR)/$(BENCH_DIR)/taps/lsc_top.sv|' \
	    -e 's|^/.*/lsc_sw.sv$$|$(CURDIR)/$(BENCH_DIR)/taps/lsc_sw.sv|' $< > $@
	grep -c '/taps/' $@ | grep -qx 2

bench-taps: $(addprefix bench-taps-,$(BENCH_TAPS_TESTS))

$(addprefix bench-taps-,$(BENCH_TAPS_TESTS)): bench-taps-%: $(BENCH_DIR)/bench_taps.f
	mkdir -p $(BENCH_DIR)/logs
	@echo "poppy: $* with $(BENCH_OTHER_TAPS) taps"
	start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_DIR)/bench_taps.f --top lsc_tb --threads $(BENCH_THREADS) --seed $(BENCH_SEED) \
	  +test=$* +h_taps=$(BENCH_OTHER_TAPS) +cases=$(BENCH_CASES) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/logs/$*.taps.poppy.log 2>&1 || true; \
	echo "poppy: $* with $(BENCH_OTHER_TAPS) taps took $$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}") s"
	$(call bench_verdict,$(BENCH_DIR)/logs/$*.taps.poppy.log,$*)
	@echo "poppy: $* with $(BENCH_OTHER_TAPS) taps: BENCH PASS"

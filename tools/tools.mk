# Team tools: synthesis, place and route, equivalence

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4

# Synthesis of one level: $(call synthesize,TOP,OUT_DIR,SDC,LIB_FILES,BLACKBOXES)
synthesize = mkdir -p $(2) && \
	RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(5)" SDC_FILE=$(3) SDC_DIR=/opt/signoff LIB_FILES="$(4)" \
	LEF_FILES="$(TECH_LEF) $(SC_LEF)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_EXE) tools/synth.tcl $(1) $(2) 2>&1 | tee $(2)/1_synth.log

# One layout stage: $(call layout,SCRIPT,LOG)
layout = $(PNR_EXE) -threads $(NUM_CORES) -no_init -no_splash -exit $(1) 2>&1 | tee $(2)

# Router commands of the metal-only change, which the layout scripts call by name
export METAL_ECO_HOOKS := tools/metal_eco_route.tcl

# Equivalence of a placed netlist with the RTL: $(call equiv,TOP,NETLIST,WORK_DIR,LIB_FILES,CLOCKS)
equiv = tools/equiv.sh $(1) $(2) $(3) "$(4)" "$(5)"

# Equivalence proofs of the surviving mutants that no port can show, with the verdicts kept in
# tools/mutant_proofs.log
.PHONY: mutant-proofs
mutant-proofs: metal-eco-sources
	python3 tools/mutant_proofs.py $(BUILD_DIR)/mutant_proofs rtl
	cp $(BUILD_DIR)/mutant_proofs/summary.txt tools/mutant_proofs.log

# Release 1.4's claims on its own sources, with the verdicts kept in tools/mutant_proofs_1.4.log, a
# failed run's too
.PHONY: mutant-proofs-1.4
mutant-proofs-1.4: low-power-sources
	rm -f $(BUILD_DIR)/mutant_proofs_14/summary.txt
	status=0; python3 tools/mutant_proofs.py $(BUILD_DIR)/mutant_proofs_14 build/low_power_src/rtl 1.4 || status=$$?; \
	  if [ -f $(BUILD_DIR)/mutant_proofs_14/summary.txt ]; then cp $(BUILD_DIR)/mutant_proofs_14/summary.txt \
	  tools/mutant_proofs_1.4.log; fi; exit $$status

# Release 2.0's claims on its own sources, with the verdicts kept in tools/mutant_proofs_2.0.log, a
# failed run's too
.PHONY: mutant-proofs-2.0
mutant-proofs-2.0: 1k-sources
	rm -f $(BUILD_DIR)/mutant_proofs_20/summary.txt
	status=0; python3 tools/mutant_proofs.py $(BUILD_DIR)/mutant_proofs_20 build/1k_src/rtl 2.0 || status=$$?; \
	  if [ -f $(BUILD_DIR)/mutant_proofs_20/summary.txt ]; then cp $(BUILD_DIR)/mutant_proofs_20/summary.txt \
	  tools/mutant_proofs_2.0.log; fi; exit $$status

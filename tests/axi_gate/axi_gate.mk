# ============================================================================
# axi_gate.mk : AXI reset gate rules proved with open formal tools
# ============================================================================
#
# Run from the repository root: make -f tests/axi_gate/axi_gate.mk formal-axi-gate

# The bad copies' folder is named in axi_gate.sby as well
AXI_GATE_BUILD := build/axi_gate
AXI_GATE_DIR   := tests/axi_gate
AXI_GATE_CPUS  ?= 0-1

AXI_GATE_SBY := $(AXI_GATE_DIR)/axi_gate.sby

# ----------------------------------------------------------------------------
# $(call axi_gate_run,TASK,EXPECT)
# EXPECT is PASS, or the assertion that must fail on a bad copy. Every task
# stops at the timeout in axi_gate.sby, and a run without a verdict fails.
# ----------------------------------------------------------------------------
define axi_gate_run
	@mkdir -p $(AXI_GATE_BUILD)
	@echo "axi gate: $(1)"
	@start=$$(date +%s); \
	log=$(AXI_GATE_BUILD)/$(1)/logfile.txt; \
	taskset -c $(AXI_GATE_CPUS) sby -f $(AXI_GATE_SBY) -d $(AXI_GATE_BUILD)/$(1) $(1) > $(AXI_GATE_BUILD)/$(1).out 2>&1; \
	grep -h -E "Reached cover|Temporal induction successful|Property proved|failed assertion|counterexample trace|DONE" \
	  $$log 2>/dev/null | sed "s/^SBY *[0-9:]* \[[^]]*\] /axi gate: $(1): /"; \
	echo "axi gate: $(1): $$(( $$(date +%s) - start )) s"; \
	if [ "$(2)" = PASS ]; then \
	  grep -q "DONE (PASS" $$log 2>/dev/null || { echo "axi gate: $(1): no proof, see $(AXI_GATE_BUILD)/$(1).out"; exit 1; }; \
	else \
	  grep -q "DONE (FAIL" $$log 2>/dev/null && grep -q "failed assertion axi_gate_top\.$(2) " $$log \
	    || { echo "axi gate: $(1): $(2) did not fail, see $(AXI_GATE_BUILD)/$(1).out"; exit 1; }; \
	fi
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: formal-axi-gate formal-axi-gate-bad axi-gate-connections axi-gate-cover axi-gate-pdr axi-gate-induction \
        axi-gate-bad-stretch axi-gate-bad-reset

formal-axi-gate: axi-gate-connections axi-gate-cover axi-gate-pdr axi-gate-induction

formal-axi-gate-bad: axi-gate-bad-stretch axi-gate-bad-reset

axi-gate-connections:
	python3 $(AXI_GATE_DIR)/connections.py --top rtl/bme_top.sv --checker tb/bme_axi_gate_check.sv \
	  --wrapper $(AXI_GATE_DIR)/axi_gate_top.sv

# gate closes and opens after the first reset
axi-gate-cover: axi-gate-connections
	$(call axi_gate_run,cover,PASS)

axi-gate-pdr: axi-gate-connections
	$(call axi_gate_run,pdr,PASS)

axi-gate-induction: axi-gate-connections
	$(call axi_gate_run,induction,PASS)

# gate released by the synchronizer, without the stretch
axi-gate-bad-stretch: axi-gate-connections
	python3 $(AXI_GATE_DIR)/mutate.py stretch rtl $(AXI_GATE_BUILD)/rtl_stretch
	$(call axi_gate_run,bad_stretch,gate_opens_clear)

# AXI reset synchronizer fed from the core reset
axi-gate-bad-reset: axi-gate-connections
	python3 $(AXI_GATE_DIR)/mutate.py reset rtl $(AXI_GATE_BUILD)/rtl_reset
	$(call axi_gate_run,bad_reset,gate_closes_in_reset)

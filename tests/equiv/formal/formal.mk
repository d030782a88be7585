# ============================================================================
# formal.mk : surviving mutants proved with open formal tools
# ============================================================================
#
# Run from the repository root: make -f tests/equiv/formal/formal.mk formal-mutants

FORMAL_BUILD       ?= build/formal
FORMAL_CPUS        ?= 8-11
FORMAL_RESET       ?= 20
FORMAL_DEPTH       ?= 40
FORMAL_INDUCTION_S ?= 1800

# ABC's register sweep with PDR, and PDR alone, both off: neither closed a
# claim here within 300 s
FORMAL_SWEEP_S ?= 0
FORMAL_PDR_S   ?= 0

export FORMAL_CPUS FORMAL_DEPTH FORMAL_INDUCTION_S FORMAL_SWEEP_S FORMAL_PDR_S

FORMAL_DIR      = tests/equiv/formal
FORMAL_CORE_RTL = bme_pkg.sv bme_clock_gate.sv chain_decim.sv chain_ctrl.sv chain_refgen.sv chain_corr.sv

# ----------------------------------------------------------------------------
# $(call formal_proof,NAME,MUTANT,TOP,RTL,WRAPPERS,CONSTANTS,EXPECT,LEMMAS)
# The original RTL and the mutant share their inputs, and reset is held for
# FORMAL_RESET cycles. Registers of the same name power up alike in both.
# EXPECT is proof, or difference for a setting that is known to show the
# mutant. LEMMAS names the registers that may differ and invariants over
# them, all proved along with the claim.
# ----------------------------------------------------------------------------
define formal_proof
	@rm -rf $(FORMAL_BUILD)/$(1)
	@mkdir -p $(FORMAL_BUILD)/$(1)
	@echo "formal: $(1)"
	@set -e; \
	work=$$(realpath $(FORMAL_BUILD)/$(1)); \
	python3 tests/equiv/mutants.py $(2) rtl $$work/mutant_rtl > $$work/mutant.log; \
	taskset -c $(FORMAL_CPUS) python3 $(FORMAL_DIR)/miter.py --top $(3) --golden rtl --mutant $$work/mutant_rtl \
	  --rtl $(4) --wrapper $(5) --reset-cycles $(FORMAL_RESET) $(addprefix --constant ,$(6)) \
	  $(if $(8),--lemmas $(FORMAL_DIR)/$(8)) --out $$work; \
	bash $(FORMAL_DIR)/prove.sh $$work $(7)
endef

# ----------------------------------------------------------------------------
# Claims and known differences
# ----------------------------------------------------------------------------

.PHONY: formal-mutants formal-bad-inputs formal-top94-ctrl formal-top94 formal-chain107 formal-chain104 \
        formal-top90-ready-read formal-top94-any-window

formal-mutants: formal-top94-ctrl formal-top94 formal-chain107 formal-chain104 formal-top90-ready-read

formal-bad-inputs: formal-top94-any-window

# window settings latched in every sample but the first
formal-top94-ctrl:
	$(call formal_proof,top94_ctrl,top94,chain_ctrl_window_copy,bme_pkg.sv chain_decim.sv chain_ctrl.sv,tests/equiv/chain_ctrl_window_copy.sv,,proof,top94_ctrl.lemmas)

formal-top94:
	$(call formal_proof,top94,top94,chain_core_window_copy,$(FORMAL_CORE_RTL),tests/equiv/chain_core.sv tests/equiv/chain_core_window_copy.sv,scan_en=0,proof,top94.lemmas)

formal-top94-any-window:
	$(call formal_proof,top94_any_window,top94,chain_core,$(FORMAL_CORE_RTL),tests/equiv/chain_core.sv,scan_en=0,difference)

# accumulate stuck at 1
formal-chain107:
	$(call formal_proof,chain107,chain107,chain_core_window_range,$(FORMAL_CORE_RTL),tests/equiv/chain_core.sv tests/equiv/chain_core_window_range.sv,scan_en=0,proof,chain107.lemmas)

# out_valid reset to 1
formal-chain104:
	$(call formal_proof,chain104,chain104,chain_core,$(FORMAL_CORE_RTL),tests/equiv/chain_core.sv,scan_en=0,proof,chain104.lemmas)

# picked_valid stuck at 1, taps read only while tap_ready is high
formal-top90-ready-read:
	$(call formal_proof,top90_ready_read,top90,chain_corr_ready_read,bme_pkg.sv bme_clock_gate.sv chain_corr.sv,tests/equiv/chain_corr_ready_read.sv,scan_en=0,proof,top90_ready_read.lemmas)

# ============================================================================
# mutant_proofs.mk : equivalence of surviving mutants with the RTL
# ============================================================================
#
# Run from the repository root: make -f tools/mutant_proofs.mk mutant-proofs

PROOF_TOOL     := eqcheck
PROOF_REF_TOOL := gatesyn
PROOF_LOWER    := yosys
PROOF_BUILD    ?= build/mutant_proofs
PROOF_THREADS  ?= 4
PROOF_WALL_S   ?= 1800
PROOF_RESET    ?= 20
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7

# The library gives the clock gate cell its function
PROOF_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Units of the partition core side, from the decimator to the tap store
PROOF_CORE_RTL = bme_pkg.sv bme_clock_gate.sv chain_decim.sv chain_ctrl.sv chain_refgen.sv chain_corr.sv

proof_comma := ,
proof_space := $(subst ,, )
proof_list   = [$(subst $(proof_space),$(proof_comma) ,$(strip $(patsubst %,'%',$(1))))]
proof_map    = {$(subst =,: ,$(subst $(proof_space),$(proof_comma) ,$(strip $(1))))}

# ----------------------------------------------------------------------------
# $(call mutant_proof,NAME,MUTANT,TOP,RTL,WRAPPERS,CLOCKS,RESETS,CONSTANTS,EXIT)
# The original RTL is the golden and the mutant the candidate, both from a
# reset held for PROOF_RESET ticks. The candidate's word cells are lowered to
# gate cells, which the checker requires of a candidate, with no
# optimisation. EXIT is the checker's expected exit: 0 for a proof, 1 where
# a difference is expected. Any other exit fails the target.
# ----------------------------------------------------------------------------
define mutant_proof
	@rm -rf $(PROOF_BUILD)/$(1)
	@mkdir -p $(PROOF_BUILD)/$(1)/in
	@echo "mutant proof: $(1)"
	@set -e; \
	work=$$(realpath $(PROOF_BUILD)/$(1)); \
	python3 tests/equiv/mutants.py $(2) rtl $$work/mutant_rtl > $$work/mutant.log; \
	\
	$(PROOF_REF_TOOL) ref --top $(3) --lib $(PROOF_LIB) --findings $$work/golden.findings -o $$work/in/golden.v \
	  $(addprefix rtl/,$(4)) $(5) > $$work/golden.log 2>&1 \
	  || { tail -5 $$work/golden.log; echo "mutant proof: no golden"; exit 1; }; \
	$(PROOF_REF_TOOL) ref --top $(3) --lib $(PROOF_LIB) --findings $$work/mutant.findings -o $$work/mutant_ref.v \
	  $(addprefix $$work/mutant_rtl/,$(4)) $(5) > $$work/mutant_ref.log 2>&1 \
	  || { tail -5 $$work/mutant_ref.log; echo "mutant proof: no mutant reference"; exit 1; }; \
	cmp -s $$work/in/golden.v $$work/mutant_ref.v && { echo "mutant proof: the mutant changed nothing"; exit 1; }; \
	\
	$(PROOF_LOWER) -q -l $$work/lower.log -p "read_liberty -lib $(PROOF_LIB); read_verilog -icells $$work/mutant_ref.v; \
	  hierarchy -top $(3); proc; techmap; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr $$work/in/mutant.v" > /dev/null 2>&1 \
	  || { tail -5 $$work/lower.log; echo "mutant proof: lowering failed"; exit 1; }; \
	\
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: ['$(PROOF_LIB)']"; \
	  echo "mode: reset"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: $(call proof_list,$(6))"; \
	  echo "reset: $(call proof_map,$(7))"; \
	  echo "reset_cycles: $(PROOF_RESET)"; \
	  $(if $(8),echo "constants: $(call proof_map,$(8))";) \
	  $(if $(PROOF_UNSET_REGISTERS),echo "unset_registers: $(PROOF_UNSET_REGISTERS)";) \
	  echo "threads: $(PROOF_THREADS)"; \
	  echo "budget_wall_s: $(PROOF_WALL_S)"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $$work/job.yaml; \
	\
	cd $$work; status=0; \
	taskset -c 0-$$(($(PROOF_THREADS) - 1)) $(PROOF_TOOL) --config job.yaml > check.out 2>&1 || status=$$?; \
	grep -h 'Verdict:' check.out | sed 's/^.*Verdict: /mutant proof: $(1): /'; \
	if [ $$status -ne $(9) ]; then echo "mutant proof: $(1) exit $$status, $(9) expected, see $$work/check.out"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Proofs and expected differences
# ----------------------------------------------------------------------------
PROOF_CORE_PORTS := clk
PROOF_CORE_RESET := reset=1
PROOF_CORE_CONST := scan_en=0

.PHONY: mutant-proofs proof-top95 proof-chain104 proof-chain107 proof-chain107-chosen-after-reset proof-chain107-any-window \
        proof-chain94 proof-chain94-valid-data proof-top90 proof-top90-ready-read \
        proof-top94 proof-top94-ctrl proof-top94-any-window

mutant-proofs: proof-top95 proof-chain104 proof-chain107 proof-chain107-any-window \
               proof-chain94 proof-chain94-valid-data proof-top90 proof-top90-ready-read \
               proof-top94 proof-top94-ctrl proof-top94-any-window

# pair_b of the I filter, unit alone
proof-top95:
	$(call mutant_proof,top95,top95,chain_decim,bme_pkg.sv chain_decim.sv,,clk,reset=1,,0)

# out_valid reset to 1, decimator with the units that read it
proof-chain104:
	$(call mutant_proof,chain104,chain104,chain_core,$(PROOF_CORE_RTL),tests/equiv/chain_core.sv,$(PROOF_CORE_PORTS),$(PROOF_CORE_RESET),$(PROOF_CORE_CONST),0)

# accumulate stuck at 1, with WINDOW in the range that the top's register gives
proof-chain107:
	$(call mutant_proof,chain107,chain107,chain_core_window_range,$(PROOF_CORE_RTL),tests/equiv/chain_core.sv tests/equiv/chain_core_window_range.sv,$(PROOF_CORE_PORTS),$(PROOF_CORE_RESET),$(PROOF_CORE_CONST),0)

# the same without the range: a window of 0 shows the mutant
# The proof above gave no answer in its budget. The checker then offers to
# let registers that no reset sets take any value chosen after the reset,
# which a pass names, and which says less than the plain proof.
proof-chain107-chosen-after-reset: PROOF_UNSET_REGISTERS = chosen_after_reset
proof-chain107-chosen-after-reset:
	$(call mutant_proof,chain107_chosen_after_reset,chain107,chain_core_window_range,$(PROOF_CORE_RTL),tests/equiv/chain_core.sv tests/equiv/chain_core_window_range.sv,$(PROOF_CORE_PORTS),$(PROOF_CORE_RESET),$(PROOF_CORE_CONST),0)

proof-chain107-any-window:
	$(call mutant_proof,chain107_any_window,chain107,chain_core,$(PROOF_CORE_RTL),tests/equiv/chain_core.sv,$(PROOF_CORE_PORTS),$(PROOF_CORE_RESET),$(PROOF_CORE_CONST),1)

# valid_2 without reset: dec_i and dec_q differ after a reset, expected
proof-chain94:
	$(call mutant_proof,chain94,chain94,chain_decim,bme_pkg.sv chain_decim.sv,,clk,reset=1,,1)

# the same with data compared only under its valid and resets of 16 cycles
proof-chain94-valid-data:
	$(call mutant_proof,chain94_valid_data,chain94,chain_decim_valid_data,bme_pkg.sv chain_decim.sv,tests/equiv/chain_decim_valid_data.sv,clk,reset=1,,0)

# picked_valid stuck at 1: tap 0 differs when read before the conversion, expected
proof-top90:
	$(call mutant_proof,top90,top90,chain_corr,bme_pkg.sv bme_clock_gate.sv chain_corr.sv,,clk,reset=1,scan_en=0,1)

# the same with taps read only while tap_ready is high
proof-top90-ready-read:
	$(call mutant_proof,top90_ready_read,top90,chain_corr_ready_read,bme_pkg.sv bme_clock_gate.sv chain_corr.sv,tests/equiv/chain_corr_ready_read.sv,clk,reset=1,scan_en=0,0)

# window settings latched in every sample but the first, with WINDOW loaded
# at this lane's markers and markers spaced as the rule asks
proof-top94:
	$(call mutant_proof,top94,top94,chain_core_window_copy,$(PROOF_CORE_RTL),tests/equiv/chain_core.sv tests/equiv/chain_core_window_copy.sv,$(PROOF_CORE_PORTS),$(PROOF_CORE_RESET),$(PROOF_CORE_CONST),0)

# the same on the decimator and window control alone, whose outputs are all
# that the reference and correlator take from the mutated unit
proof-top94-ctrl:
	$(call mutant_proof,top94_ctrl,top94,chain_ctrl_window_copy,bme_pkg.sv chain_decim.sv chain_ctrl.sv,tests/equiv/chain_ctrl_window_copy.sv,clk,reset=1,,0)

# the same with WINDOW free: a change within a window shows the mutant
proof-top94-any-window:
	$(call mutant_proof,top94_any_window,top94,chain_core,$(PROOF_CORE_RTL),tests/equiv/chain_core.sv,$(PROOF_CORE_PORTS),$(PROOF_CORE_RESET),$(PROOF_CORE_CONST),1)

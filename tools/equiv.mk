# ============================================================================
# equiv.mk : equivalence of the partition netlist against its RTL
# ============================================================================

EQUIV_TOOL     := eqcheck
REF_TOOL       := gatesyn
NETLIST_TOOL   := laypnr
EQUIV_BUILD    ?= build/equiv
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7

# Scan outputs have no RTL counterpart once the chains are stitched: set this
# to scan_out from then on, and both sides are compared without them
EQUIV_REMOVE_PORTS ?=

# Cells without logic, taken out of the netlist copy
EQUIV_PHYSICAL_CELLS ?= TAPCELL_ASAP7_75t_R

# Slow-corner libraries, as synthesis reads them
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS    = $(foreach vt,R L SL,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                  INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
                  SEQ_$(vt)VT_SS_nldm_220123.lib))

# The behavioural clock select is the reference for its cell-level text
EQUIV_CHAIN_RTL = rtl/bme_pkg.sv rtl/bme_sync.sv rtl/bme_clock_mux.sv rtl/bme_clock_gate.sv \
                  $(sort $(wildcard rtl/chain_*.sv)) rtl/bme_chain.sv

EQUIV_CHAIN_PLACED ?= $(BUILD)/bme_chain/global.odb
EQUIV_CHAIN_SYNTH  ?= $(BUILD)/bme_chain/synth.v

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list   = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(1))))]
equiv_map    = {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(1))))}

# ----------------------------------------------------------------------------
# $(call equivalence,TOP,NETLIST,RTL,CLOCKS,CONSTANTS,FOLDER)
# NETLIST is a Verilog netlist or a layout database (.odb). Only exit 0 of
# the checker passes.
# ----------------------------------------------------------------------------
define equivalence
	@rm -rf $(EQUIV_BUILD)/$(6)
	@mkdir -p $(EQUIV_BUILD)/$(6)/in
	@echo "equivalence: $(1) $(2)"
	@set -e; \
	work=$$(realpath $(EQUIV_BUILD)/$(6)); \
	\
	$(REF_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(abspath $(3)) > $$work/ref.log 2>&1 \
	  || { tail -5 $$work/ref.log; echo "equivalence: no reference"; exit 1; }; \
	\
	case "$(2)" in \
	  *.odb) printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(2)) $$work/netlist.v > $$work/write_netlist.tcl; \
	         $(NETLIST_TOOL) -threads $(EQUIV_THREADS) -exit -no_splash -log $$work/write_netlist.log \
	           $$work/write_netlist.tcl > /dev/null 2>&1 \
	           || { tail -5 $$work/write_netlist.log; exit 1; } ;; \
	  *.v)   cp $(2) $$work/netlist.v ;; \
	esac; \
	test -s $$work/netlist.v || { echo "equivalence: no netlist from $(2)"; exit 1; }; \
	python3 tools/equiv_netlist.py --top $(1) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  $(addprefix --drop-cell ,$(EQUIV_PHYSICAL_CELLS)) $$work/netlist.v $$work/in/net.v; \
	\
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(4))"; \
	  echo "control_rule: off"; \
	  echo "constants: $(call equiv_map,$(5))"; \
	  echo "no_guess: true"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $$work/job.yaml; \
	\
	cd $$work; status=0; \
	$(EQUIV_TOOL) --config job.yaml > check.out 2>&1 || status=$$?; \
	grep -h 'Verdict:' check.out | sed 's/^.*Verdict: /equivalence: /'; \
	if [ $$status -ne 0 ]; then echo "equivalence: $(1) failed (exit $$status), see $$work/check.out"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# bme_chain: the placed netlist (CI) and the synthesized one
# ----------------------------------------------------------------------------
# Several clocks turn the pulse and crossing guards off. Scan is held in
# functional mode.
EQUIV_CHAIN_CLOCKS    := core_clk lane_clk
EQUIV_CHAIN_CONSTANTS := scan_en=0 scan_mode=0

.PHONY: equiv-bme_chain equiv-bme_chain-synth

equiv-bme_chain: $(EQUIV_CHAIN_PLACED) $(EQUIV_CHAIN_RTL)
	$(call equivalence,bme_chain,$<,$(EQUIV_CHAIN_RTL),$(EQUIV_CHAIN_CLOCKS),$(EQUIV_CHAIN_CONSTANTS),bme_chain)

equiv-bme_chain-synth: $(EQUIV_CHAIN_SYNTH) $(EQUIV_CHAIN_RTL)
	$(call equivalence,bme_chain,$<,$(EQUIV_CHAIN_RTL),$(EQUIV_CHAIN_CLOCKS),$(EQUIV_CHAIN_CONSTANTS),bme_chain_synth)

# ============================================================================
# reset_sim.mk : four-state reset simulation of the partition and the top
# ============================================================================

SIM_TOOL          := poppy
RESET_SIM_BUILD   ?= build/reset_x
RESET_SIM_THREADS ?= 4
RESET_SIM_SEED    ?= 1

# Models: the project's own SRAM models and a behavioural clock gate, since
# the kit's clock gate comes with no simulation model
RESET_SIM_MODELS  = tests/reset_x/icg_model.sv
RESET_SIM_SRAMS   = rtl/sim/fakeram_256x128.sv rtl/sim/fakeram7_256x32.sv

RESET_SIM_CHAIN_RTL ?= rtl/bme_pkg.sv rtl/bme_sync.sv rtl/bme_clock_mux.sv rtl/bme_clock_gate.sv \
                       $(sort $(wildcard rtl/chain_*.sv)) rtl/bme_chain.sv
RESET_SIM_TOP_RTL   ?= rtl/bme_pkg.sv rtl/bme_sync.sv rtl/bme_sync_phased.sv rtl/bme_clock_mux.sv rtl/bme_clock_gate.sv \
                       rtl/bme_sram_256x128.sv rtl/bme_sram_256x32.sv $(sort $(wildcard rtl/top_*.sv)) \
                       $(sort $(wildcard rtl/chain_*.sv)) rtl/bme_chain.sv rtl/bme_top.sv

# ----------------------------------------------------------------------------
# $(call reset_sim,LEVEL,SOURCES)
# Passes on exit 0 with the bench's pass line in the log.
# ----------------------------------------------------------------------------
define reset_sim
	@rm -rf $(RESET_SIM_BUILD)/$(1)
	@mkdir -p $(RESET_SIM_BUILD)/$(1)
	@echo "reset simulation: $(1)"
	@status=0; \
	$(SIM_TOOL) sim --top $(1)_reset_tb --seed $(RESET_SIM_SEED) --timescale 1ps/1fs \
	  --threads $(RESET_SIM_THREADS) --build-threads $(RESET_SIM_THREADS) \
	  $(2) tests/reset_x/$(1)_reset_tb.sv > $(RESET_SIM_BUILD)/$(1)/sim.log 2>&1 || status=$$?; \
	grep -hE 'unknown after reset|reset check|ERROR|Error' $(RESET_SIM_BUILD)/$(1)/sim.log | head -12; \
	if [ $$status -ne 0 ] || ! grep -q '^reset check passed' $(RESET_SIM_BUILD)/$(1)/sim.log; then \
	  echo "reset simulation: $(1) failed (exit $$status), see $(RESET_SIM_BUILD)/$(1)/sim.log"; exit 1; fi
endef

.PHONY: reset-sim reset-sim-bme_chain reset-sim-bme_top

reset-sim: reset-sim-bme_chain reset-sim-bme_top

reset-sim-bme_chain:
	$(call reset_sim,bme_chain,$(RESET_SIM_CHAIN_RTL) $(RESET_SIM_MODELS))

reset-sim-bme_top:
	$(call reset_sim,bme_top,$(RESET_SIM_TOP_RTL) $(RESET_SIM_SRAMS) $(RESET_SIM_MODELS))

# ============================================================================
# Makefile : synthesis and layout of the chain partition and the top
# ============================================================================

BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

include tools/tools.mk tools/equiv.mk tools/reset_sim.mk

.PHONY: all synth floorplan place ci-flow check-bme_top clean FORCE \
        synth-bme_chain floorplan-bme_chain place-bme_chain abstract-bme_chain \
        synth-bme_top floorplan-bme_top place-bme_top

all: place

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
WRAPPERS  := rtl/bme_sync.sv rtl/bme_clock_mux.sv rtl/bme_clock_gate.sv
CHAIN_RTL := rtl/bme_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/chain_*.sv)) rtl/bme_chain.sv
TOP_RTL   := rtl/bme_pkg.sv $(WRAPPERS) rtl/bme_sram_256x128.sv rtl/bme_sram_256x32.sv \
             $(sort $(wildcard rtl/top_*.sv)) rtl/bme_chain.sv rtl/bme_top.sv

CHAIN_SDC := constraints/bme_chain.func.sdc
TOP_SDC   := constraints/bme_top.func.sdc
CHAIN_SDC_FILES := $(wildcard constraints/bme_chain.*.sdc)
TOP_SDC_FILES   := $(wildcard constraints/bme_top.*.sdc)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

SYNTH_TOOLS := tools/tools.mk tools/synth.tcl tools/clock_mux_cells.v
FLOW_COMMON := tools/tools.mk flow/common/load.tcl flow/common/report.tcl $(wildcard tools/hooks/*.tcl)

C := $(BUILD)/bme_chain
T := $(BUILD)/bme_top
S := $(BUILD)/stamps

# ----------------------------------------------------------------------------
# Content stamps: a stage is redone when the contents of its inputs change,
# whatever their dates. A stamp is rewritten only when its hash changes.
# ----------------------------------------------------------------------------
define stamp
	@mkdir -p $(S)
	@sha256sum $(sort $(filter-out FORCE,$(1))) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# bme_chain
# ----------------------------------------------------------------------------
synth-bme_chain: $(C)/synth.v
floorplan-bme_chain: $(C)/floorplan.odb
place-bme_chain: $(C)/placed.odb
abstract-bme_chain: $(C)/bme_chain.lef $(C)/bme_chain_SS.lib $(C)/bme_chain_FF.lib $(C)/bme_chain_TT.lib

$(S)/chain-synth: FORCE
	$(call stamp,$(CHAIN_RTL) $(CHAIN_SDC_FILES) $(SYNTH_TOOLS))
$(C)/synth.v: $(S)/chain-synth
	$(call synthesize,bme_chain,$(CHAIN_RTL),$(CHAIN_SDC),,,)

$(S)/chain-floorplan: $(C)/synth.v FORCE
	$(call stamp,$^ $(CHAIN_SDC_FILES) $(FLOW_COMMON) \
	  flow/common/scan_swap.tcl $(addprefix flow/bme_chain/,settings.tcl floorplan.tcl grid.tcl))
$(C)/floorplan.odb: $(S)/chain-floorplan
	$(call layout,bme_chain,flow/bme_chain/floorplan.tcl,netlist,$(CHAIN_SDC),,)

$(S)/chain-global: $(C)/floorplan.odb FORCE
	$(call stamp,$(C)/floorplan.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) flow/bme_chain/settings.tcl flow/bme_chain/place_global.tcl)
$(C)/global.odb: $(S)/chain-global
	$(call layout,bme_chain,flow/bme_chain/place_global.tcl,$(C)/floorplan.odb,$(CHAIN_SDC),,)

$(S)/chain-resized: $(C)/global.odb FORCE
	$(call stamp,$(C)/global.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) flow/bme_chain/settings.tcl flow/bme_chain/place_repair.tcl)
$(C)/resized.odb: $(S)/chain-resized
	$(call layout,bme_chain,flow/bme_chain/place_repair.tcl,$(C)/global.odb,$(CHAIN_SDC),,)

$(S)/chain-placed: $(C)/resized.odb FORCE
	$(call stamp,$(C)/resized.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) flow/bme_chain/settings.tcl flow/bme_chain/place_detail.tcl)
$(C)/placed.odb: $(S)/chain-placed
	$(call layout,bme_chain,flow/bme_chain/place_detail.tcl,$(C)/resized.odb,$(CHAIN_SDC),,)

# Views of the placed partition for the top, one corner a session, from the
# SDC without input drivers
$(S)/chain-abstract: $(C)/placed.odb FORCE
	$(call stamp,$(C)/placed.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) flow/common/abstract.tcl)
$(C)/bme_chain.lef $(C)/bme_chain_SS.lib &: $(S)/chain-abstract
	$(call layout,bme_chain,flow/common/abstract.tcl,$(C)/placed.odb,$(CHAIN_SDC),,)
$(C)/bme_chain_FF.lib: $(S)/chain-abstract
	$(call layout,bme_chain,flow/common/abstract.tcl,$(C)/placed.odb,$(CHAIN_SDC),,)
$(C)/bme_chain_TT.lib: $(S)/chain-abstract
	$(call layout,bme_chain,flow/common/abstract.tcl,$(C)/placed.odb,$(CHAIN_SDC),,)
$(C)/bme_chain.lef $(C)/bme_chain_SS.lib: private LIB_CORNER = SS
$(C)/bme_chain.lef $(C)/bme_chain_SS.lib: private LOG_SUFFIX = _SS
$(C)/bme_chain_FF.lib: private LIB_CORNER = FF
$(C)/bme_chain_FF.lib: private LOG_SUFFIX = _FF
$(C)/bme_chain_TT.lib: private LIB_CORNER = TT
$(C)/bme_chain_TT.lib: private LOG_SUFFIX = _TT
$(C)/bme_chain.lef $(C)/bme_chain_SS.lib $(C)/bme_chain_FF.lib $(C)/bme_chain_TT.lib: private SDC_TIMING_VIEWS = 1

# ----------------------------------------------------------------------------
# bme_top
# ----------------------------------------------------------------------------
TOP_MACRO_LIBS := $(SRAM_LIBS) $(C)/bme_chain_SS.lib
TOP_MACRO_LEFS := $(SRAM_LEFS) $(C)/bme_chain.lef

synth-bme_top: $(T)/synth.v
floorplan-bme_top: $(T)/floorplan.odb
place-bme_top: $(T)/placed.odb

$(S)/top-synth: $(C)/bme_chain_SS.lib $(C)/bme_chain.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_TOOLS) $(C)/bme_chain_SS.lib $(C)/bme_chain.lef)
$(T)/synth.v: $(S)/top-synth
	$(call synthesize,bme_top,$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),bme_chain)

$(S)/top-floorplan: $(T)/synth.v FORCE
	$(call stamp,$^ $(TOP_SDC_FILES) $(FLOW_COMMON) $(C)/bme_chain_SS.lib $(C)/bme_chain.lef \
	  flow/common/scan_swap.tcl $(addprefix flow/bme_top/,settings.tcl floorplan.tcl macros.tcl grid.tcl))
$(T)/floorplan.odb: $(S)/top-floorplan
	$(call layout,bme_top,flow/bme_top/floorplan.tcl,netlist,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

$(S)/top-global: $(T)/floorplan.odb FORCE
	$(call stamp,$(T)/floorplan.odb $(TOP_SDC_FILES) $(FLOW_COMMON) flow/bme_top/settings.tcl flow/bme_top/place_global.tcl)
$(T)/global.odb: $(S)/top-global
	$(call layout,bme_top,flow/bme_top/place_global.tcl,$(T)/floorplan.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-resized: $(T)/global.odb FORCE
	$(call stamp,$(T)/global.odb $(TOP_SDC_FILES) $(FLOW_COMMON) flow/bme_top/settings.tcl flow/bme_top/place_repair.tcl)
$(T)/resized.odb: $(S)/top-resized
	$(call layout,bme_top,flow/bme_top/place_repair.tcl,$(T)/global.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-placed: $(T)/resized.odb FORCE
	$(call stamp,$(T)/resized.odb $(TOP_SDC_FILES) $(FLOW_COMMON) flow/bme_top/settings.tcl flow/bme_top/place_detail.tcl)
$(T)/placed.odb: $(S)/top-placed
	$(call layout,bme_top,flow/bme_top/place_detail.tcl,$(T)/resized.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
synth: synth-bme_chain synth-bme_top
floorplan: floorplan-bme_chain floorplan-bme_top
place: place-bme_chain place-bme_top

# ----------------------------------------------------------------------------
# CI: the partition through global placement, then the flow checks
# ----------------------------------------------------------------------------
ci-flow: $(C)/global.odb
	$(call layout,bme_chain,scripts/check_flow.tcl,$(C)/global.odb,$(CHAIN_SDC),,)
	$(call sdc_matches_all,$(C)/reports/check_flow.log)
	python3 scripts/check_floorplan.py --level bme_chain --def $(C)/global.def \
	  --settings flow/bme_chain/settings.tcl --platform $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/test_check_floorplan.py

# Every check of a landing; the README's test command
ci:
	bash scripts/ci.sh

# The floorplan check on the placed top
check-bme_top: $(T)/placed.odb
	python3 scripts/check_floorplan.py --level bme_top --def $(T)/placed.def \
	  --settings flow/bme_top/settings.tcl --platform $(PLATFORM_DIR) $(addprefix --lef ,$(TOP_MACRO_LEFS))

clean:
	rm -rf $(BUILD)

FORCE:

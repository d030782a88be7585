# ============================================================================
# handoff.mk : hand-off views of both routed levels, included by the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views of each routed level: GDS, LEF, Liberty, netlist, SPEF and
# the SDC of every mode, in one folder a level
# ----------------------------------------------------------------------------
H := $(dir $(BUILD))handoff

.PHONY: handoff handoff-bme_chain handoff-bme_top
handoff: handoff-bme_chain handoff-bme_top

handoff-bme_chain: $(C)/final.gds $(CHAIN_ROUTED_VIEWS) $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS)
	$(call layout,bme_chain,flow/common/handoff.tcl,$(C)/final.odb,$(CHAIN_SDC),,)
	cp $(C)/final.gds $(H)/bme_chain/bme_chain.gds
	cp $(CHAIN_ROUTED_VIEWS) $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS) $(CHAIN_SDC_FILES) $(H)/bme_chain/
	@echo "handoff: bme_chain in $(H)/bme_chain"

# The top's own views, one corner a session, as the partition's
TOP_VIEWS := $(T)/routed/bme_top.lef $(foreach corner,SS FF TT,$(T)/routed/func/bme_top_$(corner)_func.lib)
$(T)/routed/bme_top.lef $(T)/routed/func/bme_top_SS_func.lib &: $(T)/final.odb
	$(call layout,bme_top,flow/common/abstract.tcl,$(T)/final.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
$(T)/routed/func/bme_top_FF_func.lib $(T)/routed/func/bme_top_TT_func.lib: $(T)/final.odb
	$(call layout,bme_top,flow/common/abstract.tcl,$(T)/final.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
$(T)/routed/bme_top.lef $(T)/routed/func/bme_top_SS_func.lib: private LIB_CORNER = SS
$(T)/routed/func/bme_top_FF_func.lib: private LIB_CORNER = FF
$(T)/routed/func/bme_top_TT_func.lib: private LIB_CORNER = TT
$(TOP_VIEWS): private export VIEW_MODE = func
$(TOP_VIEWS): private LOG_SUFFIX = _routed_$(LIB_CORNER)_func
$(TOP_VIEWS): private SDC_TIMING_VIEWS = 1
$(TOP_VIEWS): private VIEW_ROUTED = 1

handoff-bme_top: $(T)/final.gds $(TOP_VIEWS)
	$(call layout,bme_top,flow/common/handoff.tcl,$(T)/final.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	cp $(T)/final.gds $(H)/bme_top/bme_top.gds
	cp $(TOP_VIEWS) $(TOP_SDC_FILES) $(H)/bme_top/
	@echo "handoff: bme_top in $(H)/bme_top"

handoff-bme_chain: private export HANDOFF_DIR = $(abspath $(H)/bme_chain)
handoff-bme_top: private export HANDOFF_DIR = $(abspath $(H)/bme_top)


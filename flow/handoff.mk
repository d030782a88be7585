# ============================================================================
# handoff.mk : hand-off views of both routed levels, included by the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views of each routed level: GDS, LEF, Liberty, netlist, SPEF and
# the SDC of every mode, in one folder a level
# ----------------------------------------------------------------------------
# The hand-off is made after sign-off and the own checks: it carries
# sign-off's parasitics and the lane reports, and fails without them.
H := $(dir $(BUILD))handoff

HANDOFF_RUN           ?= unrecorded
HANDOFF_RUN_bme_chain ?= $(HANDOFF_RUN)
HANDOFF_RUN_bme_top   ?= $(HANDOFF_RUN)

HANDOFF_CORNERS := SS FF TT
HANDOFF_CELLS   := $(foreach vt,R L SL,$(foreach corner,$(HANDOFF_CORNERS),asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
HANDOFF_LANES   := $(CHECKS_BUILD)/lanes_SS.rpt $(CHECKS_BUILD)/lanes_FF.rpt

CHAIN_HANDOFF_FILES := $(addprefix bme_chain,.gds .lef .v .spef .func.sdc .shift.sdc) \
                       $(foreach corner,$(HANDOFF_CORNERS),bme_chain_$(corner).lib \
                         bme_chain_$(corner)_func.lib bme_chain_$(corner)_shift.lib) \
                       $(addprefix cells/,$(HANDOFF_CELLS))
TOP_HANDOFF_FILES   := $(addprefix bme_top,.gds .lef .v .spef .func.sdc .shift.sdc) \
                       $(foreach corner,$(HANDOFF_CORNERS),bme_top_$(corner)_func.lib bme_top_$(corner)_shift.lib) \
                       $(addprefix cells/,$(HANDOFF_CELLS)) lanes_SS.rpt lanes_FF.rpt

# Sign-off's parasitics must be of the layout that is handed off:
# $(call signoff_matches,LEVEL)
define signoff_matches
	@test -s $(SIGNOFF_BUILD)/$(1)/parasitics/SS.spef \
	  || (echo "handoff: $(SIGNOFF_BUILD)/$(1)/parasitics/SS.spef is missing"; exit 1)
	@grep -q "\"$(BUILD)/$(1)/final.def\": \"$$(sha256sum < $(BUILD)/$(1)/final.def | cut -d' ' -f1)\"" \
	  $(SIGNOFF_BUILD)/$(1)/report.json \
	  || (echo "handoff: sign-off of $(1) did not run on the current $(BUILD)/$(1)/final.def"; exit 1)
endef

# The kit's sequential cells with the clock gates' CLK to GCLK fall arc made
# unconditional. With its 'when' in place, OpenSTA passes no edge through a
# gate whose SE is held at 1, and shift mode leaves every gated flop
# untimed. $(call handoff_cells,FOLDER)
define handoff_cells
	@mkdir -p $(1)/cells
	@for lib in $(HANDOFF_CELLS); do \
	  zcat -f $(PLATFORM_DIR)/lib/NLDM/$$lib \
	    | sed -e '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d;}' > $(1)/cells/$$lib; \
	  before=$$(zcat -f $(PLATFORM_DIR)/lib/NLDM/$$lib | grep -c 'when : "(ENA) + (!ENA \* SE)"'); \
	  after=$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $(1)/cells/$$lib); \
	  [ $$after -lt $$before ] || { echo "handoff: no clock gate arc changed in $$lib"; exit 1; }; \
	done
endef

# Every expected file, none empty: $(call handoff_complete,FOLDER,FILES)
define handoff_complete
	@missing=0; for file in $(2); do \
	  test -s $(1)/$$file || { echo "handoff: $(1)/$$file is missing or empty"; missing=1; }; \
	done; exit $$missing
endef

.PHONY: handoff handoff-bme_chain handoff-bme_top

# ----------------------------------------------------------------------------
# bme_chain
# ----------------------------------------------------------------------------
handoff-bme_chain: $(C)/final.gds $(CHAIN_ROUTED_VIEWS) $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS)
	$(call signoff_matches,bme_chain)
	rm -rf $(H)/bme_chain
	$(call handoff_cells,$(H)/bme_chain)
	$(call layout,bme_chain,flow/common/handoff.tcl,$(C)/final.odb,$(CHAIN_SDC),,)
	cp $(SIGNOFF_BUILD)/bme_chain/parasitics/SS.spef $(H)/bme_chain/bme_chain.spef
	$(call handoff_sdc,bme_chain,func,,)
	$(call handoff_sdc,bme_chain,shift,,)
	cp $(C)/final.gds $(H)/bme_chain/bme_chain.gds
	cp $(CHAIN_ROUTED_VIEWS) $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS) $(H)/bme_chain/
	$(call handoff_complete,$(H)/bme_chain,$(CHAIN_HANDOFF_FILES))
	@echo "handoff: bme_chain in $(H)/bme_chain"

# ----------------------------------------------------------------------------
# bme_top views, one corner and one mode a session, as the partition's
# ----------------------------------------------------------------------------
# Each view reads the partition's view of its own corner
TOP_FUNC_VIEWS  := $(foreach corner,$(HANDOFF_CORNERS),$(T)/routed/func/bme_top_$(corner)_func.lib)
TOP_SHIFT_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(T)/routed/shift/bme_top_$(corner)_shift.lib)
TOP_VIEWS       := $(T)/routed/bme_top.lef $(TOP_FUNC_VIEWS) $(TOP_SHIFT_VIEWS)

$(S)/top-abstract-routed: $(T)/final.odb FORCE
	$(call stamp,$(T)/final.odb $(TOP_SDC_FILES) $(FLOW_COMMON) flow/common/abstract.tcl $(SRAM_LIBS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CHAIN_VIEWS)/bme_chain_$(corner).lib))
$(T)/routed/bme_top.lef $(T)/routed/func/bme_top_SS_func.lib &: $(S)/top-abstract-routed
	$(call layout,bme_top,flow/common/abstract.tcl,$(T)/final.odb,constraints/bme_top.func.sdc,$(TOP_VIEW_LIBS),$(TOP_MACRO_LEFS))
$(T)/routed/func/bme_top_FF_func.lib $(T)/routed/func/bme_top_TT_func.lib: $(S)/top-abstract-routed
	$(call layout,bme_top,flow/common/abstract.tcl,$(T)/final.odb,constraints/bme_top.func.sdc,$(TOP_VIEW_LIBS),$(TOP_MACRO_LEFS))
$(TOP_SHIFT_VIEWS): $(S)/top-abstract-routed
	$(call layout,bme_top,flow/common/abstract.tcl,$(T)/final.odb,constraints/bme_top.shift.sdc,$(TOP_VIEW_LIBS),$(TOP_MACRO_LEFS))
$(T)/routed/bme_top.lef $(T)/routed/func/bme_top_SS_func.lib $(T)/routed/shift/bme_top_SS_shift.lib: private LIB_CORNER = SS
$(T)/routed/func/bme_top_FF_func.lib $(T)/routed/shift/bme_top_FF_shift.lib: private LIB_CORNER = FF
$(T)/routed/func/bme_top_TT_func.lib $(T)/routed/shift/bme_top_TT_shift.lib: private LIB_CORNER = TT
$(T)/routed/bme_top.lef $(TOP_FUNC_VIEWS): private export VIEW_MODE = func
$(TOP_SHIFT_VIEWS): private export VIEW_MODE = shift
$(TOP_VIEWS): private TOP_VIEW_LIBS = $(SRAM_LIBS) $(CHAIN_VIEWS)/bme_chain_$(LIB_CORNER).lib
$(TOP_VIEWS): private LOG_SUFFIX = _routed_$(LIB_CORNER)_$(VIEW_MODE)
$(TOP_VIEWS): private SDC_TIMING_VIEWS = 1
$(TOP_VIEWS): private VIEW_ROUTED = 1

# ----------------------------------------------------------------------------
# bme_top
# ----------------------------------------------------------------------------
# The top's SDC is written with the partition's views of all three corners
TOP_SDC_LIBS := $(SRAM_LIBS) $(CHAIN_VIEWS)/bme_chain_@.lib

handoff-bme_top: $(T)/final.gds $(TOP_VIEWS)
	$(call signoff_matches,bme_top)
	@for report in $(HANDOFF_LANES); do \
	  test -s $$report || { echo "handoff: $$report is missing: make checks-lanes CHECK_STAGE=routed"; exit 1; }; \
	  test $$report -nt $(SIGNOFF_BUILD)/bme_top/report.json \
	    || { echo "handoff: $$report is older than sign-off's run of bme_top"; exit 1; }; \
	done
	rm -rf $(H)/bme_top
	$(call handoff_cells,$(H)/bme_top)
	$(call layout,bme_top,flow/common/handoff.tcl,$(T)/final.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	cp $(SIGNOFF_BUILD)/bme_top/parasitics/SS.spef $(H)/bme_top/bme_top.spef
	$(call handoff_sdc,bme_top,func,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	$(call handoff_sdc,bme_top,shift,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	cp $(T)/final.gds $(H)/bme_top/bme_top.gds
	cp $(TOP_VIEWS) $(HANDOFF_LANES) $(H)/bme_top/
	$(call handoff_complete,$(H)/bme_top,$(TOP_HANDOFF_FILES))
	@echo "handoff: bme_top in $(H)/bme_top"

handoff-bme_chain: private export HANDOFF_DIR = $(abspath $(H)/bme_chain)
handoff-bme_top: private export HANDOFF_DIR = $(abspath $(H)/bme_top)

# ----------------------------------------------------------------------------
# Manifest of both folders, in the top's folder
# ----------------------------------------------------------------------------
handoff: handoff-bme_chain handoff-bme_top
	@commit="$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' + uncommitted changes')"; \
	{ echo "Hand-off of Urubamba-BME: partition bme_chain and top bme_top"; echo; \
	  printf '%-52s %10s  %-64s  %-26s %-8s %s\n' file bytes sha256 "make stage" "layout" commit; \
	  for level in bme_chain bme_top; do \
	    run=$$([ $$level = bme_chain ] && echo "$(HANDOFF_RUN_bme_chain)" || echo "$(HANDOFF_RUN_bme_top)"); \
	    for file in $$(cd $(H) && find $$level -type f ! -name MANIFEST.txt | LC_ALL=C sort); do \
	      case $$file in \
	        */cells/*)                   stage=handoff-$$level ;; \
	        *.gds)                       stage=gds-$$level ;; \
	        *.spef)                      stage=signoff ;; \
	        */lanes_*.rpt)               stage=checks-lanes ;; \
	        bme_chain/*.lef|bme_chain/*.lib) stage=abstract-routed-bme_chain ;; \
	        *)                           stage=handoff-$$level ;; \
	      esac; \
	      printf '%-52s %10s  %-64s  %-26s %-8s %s\n' $$file $$(stat -c %s $(H)/$$file) \
	        $$(sha256sum < $(H)/$$file | cut -d' ' -f1) $$stage "$$run" "$$commit"; \
	    done; \
	  done; } > $(H)/bme_top/MANIFEST.txt
	$(call handoff_complete,$(H)/bme_top,MANIFEST.txt)
	@echo "handoff: manifest in $(H)/bme_top/MANIFEST.txt"

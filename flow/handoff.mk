# ============================================================================
# handoff.mk : hand-off views of both routed levels, included by the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views of each routed level: GDS, LEF, Liberty, netlist, SPEF, the
# SDC of every mode and corner, the clock gate script and the spare cell
# inventory, in one folder a level
# ----------------------------------------------------------------------------
# The hand-off is made after sign-off and the own checks: it carries
# sign-off's parasitics and the lane reports, and fails without them. Logs
# and the derived cells go to a scratch folder beside it, never into the
# layout build or the hand-off.
H            := $(dir $(BUILD))handoff
HANDOFF_WORK := $(dir $(BUILD))handoff_work

HANDOFF_RUN           ?= unrecorded
HANDOFF_RUN_bme_chain ?= $(HANDOFF_RUN)
HANDOFF_RUN_bme_top   ?= $(HANDOFF_RUN)

HANDOFF_CORNERS    := SS FF TT
HANDOFF_MODES      := func shift
HANDOFF_SCRIPT     := scripts/clock_gate_views.py
HANDOFF_TOP_CHECKS ?= $(CHECKS_BUILD)
HANDOFF_LANES      := $(HANDOFF_TOP_CHECKS)/lanes_SS.rpt $(HANDOFF_TOP_CHECKS)/lanes_FF.rpt

# The views of the top are written by the layout tool into its layout folder,
# which must therefore lie in the layout build
ifneq ($(abspath $(dir $(HANDOFF_TOP_LAYOUT))),$(abspath $(BUILD)))
$(error HANDOFF_TOP_LAYOUT $(HANDOFF_TOP_LAYOUT) is not a folder of $(BUILD))
endif

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner).sdc))

CHAIN_HANDOFF_FILES := $(addprefix bme_chain,.gds .lef .v .spef) $(call handoff_sdc_files,bme_chain) \
                       $(foreach corner,$(HANDOFF_CORNERS),bme_chain_$(corner).lib \
                         bme_chain_$(corner)_func.lib bme_chain_$(corner)_shift.lib) \
                       $(notdir $(HANDOFF_SCRIPT)) bme_chain_spares.csv
TOP_HANDOFF_FILES   := $(addprefix bme_top,.gds .lef .v .spef) $(call handoff_sdc_files,bme_top) \
                       $(foreach corner,$(HANDOFF_CORNERS),bme_top_$(corner)_func.lib bme_top_$(corner)_shift.lib) \
                       $(notdir $(HANDOFF_SCRIPT)) lanes_SS.rpt lanes_FF.rpt bme_top_spares.csv
ECO_HANDOFF_FILES   := bme_chain_spares.csv eco_change_list.rpt eco_changes.json eco_slacks.txt BASE_COMMIT

# Spare cells of a routed level, one row a spare, from the final DEF of its
# hand-off layout, into the hand-off folder of a level:
# $(call spare_inventory,LEVEL,FOLDER)
define spare_inventory
	python3 scripts/spare_inventory.py --level $(1) --def $(call handoff_layout,$(1))/final.def \
	  --platform $(PLATFORM_DIR) --csv $(H)/$(2)/$(1)_spares.csv --summary $(HANDOFF_WORK)/$(2)/$(1)_spares.txt
endef

# Sign-off's parasitics must be of the layout that is handed off, and the
# same at every corner, since one SPEF is handed off for all:
# $(call signoff_matches,LEVEL)
define signoff_matches
	@test -s $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/parasitics/SS.spef \
	  || (echo "handoff: $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/parasitics/SS.spef is missing"; exit 1)
	@for spef in $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/parasitics/*.spef; do \
	  cmp -s $$spef $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/parasitics/SS.spef \
	    || { echo "handoff: $$spef differs from SS.spef"; exit 1; }; done
	@grep -q "\"$(call handoff_layout,$(1))/final.def\": \"$$(sha256sum < $(call handoff_layout,$(1))/final.def | cut -d' ' -f1)\"" \
	  $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/report.json \
	  || (echo "handoff: sign-off run $(call handoff_run,$(1)) did not run on the current $(call handoff_layout,$(1))/final.def"; \
	      exit 1)
endef

# The kit's sequential cells with the clock gates' enabled CLK to GCLK fall
# arc made unconditional, derived by the script that the hand-off carries:
# $(call derive_cells,SCRIPT,FOLDER)
define derive_cells
	@rm -rf $(2)
	python3 $(1) $(PLATFORM_DIR)/lib/NLDM $(2)
endef

# No file of the kit, changed or not, may be handed off. A file whose name
# the platform also holds, plain or compressed, fails: $(call kit_free,FOLDER)
define kit_free
	@test -d $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@found=0; for file in $$(find $(1) -type f); do \
	  name=$$(basename $$file .gz); \
	  if [ -n "$$(find -L $(PLATFORM_DIR) \( -name $$name -o -name $$name.gz \) -print -quit)" ]; then \
	    echo "handoff: $$file is a file of the kit"; found=1; fi; \
	done; exit $$found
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
	rm -rf $(H)/bme_chain $(HANDOFF_WORK)/bme_chain
	mkdir -p $(H)/bme_chain
	cp $(HANDOFF_SCRIPT) $(H)/bme_chain/
	$(call derive_cells,$(H)/bme_chain/$(notdir $(HANDOFF_SCRIPT)),$(HANDOFF_WORK)/bme_chain/cells)
	$(call handoff_netlist,bme_chain,,)
	cp $(SIGNOFF_BUILD)/bme_chain/parasitics/SS.spef $(H)/bme_chain/bme_chain.spef
	$(call handoff_sdc,bme_chain,func,SS,,)
	$(call handoff_sdc,bme_chain,func,FF,,)
	$(call handoff_sdc,bme_chain,func,TT,,)
	$(call handoff_sdc,bme_chain,shift,SS,,)
	$(call handoff_sdc,bme_chain,shift,FF,,)
	$(call handoff_sdc,bme_chain,shift,TT,,)
	cp $(C)/final.gds $(H)/bme_chain/bme_chain.gds
	cp $(CHAIN_ROUTED_VIEWS) $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS) $(H)/bme_chain/
	$(call spare_inventory,bme_chain,bme_chain)
	$(call handoff_complete,$(H)/bme_chain,$(CHAIN_HANDOFF_FILES))
	$(call kit_free,$(H)/bme_chain)
	@echo "handoff: bme_chain in $(H)/bme_chain"

# ----------------------------------------------------------------------------
# bme_top views, one corner and one mode a session, as the partition's
# ----------------------------------------------------------------------------
# Each view reads the partition's view of its own corner. The views are
# written from the database of the top that is handed off, into the routed/
# folder of its layout folder, so those of the changed top never replace the
# base's.
TOP_VIEW_DIR    := $(HANDOFF_TOP_LAYOUT)/routed
TOP_VIEW_STAMP  := $(S)/$(if $(filter $(T),$(HANDOFF_TOP_LAYOUT)),top,$(notdir $(HANDOFF_TOP_LAYOUT)))-abstract-routed
TOP_FUNC_VIEWS  := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/func/bme_top_$(corner)_func.lib)
TOP_SHIFT_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/shift/bme_top_$(corner)_shift.lib)
TOP_VIEWS       := $(TOP_VIEW_DIR)/bme_top.lef $(TOP_FUNC_VIEWS) $(TOP_SHIFT_VIEWS)

# $(call top_view,SDC)
top_view = $(call layout,bme_top,flow/common/abstract.tcl,$(HANDOFF_TOP_LAYOUT)/final.odb,$(1),$(TOP_VIEW_LIBS),\
             $(TOP_MACRO_LEFS),,$(notdir $(HANDOFF_TOP_LAYOUT)))

$(TOP_VIEW_STAMP): $(HANDOFF_TOP_LAYOUT)/final.odb FORCE
	$(call stamp,$(HANDOFF_TOP_LAYOUT)/final.odb $(TOP_SDC_FILES) $(FLOW_COMMON) $(TOP_HOOKS) flow/common/abstract.tcl \
	  $(SRAM_LIBS) $(foreach corner,$(HANDOFF_CORNERS),$(CHAIN_VIEWS)/bme_chain_$(corner).lib))
$(TOP_VIEW_DIR)/bme_top.lef $(TOP_VIEW_DIR)/func/bme_top_SS_func.lib &: $(TOP_VIEW_STAMP)
	$(call top_view,constraints/bme_top.func.sdc)
$(TOP_VIEW_DIR)/func/bme_top_FF_func.lib $(TOP_VIEW_DIR)/func/bme_top_TT_func.lib: $(TOP_VIEW_STAMP)
	$(call top_view,constraints/bme_top.func.sdc)
$(TOP_SHIFT_VIEWS): $(TOP_VIEW_STAMP)
	$(call top_view,constraints/bme_top.shift.sdc)
$(TOP_VIEW_DIR)/bme_top.lef $(TOP_VIEW_DIR)/func/bme_top_SS_func.lib $(TOP_VIEW_DIR)/shift/bme_top_SS_shift.lib: \
  private LIB_CORNER = SS
$(TOP_VIEW_DIR)/func/bme_top_FF_func.lib $(TOP_VIEW_DIR)/shift/bme_top_FF_shift.lib: private LIB_CORNER = FF
$(TOP_VIEW_DIR)/func/bme_top_TT_func.lib $(TOP_VIEW_DIR)/shift/bme_top_TT_shift.lib: private LIB_CORNER = TT
$(TOP_VIEW_DIR)/bme_top.lef $(TOP_FUNC_VIEWS): private export VIEW_MODE = func
$(TOP_SHIFT_VIEWS): private export VIEW_MODE = shift
$(TOP_VIEWS): private TOP_VIEW_LIBS = $(SRAM_LIBS) $(CHAIN_VIEWS)/bme_chain_$(LIB_CORNER).lib
$(TOP_VIEWS): private LOG_SUFFIX = _routed_$(LIB_CORNER)_$(VIEW_MODE)
$(TOP_VIEWS): private SDC_TIMING_VIEWS = 1
$(TOP_VIEWS): private VIEW_ROUTED = 1

# ----------------------------------------------------------------------------
# Files of a changed top: the ECO's change list, its slack before and after
# from the base's and its own sign-off runs, the partition's spare inventory
# beside the top's, and the commit of the base
# ----------------------------------------------------------------------------
BASE_COMMIT_FILE := eco/BASE_COMMIT
ECO_BASE_LAYOUT  ?= $(T)

# The base layers come from these sources, which must be those of the base
# commit
BASE_SOURCES := rtl constraints flow/common flow/bme_chain flow/bme_top tools/tools.mk tools/synth.tcl \
                tools/clock_mux_cells.v tools/hooks

define eco_handoff
	@git ls-files --error-unmatch $(BASE_COMMIT_FILE) > /dev/null 2>&1 && git diff --quiet HEAD -- $(BASE_COMMIT_FILE) \
	  || { echo "handoff: $(BASE_COMMIT_FILE) is missing or not committed"; exit 1; }
	@commit=$$(grep -v '^#' $(BASE_COMMIT_FILE) | head -1); \
	git cat-file -e "$$commit^{commit}" 2>/dev/null \
	  || { echo "handoff: $(BASE_COMMIT_FILE) names no commit of this repository: '$$commit'"; exit 1; }; \
	git diff --quiet $$commit -- $(BASE_SOURCES) \
	  || { echo "handoff: the base's sources differ from base commit $$commit:"; \
	       git diff --stat $$commit -- $(BASE_SOURCES); exit 1; }; \
	git rev-parse "$$commit^{commit}" > $(H)/bme_top/BASE_COMMIT
	python3 scripts/eco_slacks.py --base $(SIGNOFF_BUILD)/$(HANDOFF_TOP_BASE_RUN)/report.json \
	  --changed $(SIGNOFF_BUILD)/$(HANDOFF_TOP_RUN)/report.json --base-def $(ECO_BASE_LAYOUT)/final.def \
	  --output $(H)/bme_top/eco_slacks.txt > $(HANDOFF_WORK)/bme_top/eco_slacks.log \
	  || { cat $(HANDOFF_WORK)/bme_top/eco_slacks.log; exit 1; }
	cp $(HANDOFF_TOP_LAYOUT)/change_list.rpt $(H)/bme_top/eco_change_list.rpt
	cp $(HANDOFF_TOP_LAYOUT)/changes.json $(H)/bme_top/eco_changes.json
	$(call spare_inventory,bme_chain,bme_top)
endef

# ----------------------------------------------------------------------------
# bme_top
# ----------------------------------------------------------------------------
# Each of the top's SDCs is written with the partition's view of its corner
TOP_SDC_LIBS := $(SRAM_LIBS) $(CHAIN_VIEWS)/bme_chain_@.lib

handoff-bme_top: $(HANDOFF_TOP_LAYOUT)/final.gds $(TOP_VIEWS)
	$(call signoff_matches,bme_top)
	@for report in $(HANDOFF_LANES); do \
	  test -s $$report || { echo "handoff: $$report is missing: make checks-lanes CHECK_STAGE=routed"; exit 1; }; \
	  test $$report -nt $(SIGNOFF_BUILD)/$(HANDOFF_TOP_RUN)/report.json \
	    || { echo "handoff: $$report is older than sign-off run $(HANDOFF_TOP_RUN)"; exit 1; }; \
	done
	rm -rf $(H)/bme_top $(HANDOFF_WORK)/bme_top
	mkdir -p $(H)/bme_top $(HANDOFF_WORK)/bme_top
	cp $(HANDOFF_SCRIPT) $(H)/bme_top/
	$(call derive_cells,$(H)/bme_top/$(notdir $(HANDOFF_SCRIPT)),$(HANDOFF_WORK)/bme_top/cells)
	$(call handoff_netlist,bme_top,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	cp $(SIGNOFF_BUILD)/$(HANDOFF_TOP_RUN)/parasitics/SS.spef $(H)/bme_top/bme_top.spef
	$(call handoff_sdc,bme_top,func,SS,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	$(call handoff_sdc,bme_top,func,FF,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	$(call handoff_sdc,bme_top,func,TT,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	$(call handoff_sdc,bme_top,shift,SS,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	$(call handoff_sdc,bme_top,shift,FF,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	$(call handoff_sdc,bme_top,shift,TT,$(TOP_SDC_LIBS),$(TOP_MACRO_LEFS))
	cp $(HANDOFF_TOP_LAYOUT)/final.gds $(H)/bme_top/bme_top.gds
	cp $(TOP_VIEWS) $(HANDOFF_LANES) $(H)/bme_top/
	$(call spare_inventory,bme_top,bme_top)
	$(if $(HANDOFF_TOP_BASE_RUN),$(call eco_handoff))
	$(call handoff_complete,$(H)/bme_top,$(TOP_HANDOFF_FILES) $(if $(HANDOFF_TOP_BASE_RUN),$(ECO_HANDOFF_FILES)))
	$(call kit_free,$(H)/bme_top)
	@echo "handoff: bme_top from $(HANDOFF_TOP_LAYOUT) and sign-off run $(HANDOFF_TOP_RUN) in $(H)/bme_top"

handoff-bme_chain: private export HANDOFF_DIR = $(abspath $(H)/bme_chain)
handoff-bme_top: private export HANDOFF_DIR = $(abspath $(H)/bme_top)

# ----------------------------------------------------------------------------
# Sequential cells of the hand-off check and its look for kit files
# ----------------------------------------------------------------------------
# The check derives the cells with each level's own copy of the script.
# HANDOFF_CHECK_CELLS = kit gives it the kit's files instead, to count the
# endpoints that they leave unconstrained.
HANDOFF_CHECK_CELLS ?= derived
handoff_check_cells = $(if $(filter kit,$(HANDOFF_CHECK_CELLS)),$(PLATFORM_DIR)/lib/NLDM,$(HANDOFF_CHECK_OUT)/cells_$(1))

.PHONY: checks-handoff-cells-bme_chain checks-handoff-cells-bme_top checks-handoff-kit-free

checks-handoff-cells-bme_chain checks-handoff-cells-bme_top: checks-handoff-cells-%:
ifneq ($(HANDOFF_CHECK_CELLS),kit)
	$(call derive_cells,$(HANDOFF_CHECK_DIR)/$*/$(notdir $(HANDOFF_SCRIPT)),$(HANDOFF_CHECK_OUT)/cells_$*)
endif

checks-handoff-kit-free:
	$(call kit_free,$(HANDOFF_CHECK_DIR)/bme_chain)
	$(call kit_free,$(HANDOFF_CHECK_DIR)/bme_top)

HANDOFF_CHECK_TARGETS := $(addprefix checks-handoff-,$(HANDOFF_CHECK_RUNS))
$(filter checks-handoff-bme_chain-%,$(HANDOFF_CHECK_TARGETS)): | checks-handoff-cells-bme_chain
$(filter checks-handoff-bme_top-%,$(HANDOFF_CHECK_TARGETS)): | checks-handoff-cells-bme_top
checks-handoff: checks-handoff-kit-free

# The script's own test, on small kits with and without the expected arcs
.PHONY: handoff-script-test
handoff-script-test:
	python3 scripts/test_clock_gate_views.py

# ----------------------------------------------------------------------------
# Manifest of both folders, in the top's folder
# ----------------------------------------------------------------------------
# Sign-off's --record rewrites runs/signoff.csv before the hand-off, and that
# record is no source of the views, so it does not count as a change.
handoff: handoff-bme_chain handoff-bme_top
	@commit="$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain -- . ':(exclude)runs/signoff.csv')" || echo ' + uncommitted changes')"; \
	{ echo "Hand-off of Urubamba-BME: partition bme_chain and top bme_top$(if $(HANDOFF_TOP_BASE_RUN), after a metal-only ECO)"; \
	  echo; \
	  for level in bme_chain bme_top; do \
	    layout=$$([ $$level = bme_chain ] && echo "$(call handoff_layout,bme_chain)" || echo "$(HANDOFF_TOP_LAYOUT)"); \
	    run=$$([ $$level = bme_chain ] && echo "$(call handoff_run,bme_chain)" || echo "$(HANDOFF_TOP_RUN)"); \
	    printf '%-22s %-28s final.def %s, sign-off run %s\n' "layout of $$level" $$layout \
	      $$(sha256sum < $$layout/final.def | cut -d' ' -f1) $$run; \
	  done; \
	  if [ -n "$(HANDOFF_TOP_BASE_RUN)" ]; then \
	    printf '%-22s %-28s final.def %s, sign-off run %s, commit %s\n' "base of bme_top" $(ECO_BASE_LAYOUT) \
	      $$(sha256sum < $(ECO_BASE_LAYOUT)/final.def | cut -d' ' -f1) "$(HANDOFF_TOP_BASE_RUN)" \
	      $$(cat $(H)/bme_top/BASE_COMMIT); fi; \
	  echo; \
	  printf '%-52s %10s  %-64s  %-26s %-8s %s\n' file bytes sha256 "make stage" "layout" commit; \
	  for level in bme_chain bme_top; do \
	    run=$$([ $$level = bme_chain ] && echo "$(HANDOFF_RUN_bme_chain)" || echo "$(HANDOFF_RUN_bme_top)"); \
	    for file in $$(cd $(H) && find $$level -type f ! -name MANIFEST.txt | LC_ALL=C sort); do \
	      case $$file in \
	        bme_top/eco_change*)         stage=eco-metal-bme_top ;; \
	        bme_top/bme_top.gds)         stage=$(if $(HANDOFF_TOP_BASE_RUN),eco-metal-bme_top,gds-bme_top) ;; \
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

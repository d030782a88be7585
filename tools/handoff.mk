# ============================================================================
# handoff.mk : hand-off netlist, SDC and check, tool invocations
# ============================================================================

# The receiver and sign-off time with OpenSTA, so the hand-off SDC is
# written and checked there. laypnr, given the same constraints, picked
# another reference register for the port budgets and timed port paths
# against a reference pin 15.6 ps apart from OpenSTA (bme_chain, func, FF).
HANDOFF_SDC_TOOL := openroad
HANDOFF_TIMER    := sta

# ----------------------------------------------------------------------------
# Netlist of a routed level, read from the database in its hand-off layout
# folder by the layout tool, with its log and results kept out of the layout
# build:
# $(call handoff_netlist,LEVEL,MACRO_LIBS,MACRO_LEFS)
# ----------------------------------------------------------------------------
define handoff_netlist
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "handoff: $(1) netlist"
	@DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(abspath $(H)/$(1)) \
	STAGE_INPUT=$(abspath $(call handoff_layout,$(1))/final.odb) SDC_FILE=$(abspath constraints/$(1).func.sdc) \
	MACRO_LIBS="$(abspath $(2))" MACRO_LEFS="$(abspath $(3))" \
	LAYOUT_HOOKS="$(abspath $(wildcard tools/hooks/$(1).*.tcl))" \
	RESULTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) REPORTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" LIB_CORNER=SS SDC_TIMING_VIEWS=0 VIEW_ROUTED=0 \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/$(1)/handoff.log \
	  flow/common/handoff.tcl > /dev/null 2>&1 \
	  || (grep -E 'ERROR|Error' $(HANDOFF_WORK)/$(1)/handoff.log | tail -5; exit 1)
endef

# ----------------------------------------------------------------------------
# One mode's SDC of a routed level at one corner, read on its DEF with
# sign-off's parasitics and the derived sequential cells:
# $(call handoff_sdc,LEVEL,MODE,CORNER,MACRO_LIBS,MACRO_LEFS)
# An @ in MACRO_LIBS stands for the corner.
# ----------------------------------------------------------------------------
define handoff_sdc
	@echo "handoff: $(1) constraints of mode $(2) at $(3)"
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(abspath $(H)/$(1)) CELLS_DIR=$(abspath $(HANDOFF_WORK)/$(1)/cells) \
	DESIGN=$(1) MODE=$(2) CORNER=$(3) \
	MACRO_LIBS="$(abspath $(4))" MACRO_LEFS="$(abspath $(5))" DEF_FILE=$(abspath $(call handoff_layout,$(1))/final.def) \
	SDC_FILE=$(abspath constraints/$(1).$(2).sdc) \
	$(HANDOFF_SDC_TOOL) -threads $(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log \
	  flow/common/handoff_sdc.tcl > /dev/null 2>&1 \
	  || (grep -E 'ERROR|Error' $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log | tail -5; exit 1)
	@test -s $(H)/$(1)/$(1).$(2).$(3).sdc
	@if grep -nE '^\s*source|/opt/|/work/|/var/' $(H)/$(1)/$(1).$(2).$(3).sdc; then \
	  echo "handoff: $(1).$(2).$(3).sdc reaches outside its folder"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Hand-off check: each level, mode and corner in a session of its own, from
# the hand-off folders alone, against sign-off's figures
# ----------------------------------------------------------------------------
# Each SDC is written at its own corner on the routed layout with sign-off's
# parasitics, so it names sign-off's reference register there, and setup and
# hold must equal sign-off's to the 1 fs that its report gives. The
# tolerance leaves room for that rounding alone.
HANDOFF_TOLERANCE_PS ?= 0.002
HANDOFF_CHECK_DIR    ?= $(H)
HANDOFF_CHECK_OUT    ?= $(CHECKS_BUILD)/handoff

# Every corner that sign-off timed, read from the run folder that each level
# is handed off with. A level and mode without one gets the run 'none', which
# fails.
handoff_signoff_corners = $(patsubst $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/timing/$(2)/%/,%,\
                            $(wildcard $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/timing/$(2)/*/))
HANDOFF_CHECK_RUNS := $(foreach level,bme_chain bme_top,$(foreach mode,func shift,\
                        $(addprefix $(level)-$(mode)-,$(or $(call handoff_signoff_corners,$(level),$(mode)),none))))

# $(call handoff_check,LEVEL,MODE,CORNER), with the sequential cells of
# handoff_check_cells (flow/handoff.mk)
define handoff_check
	$(if $(filter none,$(3)),@echo "check handoff: $(SIGNOFF_BUILD)/$(call handoff_run,$(1))/timing/$(2) holds no corner"; exit 1)
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@rm -f $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).rpt
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) MODE=$(2) CORNER=$(3) \
	HANDOFF_DIR=$(abspath $(HANDOFF_CHECK_DIR)/$(1)) CHAIN_HANDOFF_DIR=$(abspath $(HANDOFF_CHECK_DIR)/bme_chain) \
	CELLS_DIR=$(abspath $(call handoff_check_cells,$(1))) \
	SIGNOFF_DIR=$(abspath $(SIGNOFF_BUILD)/$(call handoff_run,$(1))) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	REPORT=$(abspath $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).rpt) \
	$(HANDOFF_TIMER) -threads $(CHECKS_THREADS) -no_splash -exit scripts/check_handoff.tcl \
	  > $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).log 2>&1; \
	status=$$?; grep -h '^check handoff' $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).log \
	  || grep -hE 'Error' $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).log | tail -3; \
	[ -s $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).rpt ] || status=1; exit $$status
endef

.PHONY: checks-handoff $(addprefix checks-handoff-,$(HANDOFF_CHECK_RUNS))

# make -k runs every level, mode and corner when one fails
checks-handoff: $(addprefix checks-handoff-,$(HANDOFF_CHECK_RUNS))

$(addprefix checks-handoff-,$(HANDOFF_CHECK_RUNS)): checks-handoff-%:
	$(call handoff_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)))

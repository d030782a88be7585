# ============================================================================
# handoff.mk : hand-off SDC and hand-off check, tool invocations
# ============================================================================

# The receiver and sign-off time with OpenSTA, so the hand-off SDC is
# written and checked there. laypnr, given the same constraints, picked
# another reference register for the port budgets and timed port paths
# against a reference pin 15.6 ps apart from OpenSTA (bme_chain, func, FF).
HANDOFF_SDC_TOOL := openroad
HANDOFF_TIMER    := sta

# ----------------------------------------------------------------------------
# One mode's SDC of a routed level, read on its DEF with sign-off's
# parasitics: $(call handoff_sdc,LEVEL,MODE,MACRO_LIBS,MACRO_LEFS)
# An @ in MACRO_LIBS stands for the corner.
# ----------------------------------------------------------------------------
define handoff_sdc
	@echo "handoff: $(1) constraints of mode $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(abspath $(H)/$(1)) DESIGN=$(1) MODE=$(2) \
	MACRO_LIBS="$(abspath $(3))" MACRO_LEFS="$(abspath $(4))" DEF_FILE=$(abspath $(BUILD)/$(1)/final.def) \
	SDC_FILE=$(abspath constraints/$(1).$(2).sdc) \
	$(HANDOFF_SDC_TOOL) -threads $(THREADS) -exit -no_splash -log $(BUILD)/$(1)/reports/handoff_sdc_$(2).log \
	  flow/common/handoff_sdc.tcl > /dev/null 2>&1 \
	  || (grep -E 'ERROR|Error' $(BUILD)/$(1)/reports/handoff_sdc_$(2).log | tail -5; exit 1)
	@test -s $(H)/$(1)/$(1).$(2).sdc
	@if grep -nE '^\s*source|/opt/|/work/|/var/' $(H)/$(1)/$(1).$(2).sdc; then \
	  echo "handoff: $(1).$(2).sdc reaches outside its folder"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Hand-off check: each level, mode and corner in a session of its own, from
# the hand-off folders alone, against sign-off's figures
# ----------------------------------------------------------------------------
# Sign-off gives slack to 1 fs and the hand-off carries its parasitics and
# netlist, so the only gap left is the one reference register that the SDC
# names for all corners, where sign-off picks one at each (0.5 ps seen).
HANDOFF_TOLERANCE_PS ?= 1
HANDOFF_CHECK_DIR    ?= $(H)
HANDOFF_CHECK_OUT    ?= $(CHECKS_BUILD)/handoff
HANDOFF_CHECK_RUNS   := $(foreach level,bme_chain bme_top,$(foreach mode,func shift,\
                          $(foreach corner,SS FF,$(level)-$(mode)-$(corner))))

# $(call handoff_check,LEVEL,MODE,CORNER): setup at SS, hold at FF
define handoff_check
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@rm -f $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).rpt
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) MODE=$(2) CORNER=$(3) \
	HANDOFF_DIR=$(abspath $(HANDOFF_CHECK_DIR)/$(1)) CHAIN_HANDOFF_DIR=$(abspath $(HANDOFF_CHECK_DIR)/bme_chain) \
	SIGNOFF_DIR=$(abspath $(SIGNOFF_BUILD)/$(1)) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	SIDES=$(if $(filter SS,$(3)),setup,hold) REPORT=$(abspath $(HANDOFF_CHECK_OUT)/$(1)_$(2)_$(3).rpt) \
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

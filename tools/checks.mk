# ============================================================================
# checks.mk : the project's own checks, tool invocations
# ============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4
CHECK_LAYOUT   := laypnr
CHECK_SIM      := poppy

KIT_LIBS = $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB_FILES = $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_256x32.lib
SRAM_LEF_FILES = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# ----------------------------------------------------------------------------
# Netlists and parasitics of both levels: sign-off's routed netlists and
# extracted SPEF (CHECK_STAGE = routed), or, until those exist, netlists
# written from the placed databases with the placement's estimate
# ----------------------------------------------------------------------------
CHECK_STAGE   ?= placed
SIGNOFF_BUILD ?= build/signoff

# Sign-off run folder of each level under SIGNOFF_BUILD. CHECK_TOP_RUN names
# another run of the top, such as bme_top.eco for the changed top, whose DEF
# then goes in CHECK_TOP_DEF.
CHECK_CHAIN_RUN ?= bme_chain
CHECK_TOP_RUN   ?= bme_top
check_run = $(if $(filter bme_top,$(1)),$(CHECK_TOP_RUN),$(CHECK_CHAIN_RUN))

ifeq ($(CHECK_STAGE),routed)
check_netlist     = $(SIGNOFF_BUILD)/$(call check_run,$(1))/layout/final.v
check_spef        = $(SIGNOFF_BUILD)/$(call check_run,$(1))/parasitics/$(2).spef
CHECK_CLOCK_TREE := 1
CHECK_PARASITICS := extracted by sign-off
CHECK_INPUTS     :=
else
check_netlist     = $(CHECKS_BUILD)/placed/$(1)/placed.v
check_spef        = $(CHECKS_BUILD)/placed/$(1)/placed.spef
CHECK_CLOCK_TREE := 0
CHECK_PARASITICS := estimated from the placement
CHECK_INPUTS     := checks-placed-parasitics
endif

# The placed databases are read as they stand: these targets never rebuild
# the layout.
.PHONY: checks-placed-parasitics
checks-placed-parasitics:
	$(call placed_parasitics,bme_chain,$(BUILD)/bme_chain/placed.odb,$(CHAIN_SDC),,)
	$(call placed_parasitics,bme_top,$(BUILD)/bme_top/placed.odb,$(TOP_SDC),$(SRAM_LIB_FILES) $(CHAIN_VIEWS)/bme_chain_SS.lib,$(SRAM_LEF_FILES) $(CHAIN_VIEWS)/bme_chain.lef)

# $(call placed_parasitics,LEVEL,DATABASE,SDC,MACRO_LIBS,MACRO_LEFS)
define placed_parasitics
	@test -f $(2) || (echo "placed parasitics: $(2) is missing"; exit 1)
	@mkdir -p $(CHECKS_BUILD)/placed/$(1)
	@echo "placed parasitics: $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
	MACRO_LIBS="$(abspath $(4))" MACRO_LEFS="$(abspath $(5))" CHECKS_OUT=$(abspath $(CHECKS_BUILD)/placed/$(1)) \
	$(CHECK_LAYOUT) -threads $(CHECKS_THREADS) -exit -no_splash -log $(CHECKS_BUILD)/placed/$(1)/placed_parasitics.log \
	  scripts/placed_parasitics.tcl > /dev/null 2>&1 \
	  || (grep -E 'ERROR|Error' $(CHECKS_BUILD)/placed/$(1)/placed_parasitics.log | tail -5; exit 1)
endef

# ----------------------------------------------------------------------------
# Flat sessions: $(call flat_session,SCRIPT,MODE,CORNER,REPORT[,TOP_SDC])
# Prints the script's verdict line; fails when the script fails or leaves no
# report. TOP_SDC replaces the top's SDC of the mode, the partition's stays.
# ----------------------------------------------------------------------------
define flat_session
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(4)
	@PLATFORM_DIR=$(PLATFORM_DIR) MODE=$(2) CORNER=$(3) \
	TOP_NETLIST=$(abspath $(call check_netlist,bme_top)) CHAIN_NETLIST=$(abspath $(call check_netlist,bme_chain)) \
	TOP_SPEF=$(abspath $(call check_spef,bme_top,$(3))) CHAIN_SPEF=$(abspath $(call check_spef,bme_chain,$(3))) \
	SDC_FILE=$(abspath $(or $(5),constraints/bme_top.$(2).sdc)) PARTITION_SDC=$(abspath constraints/bme_chain.$(2).sdc) \
	CLOCK_TREE=$(CHECK_CLOCK_TREE) PARASITICS="$(CHECK_PARASITICS)" \
	REPORT=$(abspath $(4)) \
	$(CHECK_LAYOUT) -threads $(CHECKS_THREADS) -exit -no_splash -log $(basename $(4)).log $(1) > /dev/null 2>&1; \
	status=$$?; grep -hE '^(flat timing|lane report)' $(basename $(4)).log || grep -hE 'ERROR|Error' $(basename $(4)).log | tail -3; \
	[ -s $(4) ] || status=1; exit $$status
endef

FLAT_RUNS := func_SS func_FF shift_SS shift_FF
LANE_RUNS := SS FF

.PHONY: checks-flat checks-lanes $(addprefix checks-flat-,$(FLAT_RUNS)) $(addprefix checks-lanes-,$(LANE_RUNS))

# make -k runs every mode and corner when one fails
checks-flat: $(addprefix checks-flat-,$(FLAT_RUNS))
checks-lanes: $(addprefix checks-lanes-,$(LANE_RUNS))

# In the dry run, each session waits for the placed netlists and estimates
$(addprefix checks-flat-,$(FLAT_RUNS)) $(addprefix checks-lanes-,$(LANE_RUNS)): | $(CHECK_INPUTS)

$(addprefix checks-flat-,$(FLAT_RUNS)): checks-flat-%:
	$(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CHECKS_BUILD)/flat_$*.rpt)

$(addprefix checks-lanes-,$(LANE_RUNS)): checks-lanes-%:
	$(call flat_session,scripts/lane_report.tcl,func,$*,$(CHECKS_BUILD)/lanes_$*.rpt)

# The flat check on a bad input, shift mode at SS with the clock gates cut:
# the session must fail, and on both of its counts
FLAT_BAD_SDC    ?= tests/flat/bme_top.shift.gates_cut.sdc
FLAT_BAD_REPORT  = $(CHECKS_BUILD)/flat_bad_shift_SS.rpt

.PHONY: checks-flat-bad flat-bad-session
checks-flat-bad: | $(CHECK_INPUTS)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-bad-session; then \
	  echo "flat timing test: the bad constraints passed"; exit 1; fi
	@for count in "unconstrained endpoints" "clock sinks without a clock"; do \
	  grep -qE "^$$count +[1-9][0-9]* +== +0 +FAIL" $(FLAT_BAD_REPORT) \
	  || { echo "flat timing test: $$count did not fail"; exit 1; }; done
	@echo "flat timing test: passed (the bad constraints failed both counts)"

flat-bad-session:
	$(call flat_session,scripts/flat_timing.tcl,shift,SS,$(FLAT_BAD_REPORT),$(FLAT_BAD_SDC))

# ----------------------------------------------------------------------------
# SLVT share, per level and over the whole as placed
# ----------------------------------------------------------------------------
.PHONY: checks-slvt checks-slvt-test
checks-slvt: | $(CHECK_INPUTS)
	python3 scripts/check_slvt.py --level bme_chain $(call check_netlist,bme_chain) 4 \
	  --level bme_top $(call check_netlist,bme_top) 1

checks-slvt-test:
	python3 scripts/test_check_slvt.py

# ----------------------------------------------------------------------------
# Utilization and outline against the floorplan's targets
# ----------------------------------------------------------------------------
CHECK_CHAIN_DEF ?= $(BUILD)/bme_chain/placed.def
CHECK_TOP_DEF   ?= $(BUILD)/bme_top/placed.def

.PHONY: checks-floorplan
checks-floorplan:
	python3 scripts/check_floorplan.py --level bme_chain --def $(CHECK_CHAIN_DEF) \
	  --settings flow/bme_chain/settings.tcl --platform $(PLATFORM_DIR) --utilization-target 58 --utilization-tolerance 1
	python3 scripts/check_floorplan.py --level bme_top --def $(CHECK_TOP_DEF) \
	  --settings flow/bme_top/settings.tcl --platform $(PLATFORM_DIR) --utilization-target 53 --utilization-tolerance 1 \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	  --lef $(CHAIN_VIEWS)/bme_chain.lef

# ----------------------------------------------------------------------------
# Scan shift simulation through every chain
# ----------------------------------------------------------------------------
SCAN_BUILD  = $(CHECKS_BUILD)/scan
SCAN_MODELS = $(SCAN_BUILD)/models
SCAN_SRAMS  = rtl/sim/fakeram_256x128.sv rtl/sim/fakeram7_256x32.sv

# $(call scan_sim,NAME,VIEWS,NETLISTS): passes on exit 0 with the pass line
define scan_sim
	@echo "scan shift: $(1)"
	@status=0; \
	$(CHECK_SIM) sim --top scan_shift_tb --seed 1 -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  -I $(2) $(2)/scan_dut.sv $(3) $(SCAN_MODELS)/*.v tests/scan/scan_shift_tb.sv \
	  > $(SCAN_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -hE '^scan shift|ERROR|error:' $(SCAN_BUILD)/$(1).log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift passed' $(SCAN_BUILD)/$(1).log; then \
	  echo "scan shift: $(1) failed, see $(SCAN_BUILD)/$(1).log"; exit 1; fi
endef

.PHONY: checks-scan checks-scan-models checks-scan-test checks-scan-bme_chain checks-scan-bme_top

checks-scan: checks-scan-bme_chain checks-scan-bme_top

checks-scan-models:
	@python3 tests/scan/kit_models.py --platform $(PLATFORM_DIR) --output $(SCAN_MODELS)

# The chain's own netlist, then the top with its four partitions
checks-scan-bme_chain: checks-scan-models | $(CHECK_INPUTS)
	python3 tests/scan/scan_chains.py $(call check_netlist,bme_chain) --top bme_chain --output $(SCAN_BUILD)/bme_chain
	$(call scan_sim,bme_chain,$(SCAN_BUILD)/bme_chain,$(call check_netlist,bme_chain))

checks-scan-bme_top: checks-scan-models | $(CHECK_INPUTS)
	python3 tests/scan/scan_chains.py $(call check_netlist,bme_top) $(call check_netlist,bme_chain) \
	  --top bme_top --output $(SCAN_BUILD)/bme_top
	$(call scan_sim,bme_top,$(SCAN_BUILD)/bme_top,$(call check_netlist,bme_top) $(call check_netlist,bme_chain) $(SCAN_SRAMS))

# The harness on a small stitched netlist with a spare flop: it must pass,
# a copy with one scan connection cut must fail both the trace and the
# simulation, and a copy with a functional flop left plain the trace
SCAN_TEST = $(SCAN_BUILD)/test
checks-scan-test: checks-scan-models
	@mkdir -p $(SCAN_TEST)
	python3 tests/scan/make_test_chain.py $(SCAN_TEST)/good.v
	python3 tests/scan/make_test_chain.py --cut 4 $(SCAN_TEST)/cut.v
	python3 tests/scan/make_test_chain.py --stray $(SCAN_TEST)/stray.v
	python3 tests/scan/scan_chains.py $(SCAN_TEST)/good.v --top scan_level --output $(SCAN_TEST)/good
	$(call scan_sim,test/good,$(SCAN_TEST)/good,$(SCAN_TEST)/good.v)
	@if python3 tests/scan/scan_chains.py $(SCAN_TEST)/cut.v --top scan_level --output $(SCAN_TEST)/cut; then \
	  echo "scan shift test: the cut chain was traced whole"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-test-cut-sim; then \
	  echo "scan shift test: the cut chain passed the simulation"; exit 1; fi
	@if python3 tests/scan/scan_chains.py $(SCAN_TEST)/stray.v --top scan_level --output $(SCAN_TEST)/stray; then \
	  echo "scan shift test: the plain functional flop was passed"; exit 1; fi
	@echo "scan shift test: passed (the cut chain failed trace and simulation, the plain flop the trace)"

# The cut netlist simulated with the whole netlist's chain lengths
.PHONY: scan-test-cut-sim
scan-test-cut-sim:
	$(call scan_sim,test/cut,$(SCAN_TEST)/good,$(SCAN_TEST)/cut.v)

# The routed top with the SI of one of its own flops moved onto the SI net of
# a flop on another chain: the trace must fail, and so must the simulation
# with the whole top's chain lengths
SCAN_TEST_TOP = $(SCAN_BUILD)/test-bme_top
.PHONY: checks-scan-test-bme_top scan-test-moved-sim
checks-scan-test-bme_top: checks-scan-bme_top
	python3 tests/scan/cut_scan.py $(call check_netlist,bme_top) $(SCAN_TEST_TOP)/moved.v --flop 100 --move-to 200
	@if python3 tests/scan/scan_chains.py $(SCAN_TEST_TOP)/moved.v $(call check_netlist,bme_chain) \
	  --top bme_top --output $(SCAN_TEST_TOP)/moved; then \
	  echo "scan shift test: the top with a moved SI was traced whole"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-test-moved-sim; then \
	  echo "scan shift test: the top with a moved SI passed the simulation"; exit 1; fi
	@echo "scan shift test: passed on the top (the moved SI failed trace and simulation)"

scan-test-moved-sim:
	$(call scan_sim,test-bme_top/moved,$(SCAN_BUILD)/bme_top,$(SCAN_TEST_TOP)/moved.v $(call check_netlist,bme_chain) $(SCAN_SRAMS))

# ----------------------------------------------------------------------------
# Static IR estimate of the routed top at the feed points of the power
# sources, on the instance power of the top's last sign-off run
# ----------------------------------------------------------------------------
IR_POWER_TABLE ?= $(SIGNOFF_BUILD)/bme_top/power/instances.tsv
.PHONY: ir-estimate-bme_top
ir-estimate-bme_top:
	@test -s $(IR_POWER_TABLE) || (echo "ir estimate: $(IR_POWER_TABLE) is missing"; exit 1)
	$(call layout,bme_top,flow/bme_top/ir_estimate.tcl,$(T)/final.odb,$(TOP_SDC),$(SRAM_LIBS) $(CHAIN_VIEWS)/bme_chain_TT.lib,$(TOP_MACRO_LEFS),4)
	@grep -h '^ir:' $(T)/reports/ir_estimate.log
ir-estimate-bme_top: private LIB_CORNER = TT
ir-estimate-bme_top: private export IR_POWER = $(abspath $(IR_POWER_TABLE))
ir-estimate-bme_top: private export IR_MACRO_MW = fakeram_256x128 3.5 fakeram7_256x32 1.2

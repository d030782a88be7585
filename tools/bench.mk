# ============================================================================
# bench.mk : bench runs with bound checkers, and on earlier RTL
# ============================================================================

BENCH_SIM  := poppy
BENCH_OUT  := build/bench
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('designs/bme_top.json'))['bench']['plusargs']))")

# RTL before the repairs of report bit 62, the window settings, stale
# markers and the AXI readies and valids at reset
BENCH_BEFORE_COMMIT ?= dcd25c43b2cbe2de5f852c99cf1015807274cc37
BENCH_BEFORE_FAILS  := backpressure iq skew pause core_reset all_resets

# Runs that put the AXI reset gate through its closes and opens
BENCH_GATE_RUNS ?= axi_reset all_resets

# $(call bench_build,RTL_ROOT,FOLDER,EXTRA_FILES): this tree's bench on the RTL
# under RTL_ROOT, as its design description lists it
define bench_build
	@rm -rf $(2) && mkdir -p $(2)
	@rtl=$$(python3 -c "import json; print(' '.join('$(1)/' + f for f in json.load(open('$(1)/designs/bme_top.json'))['files']))"); \
	$(BENCH_SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(THREADS) --Mdir $(2)/obj --top-module bme_tb -o bench \
	  --x-initial unique --x-assign unique tests/reset_x/icg_model.sv $(1)/rtl/sim/fakeram_256x128.sv \
	  $(1)/rtl/sim/fakeram7_256x32.sv $$rtl tb/bme_tb.sv $(3) > $(2)/build.log 2>&1 \
	  || { grep -i error $(2)/build.log | head -5; exit 1; }
endef

# $(call bench_runs,FOLDER,RUNS,ARGS): each run, a line each with its verdicts;
# FOLDER/failed lists the runs without exit 0 and BENCH PASS, and
# FOLDER/gate_failed those whose gate check did not pass
define bench_runs
	@: > $(1)/failed; : > $(1)/gate_failed; for run in $(2); do \
	  $(abspath $(1))/obj/bench +verilator+seed+1 $(3) +test=$$run +period_ns=0.8138 > $(1)/$$run.log 2>&1; status=$$?; \
	  verdict=$$(grep -hE '^(BENCH|AXI GATE CHECK) (PASS|FAIL)' $(1)/$$run.log | tr '\n' ' '); \
	  printf '%-13s exit %d  %s\n' $$run $$status "$$verdict"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1)/$$run.log; then echo $$run >> $(1)/failed; fi; \
	  if ! grep -q '^AXI GATE CHECK PASS' $(1)/$$run.log; then echo $$run >> $(1)/gate_failed; fi; \
	done
endef

.PHONY: bench-before bench-gate-check bench-gate-bad bench-survivor

# The bench on the RTL before the repairs. From the default start the runs
# that hold the new cases must fail and the others pass, and from all ones
# every run must fail the power-up check.
bench-before:
	@rm -rf $(BENCH_OUT)/before-tree && mkdir -p $(BENCH_OUT)/before-tree
	@git archive $(BENCH_BEFORE_COMMIT) rtl designs | tar -x -C $(BENCH_OUT)/before-tree
	$(call bench_build,$(abspath $(BENCH_OUT)/before-tree),$(BENCH_OUT)/before,)
	$(call bench_runs,$(BENCH_OUT)/before,$(BENCH_RUNS),)
	@failed=$$(sort $(BENCH_OUT)/before/failed | tr '\n' ' '); expected=$$(echo $(BENCH_BEFORE_FAILS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if [ "$$failed" != "$$expected" ]; then echo "bench-before: failed $$failed, expected $$expected"; exit 1; fi
	@mkdir -p $(BENCH_OUT)/before-ones && cp -r $(BENCH_OUT)/before/obj $(BENCH_OUT)/before-ones/
	$(call bench_runs,$(BENCH_OUT)/before-ones,$(BENCH_RUNS),+verilator+rand+reset+1)
	@if [ $$(grep -c . $(BENCH_OUT)/before-ones/failed) -ne $(words $(BENCH_RUNS)) ] || \
	  [ $$(grep -l 'power-up: AXI outputs' $(BENCH_OUT)/before-ones/*.log | wc -l) -ne $(words $(BENCH_RUNS)) ]; then \
	  echo "bench-before: from all ones, not every run failed the power-up check"; exit 1; fi
	@echo "bench-before: on the RTL before the repairs $(BENCH_BEFORE_FAILS) failed, and from all ones every run failed the power-up check"

# The gate check on this tree's RTL must pass in every run
bench-gate-check:
	$(call bench_build,$(CURDIR),$(BENCH_OUT)/gate,tb/bme_axi_gate_check.sv)
	$(call bench_runs,$(BENCH_OUT)/gate,$(BENCH_GATE_RUNS),)
	@if [ -s $(BENCH_OUT)/gate/failed ] || [ -s $(BENCH_OUT)/gate/gate_failed ]; then \
	  echo "bench-gate-check: failed runs: $$(cat $(BENCH_OUT)/gate/failed $(BENCH_OUT)/gate/gate_failed | sort -u | tr '\n' ' ')"; exit 1; fi
	@echo "bench-gate-check: every run passed with the gate check"

# The gate check must fail on RTL whose AXI reset ends before the gated flops
# have seen an axi_clk edge
bench-gate-bad:
	@rm -rf $(BENCH_OUT)/gate-bad-tree && mkdir -p $(BENCH_OUT)/gate-bad-tree
	@cp -r rtl designs $(BENCH_OUT)/gate-bad-tree/
	@sed -i 's/assign axi_reset = ~axi_rst_sync_n | axi_reset_hold;/assign axi_reset = ~axi_rst_sync_n;/' \
	  $(BENCH_OUT)/gate-bad-tree/rtl/top_clkrst.sv
	@! cmp -s rtl/top_clkrst.sv $(BENCH_OUT)/gate-bad-tree/rtl/top_clkrst.sv || { echo "bench-gate-bad: the RTL was not changed"; exit 1; }
	$(call bench_build,$(abspath $(BENCH_OUT)/gate-bad-tree),$(BENCH_OUT)/gate-bad,tb/bme_axi_gate_check.sv)
	$(call bench_runs,$(BENCH_OUT)/gate-bad,$(BENCH_GATE_RUNS),)
	@if [ ! -s $(BENCH_OUT)/gate-bad/gate_failed ]; then \
	  echo "bench-gate-bad: the gate check passed on the bad RTL"; exit 1; fi
	@echo "bench-gate-bad: the gate check failed on the bad RTL, as it must"

# Every run on a copy of the RTL with one surviving mutant of sign-off's draw,
# a top mutant in its own chain only. It passes while every run passes, as
# the Verification plan, section 7, states of each survivor.
SURVIVOR ?= top94
bench-survivor:
	@rm -rf $(BENCH_OUT)/survivor-tree && mkdir -p $(BENCH_OUT)/survivor-tree
	@cp -r designs $(BENCH_OUT)/survivor-tree/
	@python3 tests/equiv/mutants.py $(if $(filter top%,$(SURVIVOR)),--in-top) $(SURVIVOR) rtl $(BENCH_OUT)/survivor-tree/rtl
	$(call bench_build,$(abspath $(BENCH_OUT)/survivor-tree),$(BENCH_OUT)/survivor-$(SURVIVOR),$(if $(filter top%,$(SURVIVOR)),$(abspath $(BENCH_OUT)/survivor-tree)/rtl/*_$(SURVIVOR).sv))
	$(call bench_runs,$(BENCH_OUT)/survivor-$(SURVIVOR),$(BENCH_RUNS),)
	@if [ -s $(BENCH_OUT)/survivor-$(SURVIVOR)/failed ]; then \
	  echo "bench-survivor: $(SURVIVOR) fails $$(tr '\n' ' ' < $(BENCH_OUT)/survivor-$(SURVIVOR)/failed)"; exit 1; fi
	@echo "bench-survivor: every run passed with $(SURVIVOR)"

# ============================================================================
# records.mk : layout tool invocations behind the run records
# ============================================================================

RECORD_THREADS ?= 2
RECORD_BUILD   ?= $(CHECKS_BUILD)/records

# ----------------------------------------------------------------------------
# Cells that the layout adds to the top, by cause and net group, with the
# hold, port and limit probes timed at one corner in both modes. The layout
# folder holds synth.v, every stage DEF and final.odb; the partition's view
# must be the one that the layout was timed with.
# ----------------------------------------------------------------------------
INSERTED_LAYOUT     ?= $(T)
INSERTED_CHAIN_VIEW ?= $(CHAIN_VIEWS)
INSERTED_CORNER     ?= FF
INSERTED_SPEF       ?=
INSERTED_REPORT     ?= $(RECORD_BUILD)/inserted_cells_$(INSERTED_CORNER).rpt

.PHONY: record-inserted-cells
record-inserted-cells:
	@test -f $(INSERTED_LAYOUT)/final.odb || (echo "inserted cells: $(INSERTED_LAYOUT)/final.odb is missing"; exit 1)
	@mkdir -p $(dir $(INSERTED_REPORT))
	@rm -f $(INSERTED_REPORT)
	@echo "inserted cells: $(INSERTED_LAYOUT) at $(INSERTED_CORNER)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(abspath $(INSERTED_LAYOUT)) LIB_CORNER=$(INSERTED_CORNER) \
	MACRO_LIBS="$(abspath $(SRAM_LIB_FILES) $(INSERTED_CHAIN_VIEW)/bme_chain_$(INSERTED_CORNER).lib)" \
	FUNC_SDC=$(abspath constraints/bme_top.func.sdc) SHIFT_SDC=$(abspath constraints/bme_top.shift.sdc) \
	REPORT=$(abspath $(INSERTED_REPORT)) SPEF_FILE=$(if $(INSERTED_SPEF),$(abspath $(INSERTED_SPEF))) \
	$(CHECK_LAYOUT) -threads $(RECORD_THREADS) -exit -no_splash -log $(basename $(INSERTED_REPORT)).log \
	  scripts/inserted_cells.tcl > /dev/null 2>&1; \
	status=$$?; grep -hE '^inserted cells:' $(basename $(INSERTED_REPORT)).log; \
	if [ $$status -ne 0 ]; then grep -hE 'ERROR|Error' $(basename $(INSERTED_REPORT)).log | tail -3; exit 1; fi; \
	[ -s $(INSERTED_REPORT) ] || (echo "inserted cells: no report"; exit 1)

# Hold cells spare at every corner: the count at FF and at SS, then the cells
# that both list
.PHONY: record-spare-hold-cells
record-spare-hold-cells:
	$(MAKE) record-inserted-cells INSERTED_CORNER=FF
	$(MAKE) record-inserted-cells INSERTED_CORNER=SS
	@python3 scripts/spare_hold_cells.py $(RECORD_BUILD)/inserted_cells_FF.spare.txt $(RECORD_BUILD)/inserted_cells_SS.spare.txt

# ============================================================================
# Makefile : synthesis and layout of the chain partition and the top
# ============================================================================

BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Top that is handed off: the base (default) or, with HANDOFF_TOP=eco, the top
# changed by the metal-only ECO, with its own sign-off run and own checks. The
# partition is always handed off from its base.
# ----------------------------------------------------------------------------
HANDOFF_TOP      ?= base
ECO_CHECKS_BUILD ?= build/checks/eco
ifeq ($(HANDOFF_TOP),eco)
HANDOFF_TOP_LAYOUT   ?= $(BUILD)/bme_top_eco
HANDOFF_TOP_RUN      ?= bme_top.eco
HANDOFF_TOP_BASE_RUN ?= bme_top
HANDOFF_TOP_CHECKS   ?= $(ECO_CHECKS_BUILD)
else ifneq ($(HANDOFF_TOP),base)
$(error HANDOFF_TOP is base or eco, not $(HANDOFF_TOP))
endif
HANDOFF_TOP_LAYOUT ?= $(BUILD)/bme_top
HANDOFF_TOP_RUN    ?= bme_top
handoff_layout = $(if $(filter bme_top,$(1)),$(HANDOFF_TOP_LAYOUT),$(BUILD)/$(1))
handoff_run    = $(if $(filter bme_top,$(1)),$(HANDOFF_TOP_RUN),$(1))

include tools/tools.mk tools/equiv.mk tools/eco.mk tools/reset_sim.mk tools/checks.mk tools/records.mk tools/handoff.mk \
        tools/crosstalk.mk tools/eco_bench.mk tools/bench.mk

.PHONY: all synth floorplan place ci ci-flow signoff eco-tree check-bme_top clean FORCE \
        synth-bme_chain floorplan-bme_chain place-bme_chain abstract-bme_chain \
        cts-bme_chain route-bme_chain eco-bme_chain gds-bme_chain abstract-routed-bme_chain \
        synth-bme_top floorplan-bme_top place-bme_top

all: place

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
WRAPPERS  := rtl/bme_sync.sv rtl/bme_clock_mux.sv rtl/bme_clock_gate.sv
CHAIN_RTL := rtl/bme_pkg.sv $(WRAPPERS) $(sort $(wildcard rtl/chain_*.sv)) rtl/bme_chain.sv
TOP_RTL   := rtl/bme_pkg.sv $(WRAPPERS) rtl/bme_sync_phased.sv rtl/bme_sram_256x128.sv rtl/bme_sram_256x32.sv \
             $(sort $(wildcard rtl/top_*.sv)) rtl/bme_chain.sv rtl/bme_top.sv

CHAIN_SDC := constraints/bme_chain.func.sdc
TOP_SDC   := constraints/bme_top.func.sdc
CHAIN_SDC_FILES := $(wildcard constraints/bme_chain.*.sdc)
TOP_SDC_FILES   := $(wildcard constraints/bme_top.*.sdc)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

SYNTH_TOOLS := tools/tools.mk tools/synth.tcl tools/clock_mux_cells.v
FLOW_COMMON := tools/tools.mk flow/common/load.tcl flow/common/report.tcl
CHAIN_HOOKS := $(wildcard tools/hooks/bme_chain.*.tcl)
TOP_HOOKS   := $(wildcard tools/hooks/bme_top.*.tcl)

# ----------------------------------------------------------------------------
# GDS merge in KLayout, by the flow's own stream script where it lies:
# $(call stream_gds,LEVEL,DEF,GDS). The technology file is written beside the
# DEF, because its LEF paths count from the DEF's folder, and the log goes to
# the reports folder beside the GDS.
# ----------------------------------------------------------------------------
KLAYOUT     ?= klayout
CELL_LEFS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TOOLS   := $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
               $(FLOW_HOME)/util/generate_klayout_tech.py

define stream_gds
	@echo "gds: $(1)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(realpath $(dir $(2)))/klayout.lyt --reference-dir $(realpath $(dir $(2))) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
	@$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(realpath $(2)) -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$(abspath $(3)) \
	  -rd tech_file=$(realpath $(dir $(2)))/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(dir $(3))reports/gds.log 2>&1 || (grep -E 'ERROR' $(dir $(3))reports/gds.log | head -5; exit 1)
	@grep -hE '^\[(ERROR|WARNING)\]' $(dir $(3))reports/gds.log | head -5 || true
endef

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
CHAIN_LATE_SETTINGS := flow/bme_chain/settings.tcl flow/bme_chain/settings_route.tcl

synth-bme_chain: $(C)/synth.v
floorplan-bme_chain: $(C)/floorplan.odb
place-bme_chain: $(C)/placed.odb
abstract-bme_chain: $(C)/bme_chain.lef $(C)/bme_chain_SS.lib $(C)/bme_chain_FF.lib $(C)/bme_chain_TT.lib

$(S)/chain-synth: FORCE
	$(call stamp,$(CHAIN_RTL) $(CHAIN_SDC_FILES) $(SYNTH_TOOLS))
$(C)/synth.v: $(S)/chain-synth
	$(call synthesize,bme_chain,$(CHAIN_RTL),$(CHAIN_SDC),,,)

$(S)/chain-floorplan: $(C)/synth.v FORCE
	$(call stamp,$^ $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) \
	  flow/common/scan_swap.tcl flow/common/spares.tcl $(addprefix flow/bme_chain/,settings.tcl floorplan.tcl grid.tcl))
$(C)/floorplan.odb: $(S)/chain-floorplan
	$(call layout,bme_chain,flow/bme_chain/floorplan.tcl,netlist,$(CHAIN_SDC),,)

$(S)/chain-global: $(C)/floorplan.odb FORCE
	$(call stamp,$(C)/floorplan.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) flow/bme_chain/settings.tcl flow/bme_chain/place_global.tcl)
$(C)/global.odb: $(S)/chain-global
	$(call layout,bme_chain,flow/bme_chain/place_global.tcl,$(C)/floorplan.odb,$(CHAIN_SDC),,)

$(S)/chain-stitched: $(C)/global.odb FORCE
	$(call stamp,$(C)/global.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) $(CHAIN_LATE_SETTINGS) \
	  flow/common/scan_stitch.tcl flow/bme_chain/scan.tcl)
$(C)/stitched.odb: $(S)/chain-stitched
	$(call layout,bme_chain,flow/bme_chain/scan.tcl,$(C)/global.odb,$(CHAIN_SDC),,)

$(S)/chain-resized: $(C)/stitched.odb FORCE
	$(call stamp,$(C)/stitched.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) flow/bme_chain/settings.tcl flow/bme_chain/place_repair.tcl)
$(C)/resized.odb: $(S)/chain-resized
	$(call layout,bme_chain,flow/bme_chain/place_repair.tcl,$(C)/stitched.odb,$(CHAIN_SDC),,)

$(S)/chain-placed: $(C)/resized.odb FORCE
	$(call stamp,$(C)/resized.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) flow/bme_chain/settings.tcl flow/bme_chain/place_detail.tcl)
$(C)/placed.odb: $(S)/chain-placed
	$(call layout,bme_chain,flow/bme_chain/place_detail.tcl,$(C)/resized.odb,$(CHAIN_SDC),,)

# Views of the placed partition for the top, one corner a session, from the
# SDC without input drivers
$(S)/chain-abstract: $(C)/placed.odb FORCE
	$(call stamp,$(C)/placed.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) flow/common/abstract.tcl)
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
# bme_chain from the placement to the routed database, GDS and views
# ----------------------------------------------------------------------------
# Stages behind the tree time both corners side by side, and the views of
# the routed partition go to their own folder
CHAIN_ROUTE_COMMON := $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) $(CHAIN_LATE_SETTINGS) \
                      flow/common/modes.tcl flow/common/clock_report.tcl
CHAIN_FUNC_VIEWS   := $(foreach corner,SS FF TT,$(C)/routed/func/bme_chain_$(corner)_func.lib)
CHAIN_SHIFT_VIEWS  := $(foreach corner,SS FF TT,$(C)/routed/shift/bme_chain_$(corner)_shift.lib)
CHAIN_ROUTED_VIEWS := $(C)/routed/bme_chain.lef $(foreach corner,SS FF TT,$(C)/routed/bme_chain_$(corner).lib)

cts-bme_chain: $(C)/cts.odb
route-bme_chain: $(C)/final.odb
eco-bme_chain: $(C)/eco.odb
gds-bme_chain: $(C)/final.gds
abstract-routed-bme_chain: $(CHAIN_ROUTED_VIEWS)

$(S)/chain-cts: $(C)/placed.odb FORCE
	$(call stamp,$(C)/placed.odb $(CHAIN_ROUTE_COMMON) flow/bme_chain/cts.tcl)
$(C)/cts.odb: $(S)/chain-cts
	$(call layout,bme_chain,flow/bme_chain/cts.tcl,$(C)/placed.odb,$(CHAIN_SDC),,,8)

$(S)/chain-grouted: $(C)/cts.odb FORCE
	$(call stamp,$(C)/cts.odb $(CHAIN_ROUTE_COMMON) flow/bme_chain/route_global.tcl)
$(C)/grouted.odb: $(S)/chain-grouted
	$(call layout,bme_chain,flow/bme_chain/route_global.tcl,$(C)/cts.odb,$(CHAIN_SDC),,,8)

$(S)/chain-routed: $(C)/grouted.odb FORCE
	$(call stamp,$(C)/grouted.odb $(CHAIN_ROUTE_COMMON) flow/bme_chain/route_detail.tcl)
$(C)/routed.odb: $(S)/chain-routed
	$(call layout,bme_chain,flow/bme_chain/route_detail.tcl,$(C)/grouted.odb,$(CHAIN_SDC),,,8)

# ECO: repair in place on the extracted wires, touched nets routed again
$(S)/chain-eco: $(C)/routed.odb FORCE
	$(call stamp,$(C)/routed.odb $(CHAIN_ROUTE_COMMON) flow/bme_chain/eco.tcl flow/common/eco.tcl flow/common/extract.tcl)
$(C)/eco.odb: $(S)/chain-eco
	$(call layout,bme_chain,flow/bme_chain/eco.tcl,$(C)/routed.odb,$(CHAIN_SDC),,,8)

$(S)/chain-final: $(C)/eco.odb FORCE
	$(call stamp,$(C)/eco.odb $(CHAIN_ROUTE_COMMON) flow/bme_chain/finish.tcl)
$(C)/final.odb: $(S)/chain-final
	$(call layout,bme_chain,flow/bme_chain/finish.tcl,$(C)/eco.odb,$(CHAIN_SDC),,,8)

$(C)/cts.odb $(C)/grouted.odb $(C)/routed.odb $(C)/eco.odb $(C)/final.odb: private LIB_CORNERS = SS FF

# GDS: the final DEF merged with the cells' layouts, cells kept as instances
$(S)/chain-gds: $(C)/final.odb FORCE
	$(call stamp,$(C)/final.def $(GDS_TOOLS))
$(C)/final.gds: $(S)/chain-gds
	$(call stream_gds,bme_chain,$(C)/final.def,$@)

# Views of the routed partition, one corner and one mode a session
$(S)/chain-abstract-routed: $(C)/final.odb FORCE
	$(call stamp,$(C)/final.odb $(CHAIN_SDC_FILES) $(FLOW_COMMON) $(CHAIN_HOOKS) flow/common/abstract.tcl)
$(C)/routed/bme_chain.lef $(C)/routed/func/bme_chain_SS_func.lib &: $(S)/chain-abstract-routed
	$(call layout,bme_chain,flow/common/abstract.tcl,$(C)/final.odb,constraints/bme_chain.func.sdc,,)
$(C)/routed/func/bme_chain_FF_func.lib $(C)/routed/func/bme_chain_TT_func.lib: $(S)/chain-abstract-routed
	$(call layout,bme_chain,flow/common/abstract.tcl,$(C)/final.odb,constraints/bme_chain.func.sdc,,)
$(CHAIN_SHIFT_VIEWS): $(S)/chain-abstract-routed
	$(call layout,bme_chain,flow/common/abstract.tcl,$(C)/final.odb,constraints/bme_chain.shift.sdc,,)
$(C)/routed/bme_chain.lef $(C)/routed/func/bme_chain_SS_func.lib $(C)/routed/shift/bme_chain_SS_shift.lib: private LIB_CORNER = SS
$(C)/routed/func/bme_chain_FF_func.lib $(C)/routed/shift/bme_chain_FF_shift.lib: private LIB_CORNER = FF
$(C)/routed/func/bme_chain_TT_func.lib $(C)/routed/shift/bme_chain_TT_shift.lib: private LIB_CORNER = TT
$(C)/routed/bme_chain.lef $(CHAIN_FUNC_VIEWS): private export VIEW_MODE = func
$(CHAIN_SHIFT_VIEWS): private export VIEW_MODE = shift
$(C)/routed/bme_chain.lef $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS): private LOG_SUFFIX = _routed_$(LIB_CORNER)_$(VIEW_MODE)
$(C)/routed/bme_chain.lef $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS): private SDC_TIMING_VIEWS = 1
$(C)/routed/bme_chain.lef $(CHAIN_FUNC_VIEWS) $(CHAIN_SHIFT_VIEWS): private VIEW_ROUTED = 1

# The top and sign-off take one view a corner for both modes: the functional
# view with the scan ports' shift groups added
$(filter %.lib,$(CHAIN_ROUTED_VIEWS)): $(C)/routed/bme_chain_%.lib: \
  $(C)/routed/func/bme_chain_%_func.lib $(C)/routed/shift/bme_chain_%_shift.lib scripts/merge_views.py
	python3 scripts/merge_views.py --func $(word 1,$^) --shift $(word 2,$^) --output $@ --library-name bme_chain_$*

# ----------------------------------------------------------------------------
# bme_top
# ----------------------------------------------------------------------------
# The top takes the routed partition's views, which make builds first;
# CHAIN_VIEWS=$(C) on the command line takes the placed ones (CI)
CHAIN_VIEWS ?= $(C)/routed
TOP_MACRO_LIBS := $(SRAM_LIBS) $(CHAIN_VIEWS)/bme_chain_SS.lib
TOP_MACRO_LEFS := $(SRAM_LEFS) $(CHAIN_VIEWS)/bme_chain.lef
TOP_LATE_SETTINGS := flow/bme_top/settings.tcl flow/bme_top/settings_route.tcl

synth-bme_top: $(T)/synth.v
floorplan-bme_top: $(T)/floorplan.odb
place-bme_top: $(T)/placed.odb

$(S)/top-synth: $(CHAIN_VIEWS)/bme_chain_SS.lib $(CHAIN_VIEWS)/bme_chain.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_TOOLS) $(CHAIN_VIEWS)/bme_chain_SS.lib $(CHAIN_VIEWS)/bme_chain.lef)
$(T)/synth.v: $(S)/top-synth
	$(call synthesize,bme_top,$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),bme_chain)

$(S)/top-floorplan: $(T)/synth.v FORCE
	$(call stamp,$^ $(TOP_SDC_FILES) $(FLOW_COMMON) $(TOP_HOOKS) $(CHAIN_VIEWS)/bme_chain_SS.lib $(CHAIN_VIEWS)/bme_chain.lef \
	  flow/common/scan_swap.tcl flow/common/spares.tcl $(addprefix flow/bme_top/,settings.tcl floorplan.tcl macros.tcl bus.tcl grid.tcl))
$(T)/floorplan.odb: $(S)/top-floorplan
	$(call layout,bme_top,flow/bme_top/floorplan.tcl,netlist,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

$(S)/top-global: $(T)/floorplan.odb FORCE
	$(call stamp,$(T)/floorplan.odb $(TOP_SDC_FILES) $(FLOW_COMMON) $(TOP_HOOKS) flow/bme_top/settings.tcl flow/bme_top/place_global.tcl)
$(T)/global.odb: $(S)/top-global
	$(call layout,bme_top,flow/bme_top/place_global.tcl,$(T)/floorplan.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

# Scan chains through the partitions and the top's own flops, stitched on
# the first global placement
$(S)/top-stitched: $(T)/global.odb FORCE
	$(call stamp,$(T)/global.odb $(TOP_SDC_FILES) $(FLOW_COMMON) $(TOP_HOOKS) $(TOP_LATE_SETTINGS) \
	  flow/bme_top/scan.tcl flow/bme_top/scan_stitch.tcl)
$(T)/stitched.odb: $(S)/top-stitched
	$(call layout,bme_top,flow/bme_top/scan.tcl,$(T)/global.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-resized: $(T)/stitched.odb FORCE
	$(call stamp,$(T)/stitched.odb $(TOP_SDC_FILES) $(FLOW_COMMON) $(TOP_HOOKS) flow/bme_top/settings.tcl flow/bme_top/place_repair.tcl \
	  flow/bme_top/bus_nets.tcl)
$(T)/resized.odb: $(S)/top-resized
	$(call layout,bme_top,flow/bme_top/place_repair.tcl,$(T)/stitched.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-placed: $(T)/resized.odb FORCE
	$(call stamp,$(T)/resized.odb $(TOP_SDC_FILES) $(FLOW_COMMON) $(TOP_HOOKS) flow/bme_top/settings.tcl flow/bme_top/place_detail.tcl)
$(T)/placed.odb: $(S)/top-placed
	$(call layout,bme_top,flow/bme_top/place_detail.tcl,$(T)/resized.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

# ----------------------------------------------------------------------------
# bme_top from the placement to the routed database and GDS
# ----------------------------------------------------------------------------
# Stages behind the tree time the slow and the fast corner side by side, each
# with the partition's view of its own corner
TOP_ROUTE_COMMON := $(TOP_SDC_FILES) $(FLOW_COMMON) $(TOP_HOOKS) $(TOP_LATE_SETTINGS) $(CHAIN_VIEWS)/bme_chain_FF.lib \
                    flow/common/modes.tcl flow/common/clock_report.tcl flow/bme_top/corners.tcl

.PHONY: cts-bme_top route-bme_top eco-bme_top xtalk-bme_top gds-bme_top
cts-bme_top: $(T)/cts.odb
eco-bme_top: $(T)/eco.odb
xtalk-bme_top: $(T)/xtalk.odb
route-bme_top: $(T)/final.odb
gds-bme_top: $(T)/final.gds

$(S)/top-cts: $(T)/placed.odb $(CHAIN_VIEWS)/bme_chain_FF.lib FORCE
	$(call stamp,$(T)/placed.odb $(TOP_ROUTE_COMMON) flow/bme_top/cts.tcl flow/bme_top/clock_tree.tcl)
$(T)/cts.odb: $(S)/top-cts
	$(call layout,bme_top,flow/bme_top/cts.tcl,$(T)/placed.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-grouted: $(T)/cts.odb FORCE
	$(call stamp,$(T)/cts.odb $(TOP_ROUTE_COMMON) flow/bme_top/route_global.tcl flow/bme_top/bus_nets.tcl)
$(T)/grouted.odb: $(S)/top-grouted
	$(call layout,bme_top,flow/bme_top/route_global.tcl,$(T)/cts.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-routed: $(T)/grouted.odb FORCE
	$(call stamp,$(T)/grouted.odb $(TOP_ROUTE_COMMON) flow/bme_top/route_detail.tcl)
$(T)/routed.odb: $(S)/top-routed
	$(call layout,bme_top,flow/bme_top/route_detail.tcl,$(T)/grouted.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-eco: $(T)/routed.odb FORCE
	$(call stamp,$(T)/routed.odb $(TOP_ROUTE_COMMON) flow/bme_top/eco.tcl flow/bme_top/bus_nets.tcl flow/common/eco.tcl flow/common/extract.tcl)
$(T)/eco.odb: $(S)/top-eco
	$(call layout,bme_top,flow/bme_top/eco.tcl,$(T)/routed.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

# Paths that fail under the layout tool's crosstalk estimate are cured in a
# session of their own, which reads the estimate afresh
$(S)/top-xtalk: $(T)/eco.odb FORCE
	$(call stamp,$(T)/eco.odb $(TOP_ROUTE_COMMON) flow/bme_top/crosstalk_cure.tcl flow/bme_top/settings_crosstalk.tcl flow/common/extract.tcl)
$(T)/xtalk.odb: $(S)/top-xtalk
	$(call layout,bme_top,flow/bme_top/crosstalk_cure.tcl,$(T)/eco.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

$(S)/top-final: $(T)/xtalk.odb FORCE
	$(call stamp,$(T)/xtalk.odb $(TOP_ROUTE_COMMON) flow/bme_top/finish.tcl)
$(T)/final.odb: $(S)/top-final
	$(call layout,bme_top,flow/bme_top/finish.tcl,$(T)/xtalk.odb,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),8)

# GDS: the partition's layout merged in as instances of its own GDS. The kit
# ships no layout of the SRAMs, so they stay empty cells.
$(S)/top-gds: $(T)/final.odb $(C)/final.gds FORCE
	$(call stamp,$(T)/final.def $(GDS_TOOLS) $(C)/final.gds $(TOP_MACRO_LEFS))
$(T)/final.gds: $(S)/top-gds
	$(call stream_gds,bme_top,$(T)/final.def,$@)
$(T)/final.gds: private CELL_GDS += $(C)/final.gds
$(T)/final.gds: private CELL_LEFS += $(TOP_MACRO_LEFS)
$(T)/final.gds: export GDS_ALLOW_EMPTY := fakeram.*

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Pictures of both routed levels, drawn from the GDS as it stands, so the
# target never starts a layout run
# ----------------------------------------------------------------------------
.PHONY: images
images:
	python3 scripts/layout_image.py $(C)/final.gds doc/images/bme_chain_routed.png 1200 --threads 4
	python3 scripts/layout_image.py $(T)/final.gds doc/images/bme_top_routed.png 1000 --threads 4 \
	  --lef $(SRAM_LEFS)

# ----------------------------------------------------------------------------
# Functional ECO: the patches in eco/ applied to a copy of the committed tree
# ----------------------------------------------------------------------------
ECO_TREE    ?= build/eco/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -p1 --forward --batch -d $(ECO_TREE) < $$patch || exit 1; done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE)"

# ----------------------------------------------------------------------------
# Metal-only ECO of the top: the changed tree synthesized as the base was,
# its differing cones mapped onto the base's spare cells and only the
# changed nets routed again. ECO_BASE is the routed base with spares; it is
# read, never rebuilt, by these targets.
# ----------------------------------------------------------------------------
E        := $(BUILD)/bme_top_eco
ECO_BASE ?= $(T)
ECO_TOP_RTL := $(addprefix $(ECO_TREE)/,$(TOP_RTL))
ECO_TOP_SDC := $(ECO_TREE)/$(TOP_SDC)

.PHONY: eco-synth-bme_top
eco-synth-bme_top: $(E)/synth.v

$(S)/eco-top-synth: FORCE
	@test -d $(ECO_TREE)/rtl || (echo "eco: no tree in $(ECO_TREE), run make eco-tree"; exit 1)
	$(call stamp,$(ECO_TOP_RTL) $(ECO_TREE)/constraints/bme_top.func.sdc $(SYNTH_TOOLS) \
	  $(CHAIN_VIEWS)/bme_chain_SS.lib $(CHAIN_VIEWS)/bme_chain.lef)
$(E)/synth.v: $(S)/eco-top-synth
	$(call synthesize,bme_top,$(ECO_TOP_RTL),$(ECO_TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),bme_chain,bme_top_eco)

# The base is only read, never named as a target here, so that no rule of
# the base can run: its routed DEF, partition views and GDS must exist
ECO_BASE_DEF  := $(ECO_BASE)/final.def
ECO_CHAIN_GDS ?= $(C)/final.gds
ECO_LIBS     := $(EQUIV_LIBS) $(TOP_MACRO_LIBS)
ECO_LEFS     := $(CELL_LEFS) $(TOP_MACRO_LEFS)
ECO_REACH_UM ?= 25
ECO_METAL    := flow/bme_top/settings.tcl flow/bme_top/settings_route.tcl $(FLOW_COMMON) $(TOP_HOOKS) \
                flow/common/modes.tcl flow/bme_top/corners.tcl $(TOP_SDC_FILES)

# A route that leaves violations on the changed nets trades the nets of two
# symmetric inputs of the spare beside them, then ties one of them, then
# leaves that spare out of the next patch, and the stage runs again each
# time, up to ECO_ROUTE_ATTEMPTS times
ECO_ROUTE_ATTEMPTS ?= 4

.PHONY: eco-metal-bme_top eco-metal-once eco-base-bme_top
eco-metal-bme_top:
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  rm -f $(E)/reports/eco_route_check.log; \
	  $(MAKE) --no-print-directory eco-metal-once && exit 0; \
	  grep -q 'run the stage again' $(E)/reports/eco_route_check.log 2>/dev/null || exit 1; \
	  echo "eco: attempt $$attempt left route violations, patching again"; \
	done; echo "eco: route violations left after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
eco-metal-once: $(E)/final.gds $(E)/proof/report.json
$(E)/avoid_spares.txt $(E)/swap_pins.txt $(E)/remap_pins.txt:
	@mkdir -p $(dir $@)
	@echo "# written by scripts/eco_route_check.py after route violations" > $@
eco-base-bme_top:
	@for file in $(ECO_BASE_DEF) $(CHAIN_VIEWS)/bme_chain_SS.lib $(CHAIN_VIEWS)/bme_chain_FF.lib \
	  $(CHAIN_VIEWS)/bme_chain.lef $(ECO_CHAIN_GDS); do \
	  test -s $$file || { echo "eco: $$file of the base is missing"; exit 1; }; done

# Netlist of the base and its compare with the changed design
$(E)/base.v: $(ECO_BASE_DEF) flow/bme_top/eco_netlist.tcl $(ECO_METAL) | eco-base-bme_top
	$(call layout,bme_top,flow/bme_top/eco_netlist.tcl,$(ECO_BASE_DEF),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),,bme_top_eco)
$(E)/base.v: export ECO_NETLIST = $(abspath $(E)/base.v)

$(E)/compare/report.json: $(E)/synth.v $(E)/base.v tools/eco.mk
	$(call eco_compare,$(E)/synth.v,$(E)/base.v,$(ECO_LIBS),$(E)/compare,allowed)

# Extracted timing of the base, with each net's arrival and slack
$(E)/reports/eco_metal_timing.tsv: $(ECO_BASE_DEF) flow/bme_top/eco_check.tcl flow/common/extract.tcl $(ECO_METAL) \
  | eco-base-bme_top
	$(call layout,bme_top,flow/bme_top/eco_check.tcl,$(ECO_BASE_DEF),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),,bme_top_eco)
$(E)/reports/eco_metal_timing.tsv: export ECO_LABEL = before
$(E)/reports/eco_metal_timing.tsv: private LOG_SUFFIX = _before

# Patch onto the spares: the change list and the router's connections
$(E)/changes.tcl $(E)/changes.json $(E)/change_list.rpt &: $(E)/compare/report.json \
  $(E)/reports/eco_metal_timing.tsv scripts/eco_patch.py scripts/eco_logic.py tools/eco_map.tcl $(E)/avoid_spares.txt $(E)/swap_pins.txt \
  $(E)/remap_pins.txt
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) python3 scripts/eco_patch.py \
	  --base-netlist $(E)/base.v --base-def $(ECO_BASE_DEF) --new-netlist $(E)/synth.v \
	  --differences $(E)/compare/report.json --timing $(E)/reports/eco_metal_timing.tsv \
	  $(addprefix --liberty ,$(ECO_LIBS)) $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --constant ,$(ECO_CONSTANTS)) --reach-um $(ECO_REACH_UM) \
	  --sat-command "$(ECO_SAT_COMMAND)" --map-command "$(ECO_MAP_COMMAND)" --avoid-spares $(E)/avoid_spares.txt \
	  --swap-pins $(E)/swap_pins.txt --remap-pins $(E)/remap_pins.txt --out $(E)

# Routes of the changed nets, every other wire held, spliced into the base
$(E)/eco_routed.def: $(E)/changes.tcl flow/bme_top/eco_route.tcl scripts/eco_route_check.py $(ECO_METAL)
	@rm -f $(E)/reports/eco_metal_drc.rpt
	$(call layout,bme_top,flow/bme_top/eco_route.tcl,$(ECO_BASE_DEF),$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),,bme_top_eco)
	@python3 scripts/eco_route_check.py --drc $(E)/reports/eco_metal_drc.rpt --changes $(E)/changes.json \
	  --avoid $(E)/avoid_spares.txt --swaps $(E)/swap_pins.txt \
	  --remaps $(E)/remap_pins.txt > $(E)/reports/eco_route_check.log 2>&1; \
	status=$$?; cat $(E)/reports/eco_route_check.log; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
$(E)/eco_routed.def: export ECO_CHANGES = $(abspath $(E)/changes.tcl)
$(E)/eco_routed.def: export ECO_ROUTED_DEF = $(abspath $(E)/eco_routed.def)

$(E)/final.def: $(E)/eco_routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --base $(ECO_BASE_DEF) --routed $(E)/eco_routed.def \
	  --changes $(E)/changes.json --out $@

# The changed top's database, netlist and extracted timing, and the proof
# that its netlist is the changed design's
$(E)/final.odb $(E)/final.v &: $(E)/final.def flow/bme_top/eco_check.tcl flow/common/extract.tcl $(ECO_METAL)
	$(call layout,bme_top,flow/bme_top/eco_check.tcl,$(E)/final.def,$(TOP_SDC),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),,bme_top_eco)
$(E)/final.odb $(E)/final.v: export ECO_LABEL = after
$(E)/final.odb $(E)/final.v: export ECO_CHANGES = $(abspath $(E)/changes.tcl)
$(E)/final.odb $(E)/final.v: private LOG_SUFFIX = _after

$(E)/proof/report.json: $(E)/final.v $(E)/synth.v tools/eco.mk
	$(call eco_compare,$(E)/synth.v,$(E)/final.v,$(ECO_LIBS),$(E)/proof,)

# The proof must fail on a netlist that lacks the change: the base's own
.PHONY: checks-eco-bad
checks-eco-bad: $(E)/synth.v $(E)/base.v
	@if $(MAKE) --no-print-directory eco-proof-of-base > $(E)/reports/checks_eco_bad.log 2>&1; then \
	  echo "checks-eco-bad: the proof passed the unchanged base"; exit 1; fi
	@grep -h "eco compare:" $(E)/reports/checks_eco_bad.log
	@echo "checks-eco-bad: the proof fails the unchanged base, as it must"
.PHONY: eco-proof-of-base
eco-proof-of-base:
	$(call eco_compare,$(E)/synth.v,$(E)/base.v,$(ECO_LIBS),$(E)/proof_of_base,)

$(E)/final.gds: $(E)/final.def $(GDS_TOOLS) | eco-base-bme_top
	$(call stream_gds,bme_top,$(E)/final.def,$@)
$(E)/final.gds: private CELL_GDS += $(ECO_CHAIN_GDS)
$(E)/final.gds: private CELL_LEFS += $(TOP_MACRO_LEFS)
$(E)/final.gds: export GDS_ALLOW_EMPTY := fakeram.*

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
synth: synth-bme_chain synth-bme_top
floorplan: floorplan-bme_chain floorplan-bme_top
place: place-bme_chain place-bme_top

# ----------------------------------------------------------------------------
# CI: the partition through global placement and its scan stitch, then the
# flow checks
# ----------------------------------------------------------------------------
ci-flow: $(C)/global.odb $(C)/stitched.odb
	$(call layout,bme_chain,scripts/check_flow.tcl,$(C)/global.odb,$(CHAIN_SDC),,)
	$(call sdc_matches_all,$(C)/reports/check_flow.log)
	python3 scripts/check_floorplan.py --level bme_chain --def $(C)/global.def \
	  --settings flow/bme_chain/settings.tcl --platform $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/test_check_floorplan.py

# Release: both levels to GDS, then one after the other the whole sign-off
# runs of the partition and the top with the figures recorded, the own checks
# on the top, the hand-off with its check, and the release runs of both
# levels. Every step runs, and the target fails if any of them failed. A
# failed step is written to SIGNOFF_FAILED rather than kept in the shell,
# because each $(MAKE) line is run even by make -n and must stand alone. The
# hand-off and its check are two calls, since goals of one call run side by
# side under make -j and the check would read a folder still being written.
SIGNOFF_CORES  ?= 14
SIGNOFF_FAILED := build/signoff/failed_steps.txt
OWN_CHECKS     := checks-flat checks-lanes checks-slvt checks-scan-bme_chain checks-scan-bme_top checks-floorplan \
                  checks-spares
signoff: gds-bme_chain abstract-routed-bme_chain gds-bme_top
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)

	signoff run signoff/bme_chain.toml -j $(SIGNOFF_CORES) --record --out build/signoff/bme_chain \
	  || echo "whole run of bme_chain" >> $(SIGNOFF_FAILED)
	signoff run signoff/bme_top.toml -j $(SIGNOFF_CORES) --record --out build/signoff/bme_top \
	  || echo "whole run of the top" >> $(SIGNOFF_FAILED)

	$(MAKE) -k $(OWN_CHECKS) CHECK_STAGE=routed CHECK_CHAIN_DEF=$(C)/final.def CHECK_TOP_DEF=$(T)/final.def \
	  || echo "own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff || echo "hand-off" >> $(SIGNOFF_FAILED)
	$(MAKE) checks-handoff || echo "check of the hand-off" >> $(SIGNOFF_FAILED)

	signoff run signoff/bme_chain.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release-bme_chain \
	  || echo "release run of bme_chain" >> $(SIGNOFF_FAILED)
	signoff run signoff/bme_top.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release-bme_top \
	  || echo "release run of the top" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

# Every check of a landing; the README's test command
ci:
	bash scripts/ci.sh

# The floorplan check on the placed top
check-bme_top: $(T)/placed.odb
	python3 scripts/check_floorplan.py --level bme_top --def $(T)/placed.def \
	  --settings flow/bme_top/settings.tcl --platform $(PLATFORM_DIR) $(addprefix --lef ,$(TOP_MACRO_LEFS))

# ----------------------------------------------------------------------------
# Spare cells: inventory and plan of each level on CHECK_CHAIN_DEF and
# CHECK_TOP_DEF
# ----------------------------------------------------------------------------
# Each level needs at least 1% of its logic cells as spares, and never fewer
# than 1% of release 1.1's (25,559 in the partition, 42,267 in the top).
SPARES_BUILD         ?= $(CHECKS_BUILD)/spares
SPARES_MIN_bme_chain := 256
SPARES_MIN_bme_top   := 423

# $(call spare_check,LEVEL,DEF,NAME)
define spare_check
	@mkdir -p $(SPARES_BUILD)
	python3 scripts/spare_inventory.py --level $(1) --def $(2) --platform $(PLATFORM_DIR) --check \
	  --min-count $(SPARES_MIN_$(1)) --csv $(SPARES_BUILD)/$(3).csv --summary $(SPARES_BUILD)/$(3).txt
endef

.PHONY: checks-spares checks-spares-bme_chain checks-spares-bme_top checks-spares-test checks-spares-bad

# make -k checks both levels when one fails
checks-spares: checks-spares-bme_chain checks-spares-bme_top

checks-spares-bme_chain:
	$(call spare_check,bme_chain,$(CHECK_CHAIN_DEF),bme_chain_spares)

checks-spares-bme_top:
	$(call spare_check,bme_top,$(CHECK_TOP_DEF),bme_top_spares)

checks-spares-test:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/test_spare_inventory.py

# The check on two bad copies of the partition's DEF, which the target
# makes: one without the cluster whose loss leaves a cell farthest from the
# others, and one with a spare input cut from its tie. Each must fail for
# its own fault, and the copy they come from must pass. A DEF without
# spares first gets a test lattice of them.
SPARES_BAD_DEF ?= $(CHECK_CHAIN_DEF)
SPARES_BAD     := $(SPARES_BUILD)/bad
checks-spares-bad:
	@test -s $(SPARES_BAD_DEF) || { echo "spare check test: $(SPARES_BAD_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARES_BAD)
	@if python3 scripts/spare_inventory.py --level bme_chain --def $(SPARES_BAD_DEF) --platform $(PLATFORM_DIR) \
	  > $(SPARES_BAD)/base.log; then cp $(SPARES_BAD_DEF) $(SPARES_BAD)/good.def; \
	else echo "spare check test: $(SPARES_BAD_DEF) holds no spares, a test lattice is added"; \
	  python3 tests/spares/make_spares.py $(SPARES_BAD_DEF) $(SPARES_BAD)/good.def --platform $(PLATFORM_DIR) || exit 1; fi
	$(call spare_check,bme_chain,$(SPARES_BAD)/good.def,bad/good)
	python3 tests/spares/break_spares.py $(SPARES_BAD)/good.def $(SPARES_BAD)/no_cluster.def \
	  --platform $(PLATFORM_DIR) --remove-cluster
	python3 tests/spares/break_spares.py $(SPARES_BAD)/good.def $(SPARES_BAD)/untied.def \
	  --platform $(PLATFORM_DIR) --untie
	@for case in no_cluster:"logic cells lie farther" untied:"spares with tie"; do \
	  name=$${case%%:*}; failure=$${case#*:}; \
	  if python3 scripts/spare_inventory.py --level bme_chain --def $(SPARES_BAD)/$$name.def --platform $(PLATFORM_DIR) \
	    --check --min-count $(SPARES_MIN_bme_chain) > $(SPARES_BAD)/$$name.log; then \
	    echo "spare check test: $$name.def passed"; exit 1; fi; \
	  grep -E "^spare_inventory: (FAIL|worst distance|spares with)" $(SPARES_BAD)/$$name.log; \
	  grep -qE "^spare_inventory: FAIL [0-9]+ $$failure" $(SPARES_BAD)/$$name.log \
	    || { echo "spare check test: $$name.def did not fail on '$$failure'"; exit 1; }; \
	done
	@echo "spare check test: passed (the DEF without a cluster failed on distance, the untied spare on its tie)"

clean:
	rm -rf $(BUILD)

FORCE:

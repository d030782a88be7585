# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries: SS, three thresholds, macros and views last
# ----------------------------------------------------------------------------
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# The Makefile's list bars the flops without a scan twin, so that every
# register maps to a QN flop that the scan swap can replace
set_dont_use $::env(DONT_USE_CELLS)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
# The clock select is read from its cell-level text (clock_mux_cells.v)
set sources {}
foreach source $::env(SYNTH_RTL) {
  if {[file tail $source] eq "bme_clock_mux.sv"} {
    set source [file join [file dirname [info script]] clock_mux_cells.v]
  }
  lappend sources $source
}
read_rtl -top $top -include [file dirname [lindex $sources 0]] {*}$sources

# Registers stay as written and store their own value, so the rtl check can
# pair them by name and the equivalence check by polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT)

report_results                > $reports/synth_results.rpt
report_cell_usage -flat       > $reports/synth_cells.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_checks -path_count 20  > $reports/synth_paths.rpt
write_netlist -flat $netlist

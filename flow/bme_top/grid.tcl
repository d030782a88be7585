# ============================================================================
# grid.tcl : top power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells and die: rails, M5 straps, M8/M9 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing [expr {$PDN_M8_PITCH / 2 - $PDN_M8_WIDTH}] \
  -pitch $PDN_M8_PITCH -offset $PDN_M8_OFFSET
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -spacing [expr {$PDN_M9_PITCH / 2 - $PDN_M9_WIDTH}] \
  -pitch $PDN_M9_PITCH -offset $PDN_M9_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $PDN_STACK_CUT_PITCH -max_rows $PDN_STACK_MAX_ROWS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_TOP_CUT_PITCH

# ----------------------------------------------------------------------------
# SRAMs: M5 straps over each macro, joined to its M4 pins and to M8
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
add_pdn_stripe -grid sram -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $PDN_STACK_CUT_PITCH -max_rows $PDN_STACK_MAX_ROWS

# ----------------------------------------------------------------------------
# Partitions: their M5 straps are their supply pins, reached from M8
# ----------------------------------------------------------------------------
define_pdn_grid -name chain -macro -cells {bme_chain} -voltage_domains CORE \
  -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
add_pdn_connect -grid chain -layers {M5 M8} -cut_pitch $PDN_STACK_CUT_PITCH -max_rows $PDN_STACK_MAX_ROWS

# ============================================================================
# grid.tcl : chain partition power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5; the straps are the supply pins that the
# top reaches by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH -spacing $PDN_STRAP_SPACING \
  -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $PDN_STRAP_LAYER]

# ============================================================================
# bme_top.bus_layers.tcl : pass-through bus nets held to M6 and M7
# ============================================================================

# The bus crosses the partition column, which routes only to M5, so its nets
# are estimated, repaired and routed on M6 and M7
set bus_net_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_bus_stage*} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {D QN} [[$iterm getMTerm] getName]] >= 0} {
      lappend bus_net_names [$net getName]
    }
  }
}
set_net_routing -layers M6-M7 [get_nets $bus_net_names]
puts "hook: [llength $bus_net_names] bus nets held to M6-M7"

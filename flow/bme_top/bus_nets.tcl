# ============================================================================
# bus_nets.tcl : spans of the pass-through bus between stage cells
# ============================================================================

# The inverters fixed behind the stage flops, and the nets that both drive
proc bus_span_inverters {} {
  set inverters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_bus_stage* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$load getPlacementStatus] eq "FIRM" && [string match INV* [[$load getMaster] getName]]} {
        lappend inverters $load
      }
    }
  }
  if {[llength $inverters] != 2 * 513} {
    error "bus: [llength $inverters] span inverters found, [expr {2 * 513}] expected"
  }
  return $inverters
}

proc bus_span_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_bus_stage* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$load getPlacementStatus] eq "FIRM" && [string match INV* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $nets] != 4 * 513} {
    error "bus: [llength $nets] span nets found, [expr {4 * 513}] expected"
  }
  return $nets
}

# ============================================================================
# eco.tcl : top timing repair on the routed database
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl
source $here/../common/modes.tcl
source $here/corners.tcl

define_corner_scenes $LATE_CORNERS
set ::clock_tree_built 1
add_timing_modes $SECOND_MODES
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Hold repair may pad the bus spans too
source $here/bus_nets.tcl
foreach net [bus_span_nets] {
  $net setDoNotTouch 0
}

# Port registers within their window of the mean clock arrival: leaf
# buffers of bus stage 0 that lead too far go down in drive
source $here/../common/clock_report.tcl
source $here/clock_repair.tcl
proc eco_first_repair {} {
  set resized [repair_port_skew core_clk [lindex $::corners 0] $::PORT_SKEW_TARGET $::PORT_SKEW_BUFFERS $::PORT_SKEW_SLEW_MAX]
  puts "eco: [llength $resized] clock leaf buffers resized for port skew"
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::EARLY_SINK_TAPS {
      if {[string match $pattern [$inst getName]]} {
        lappend taps $inst
      }
    }
  }
  set resized [repair_early_sinks core_clk [lindex $::corners 0] $taps [get_cells u_chain*] \
    $::PARTITION_CLOCK_INSERTION $::CLOCK_SPREAD_TARGET $::PORT_SKEW_BUFFERS $::PORT_SKEW_SLEW_MAX]
  puts "eco: [llength $resized] of [llength $taps] clock taps resized for the spread"
}
proc eco_last_report {} {
  set lines {}
  foreach scene $::corners {
    lassign [port_arrivals [port_register_clock_pins] core_clk $scene arrivals] mean lead lag count
    lappend lines [format "port skew %-4s core_clk mean %.1f ps, %d port registers, worst lead %.1f ps, worst lag %.1f ps (target %.1f ps)" \
      $scene $mean $count $lead $lag $::PORT_SKEW_TARGET]
  }
  foreach instance [get_cells -quiet u_chain*] {
    set pin [get_pins [get_full_name $instance]/core_clk]
    lappend lines [format "partition %-8s core_clk at %s ps, early and late at %s" [get_full_name $instance] \
      [clock_pin_latency $pin core_clk [lindex $::corners 0]] [lindex $::corners 0]]
  }
  puts [join $lines \n]
  return [join $lines \n]
}

source $here/../common/eco.tcl

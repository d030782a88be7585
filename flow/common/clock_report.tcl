# ============================================================================
# clock_report.tcl : clock insertion and skew by group of sinks
# ============================================================================

# Latency of a register clock pin at one scene, midway between early and
# late, from the active edge
proc clock_pin_latency {pin clock scene} {
  set falling [regexp {^(SDFL|DFFL)} [get_property [get_property $pin instance] ref_name]]
  set edge [expr {$falling ? "v" : "\\^"}]
  set field [expr {$falling ? "fall" : "rise"}]
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set offset [sta::time_sta_ui [lindex $waveform [expr {$falling ? 1 : 0}]]]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock $edge\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set early [set ${field}_early]
  set late  [set ${field}_late]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [list [expr {$early - $offset}] [expr {$late - $offset}]]
}

proc clock_group_summary {clock pins scene} {
  set lows {}
  set highs {}
  set mids {}
  foreach pin $pins {
    set latency [clock_pin_latency $pin $clock $scene]
    if {$latency eq ""} {
      continue
    }
    lassign $latency early late
    lappend lows $early
    lappend highs $late
    lappend mids [expr {($early + $late) / 2.0}]
  }
  if {![llength $mids]} {
    return "no sinks"
  }
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set low  [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  return [format "%5d sinks, latency %6.1f to %6.1f ps, mean %6.1f ps, spread of means %5.1f ps" \
    [llength $mids] $low $high $mean $spread]
}

# CLOCK_REPORT_GROUPS lists {label clock pin-patterns}
proc report_clock_trees {name} {
  set file $::reports/$name.clock.rpt
  set channel [open $file w]
  foreach scene_name $::corners {
    foreach group $::CLOCK_REPORT_GROUPS {
      lassign $group label clock pattern
      set pins [get_pins -quiet $pattern]
      set registers {}
      foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
          lappend registers $pin
        }
      }
      set line [format "%-4s %-10s %-14s %s" $scene_name $clock $label [clock_group_summary $clock $registers $scene_name]]
      puts $channel $line
      puts "$name: clock $line"
    }
  }
  close $channel
  report_clock_latency -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
}

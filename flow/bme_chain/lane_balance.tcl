# ============================================================================
# lane_balance.tcl : lane data arrival matched at the capture flops
# ============================================================================

# In scan shift the lane inputs have a zero hold budget against core_clk,
# while the rising-edge capture flops are clocked later through the lane
# clock mux, so hold repair buffers their D inputs and leaves the
# falling-edge flops alone. Delay is added on the early D inputs until every
# capture flop's data arrives within LANE_SPREAD_TARGET of the latest, at the
# slow corner in the functional mode. The hold buffers stay.

set lane_scene SS
set lane_ports [get_ports {lane_data[*] lane_frame}]
if {[llength $lane_ports] != 25} {
  error "lane balance: [llength $lane_ports] lane data ports, not 25"
}

proc capture_report {command} {
  with_output_to_variable text {uplevel #0 $command}
  return $text
}

# Late data arrival at a capture flop's D pin from the rising lane_clk edge,
# the worse of the two transitions
proc lane_arrival {pin} {
  set text [capture_report [list report_arrival -scene $::lane_scene -digits 3 $pin]]
  if {![regexp {\(lane_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]
      || ![string is double -strict $rise_late] || ![string is double -strict $fall_late]} {
    error "lane balance: no lane_clk arrival at [get_full_name $pin]: $text"
  }
  return [expr {max($rise_late, $fall_late)}]
}

# Arrival at every capture flop, as a dict of port, D pin and time
proc lane_arrivals {} {
  set arrivals {}
  foreach port $::lane_ports {
    foreach pin [dict get $::lane_capture_pins [get_full_name $port]] {
      dict set arrivals [get_full_name $port] $pin [lane_arrival $pin]
    }
  }
  return $arrivals
}

proc latest_arrival {arrivals} {
  set latest {}
  dict for {port pins} $arrivals {
    lappend latest {*}[dict values $pins]
  }
  return [tcl::mathfunc::max {*}$latest]
}

# Worst slack of a scene, over the lane paths or over the design
proc worst_slack {scene delay {ports {}}} {
  set from [expr {[llength $ports] ? [list -from $ports] : {}}]
  set text [capture_report [list report_checks {*}$from -scenes $scene -path_delay $delay \
    -group_path_count 1 -format end -digits 1]]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    error "lane balance: no $delay slack at scene $scene: $text"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc slack_table {} {
  set table {}
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach delay {max min} {
      dict set table $name $delay lane   [worst_slack $name $delay $::lane_ports]
      dict set table $name $delay design [worst_slack $name $delay]
    }
  }
  return $table
}

# ----------------------------------------------------------------------------
# Capture flops: the two registers behind each lane pin
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

set lane_capture_pins {}
foreach port $lane_ports {
  set pins {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && [string match u_capture.*_sample* [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 2} {
    error "lane balance: [get_full_name $port] reaches [llength $pins] capture flops, not 2"
  }
  dict set lane_capture_pins [get_full_name $port] $pins
}

set arrivals_before [lane_arrivals]
set slacks_before [slack_table]
set latest_before [latest_arrival $arrivals_before]

# ----------------------------------------------------------------------------
# Delay on the early bits
# ----------------------------------------------------------------------------
# Each pass puts the slowest delay cell before the early D pins of a port,
# steps it down through the faster cells where it overshoots the latest
# arrival, then places and routes the new cells, so that the next pass
# measures on routes as the stage saves them.
set delay_cells {}
for {set pass 1} {$pass <= $LANE_BALANCE_PASSES} {incr pass} {
  set arrivals [lane_arrivals]
  set latest [latest_arrival $arrivals]
  set floor [expr {$latest - $LANE_SPREAD_TARGET}]
  set added {}

  dict for {port pins} $arrivals {
    set early {}
    dict for {pin arrival} $pins {
      if {$arrival < $floor} {
        dict lappend early [get_nets -of_objects $pin] $pin
      }
    }

    dict for {net loads} $early {
      set cells [lreverse $LANE_DELAY_CELLS]
      set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads \
        -buffer_name lane_delay -net_name lane_delay]
      foreach faster [lrange $cells 1 end] {
        set arrival 0.0
        foreach pin $loads {
          set arrival [expr {max($arrival, [lane_arrival $pin])}]
        }
        if {$arrival <= $latest} {
          break
        }
        replace_cell $cell $faster
      }
      lappend added $cell
    }
  }

  puts "lane balance: pass $pass, latest [format %.1f $latest] ps, [llength $added] delay cells"
  if {![llength $added]} {
    break
  }
  set_dont_touch $added
  lappend delay_cells {*}$added
  detailed_placement
  check_placement -verbose
  global_route -verbose -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set arrivals_after [lane_arrivals]
set slacks_after [slack_table]
set latest_after [latest_arrival $arrivals_after]

set table [open $reports/lane_balance.rpt w+]
puts $table "Late data arrival at the capture flops, less the latest, scene $lane_scene (ps)"
puts $table ""
puts $table [format "%-14s %-44s %9s %9s" port "capture flop D" before after]
set spread_before 0.0
set spread_after 0.0
dict for {port pins} $arrivals_before {
  dict for {pin before} $pins {
    set after [dict get $arrivals_after $port $pin]
    set spread_before [expr {max($spread_before, $latest_before - $before)}]
    set spread_after  [expr {max($spread_after, $latest_after - $after)}]
    puts $table [format "%-14s %-44s %9.1f %9.1f" $port [get_full_name $pin] \
      [expr {$before - $latest_before}] [expr {$after - $latest_after}]]
  }
}
puts $table ""
puts $table [format "%-14s %-44s %9.1f %9.1f" spread "" $spread_before $spread_after]
puts $table [format "%-14s %-44s %9s %9d" "delay cells" "" "" [llength $delay_cells]]
puts $table ""
puts $table "Worst slack by scene (ps)"
puts $table ""
puts $table [format "%-10s %-6s %-7s %9s %9s" scene check paths before after]
set failures {}
dict for {scene checks} $slacks_after {
  dict for {delay groups} $checks {
    dict for {group after} $groups {
      set before [dict get $slacks_before $scene $delay $group]
      puts $table [format "%-10s %-6s %-7s %9.1f %9.1f" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
        $group $before $after]
      if {$after < 0 && $after < $before} {
        lappend failures "$scene $delay $group"
      }
    }
  }
}
seek $table 0
puts [read $table]
close $table

puts "lane balance: spread [format %.1f $spread_before] ps before, [format %.1f $spread_after] ps after, [llength $delay_cells] delay cells"
if {[llength $failures]} {
  error "lane balance: slack made negative at [join $failures {, }]"
}
if {$spread_after > $LANE_SPREAD_TARGET} {
  error "lane balance: spread [format %.1f $spread_after] ps is over the target of $LANE_SPREAD_TARGET ps"
}

# ============================================================================
# clock_repair.tcl : clock sinks trimmed into their windows after routing
# ============================================================================

# ----------------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------------
# The clock tree stage lifts the leaves of bus stage 0 one level, judged on
# placement estimates, where one buffer of the deeper tree with spares is 27
# to 58 ps. After routing some of them led the port registers' mean by more
# than sign-off's window (5% of the period, 40.7 ps at SS). Here, on the
# extracted wires, each leaf buffer whose port registers lead the mean by more
# than PORT_SKEW_TARGET takes the next smaller drive of the tree's buffers,
# one step at a time, until its registers are inside the target or no smaller
# drive is left. Its wires stay; only the buffer's place is legalized and its
# nets routed again by the round that follows.

# Port registers: the clocked cells that an input port reaches or that reach
# an output port in the functional mode, the clock ports aside. Partitions
# and SRAMs are left out.
proc port_register_clock_pins {} {
  set pins {}
  set found {}
  foreach pin [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    # Ports among the pins found have no instance
    if {![catch {get_property $pin instance} inst]} {
      lappend found [get_full_name $inst]
    }
  }
  foreach inst [lsort -unique $found] {
    # Spare flops and the clock divider are no port registers
    if {$inst eq "" || [string match spare_* $inst] || [string match $::DIVIDER_FLOP $inst]} {
      continue
    }
    set pin [get_pins -quiet "$inst/CLK"]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrival at a clock pin in a scene, midway between early and late
proc clock_arrival {pin clock scene} {
  set latency [clock_pin_latency $pin $clock $scene]
  if {$latency eq ""} {
    return ""
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# {mean worst_lead worst_lag count}, and the arrivals by pin name in ARRIVALS
proc port_arrivals {pins clock scene arrivals_name} {
  upvar $arrivals_name arrivals
  set arrivals {}
  set total 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival eq ""} {
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
    set total [expr {$total + $arrival}]
  }
  set count [dict size $arrivals]
  if {!$count} {
    error "clock repair: no $clock arrival at a port register in scene $scene"
  }
  # The window is centred on the mean of every register of the clock, which
  # the constraints' helper gives, as the port budgets use it
  set mean [mean_clock_arrival $clock $scene]
  set lead 0.0
  set lag 0.0
  dict for {name arrival} $arrivals {
    set lead [expr {max($lead, $mean - $arrival)}]
    set lag [expr {max($lag, $arrival - $mean)}]
  }
  return [list $mean $lead $lag $count]
}

# The leaf buffer that drives a clock pin
proc clock_leaf {pin_name} {
  set parts [split $pin_name /]
  set inst [[ord::get_db_block] findInst [join [lrange $parts 0 end-1] /]]
  if {$inst eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm [lindex $parts end]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc report_port_skew {pins clock scene label {arrivals_name ""}} {
  if {$arrivals_name ne ""} {
    upvar $arrivals_name arrivals
  }
  lassign [port_arrivals $pins $clock $scene arrivals] mean lead lag count
  puts [format "port skew: %s %s %s, %d port registers, mean %.1f ps, worst lead %.1f ps, worst lag %.1f ps" \
    $label $clock $scene $count $mean $lead $lag]
  return [list $mean $lead $lag $count]
}

# Worst slew at the clock pins that a leaf buffer drives, over the scenes
proc leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Leaf buffers whose registers lead by more than the target go down one drive
# at a time, as long as the slew at their clock pins stays within SLEW_MAX
# (ps, at the slowest corner loaded). Returns the names of the buffers
# resized.
proc repair_port_skew {clock scene target buffers slew_max} {
  set pins [port_register_clock_pins]
  lassign [report_port_skew $pins $clock $scene before arrivals] mean lead lag count
  set resized {}
  set held {}
  for {set step 0} {$step < [llength $buffers] && $lead > $target} {incr step} {
    set leaves {}
    dict for {name arrival} $arrivals {
      if {$mean - $arrival > $target} {
        set leaf [clock_leaf $name]
        if {$leaf ne "" && [lsearch -exact $leaves $leaf] < 0 && [lsearch -exact $held $leaf] < 0} {
          lappend leaves $leaf
        }
      }
    }
    set changed 0
    foreach leaf $leaves {
      set master [[$leaf getMaster] getName]
      set index [lsearch -exact $buffers $master]
      if {$index <= 0} {
        puts "port skew: leaf [$leaf getName] ($master) has no smaller drive in the list"
        lappend held $leaf
        continue
      }
      set smaller [lindex $buffers [expr {$index - 1}]]
      set cell [get_cells [string map {\\ ""} [$leaf getName]]]
      replace_cell $cell $smaller
      set slew [leaf_slew $leaf]
      if {$slew > $slew_max} {
        replace_cell $cell $master
        puts [format "port skew: leaf %s kept as %s, %s would give %.1f ps of clock slew" [$leaf getName] $master $smaller $slew]
        lappend held $leaf
        continue
      }
      puts [format "port skew: leaf %s %s to %s, clock slew %.1f ps" [$leaf getName] $master $smaller $slew]
      lappend resized [$leaf getName]
      incr changed
    }
    if {!$changed} {
      break
    }
    lassign [report_port_skew $pins $clock $scene "step [expr {$step + 1}]" arrivals] mean lead lag count
  }
  return [lsort -unique $resized]
}

# ----------------------------------------------------------------------------
# Early sinks against the partitions' registers
# ----------------------------------------------------------------------------
# The latest core_clk sinks are the partitions' registers, their own
# insertion behind the partition's clock pin, and the earliest are the SRAM
# clock pins and the divider, led by design through taps whose arrival the
# clock tree stage can only estimate. A tap buffer whose sinks stand more than
# the spread target ahead of the latest partition register takes the next
# smaller drive, one step at a time, with its clock slew held.

# Late arrival at a pin in a scene
proc late_arrival {pin clock scene} {
  set latency [clock_pin_latency $pin $clock $scene]
  if {$latency eq ""} {
    error "clock repair: no $clock arrival at [get_full_name $pin]"
  }
  return [lindex $latency 1]
}

# Clock pins of registers and macros below a tap buffer, through clock gates
proc tap_sinks {tap} {
  set pins {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^ICG} [$master getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend pins [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc latest_partition_register {partitions clock scene insertion} {
  set latest 0.0
  foreach partition $partitions {
    set pin [get_pins [get_full_name $partition]/$clock]
    set latest [expr {max($latest, [late_arrival $pin $clock $scene] + $insertion)}]
  }
  return $latest
}

proc repair_early_sinks {clock scene taps partitions insertion target buffers slew_max} {
  set latest [latest_partition_register $partitions $clock $scene $insertion]
  set floor [expr {$latest - $target}]
  puts [format "clock repair: latest partition register at %.1f ps, sinks wanted from %.1f ps on" $latest $floor]
  set resized {}
  foreach tap $taps {
    set sinks [tap_sinks $tap]
    for {set step 0} {$step < [llength $buffers]} {incr step} {
      set earliest ""
      foreach pin $sinks {
        set arrival [late_arrival $pin $clock $scene]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      if {$earliest >= $floor} {
        break
      }
      set master [[$tap getMaster] getName]
      set index [lsearch -exact $buffers $master]
      if {$index <= 0} {
        puts [format "clock repair: tap %s (%s) at %.1f ps has no smaller drive in the list" [$tap getName] $master $earliest]
        break
      }
      set smaller [lindex $buffers [expr {$index - 1}]]
      # Taps are kept from repair, so the hold is lifted for the swap alone
      set cell [get_cells [string map {\\ ""} [$tap getName]]]
      unset_dont_touch $cell
      replace_cell $cell $smaller
      set slew [leaf_slew $tap]
      if {$slew > $slew_max} {
        replace_cell $cell $master
      }
      set_dont_touch $cell
      if {$slew > $slew_max} {
        puts [format "clock repair: tap %s kept as %s, %s would give %.1f ps of clock slew" [$tap getName] $master $smaller $slew]
        break
      }
      puts [format "clock repair: tap %s %s to %s, its earliest sink was at %.1f ps" [$tap getName] $master $smaller $earliest]
      lappend resized [$tap getName]
    }
  }
  foreach tap $taps {
    set earliest ""
    foreach pin [tap_sinks $tap] {
      set arrival [late_arrival $pin $clock $scene]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    puts [format "clock repair: tap %-44s %-20s earliest sink %.1f ps" [$tap getName] [[$tap getMaster] getName] $earliest]
  }
  return [lsort -unique $resized]
}

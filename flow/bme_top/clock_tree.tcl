# ============================================================================
# clock_tree.tcl : SRAM clock gates and the divider placed on the tree
# ============================================================================

set block [ord::get_db_block]

proc instances_matching {patterns masters} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [regexp $masters [[$inst getMaster] getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance of $masters matches $patterns"
  }
  return $found
}

# Clock latency at an instance pin, midway between early and late
proc pin_arrival {inst pin clock} {
  set sta_pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/$pin"]
  set latency [clock_pin_latency $sta_pin $clock [lindex $::corners 0]]
  if {$latency eq ""} {
    error "no $clock arrival at [$inst getName]/$pin"
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# Nets of the tree below a clock port that pass near a place, each with the
# arrival at its driver and the distance from the place to its nearest pin:
# {net arrival distance}. Joining a net near its own pins adds little wire to
# it, so the rest of its branch keeps its timing.
proc tree_nets_near {port x y reach} {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver ""
      set distance ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] pin_x pin_y
        set gap [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance eq "" || $gap < $distance} {
          set distance $gap
        }
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]
          && $distance <= [ord::microns_to_dbu $reach]} {
        lappend found [list $net [pin_arrival $driver Y $port] $distance]
      }
    }
    set nets $next
  }
  if {![llength $found]} {
    error "no net of the $port tree within $reach um of ($x, $y)"
  }
  return $found
}

proc nearest_arrival {candidates target} {
  set best ""
  foreach item $candidates {
    if {$best eq "" || abs([lindex $item 1] - $target) < abs([lindex $best 1] - $target)} {
      set best $item
    }
  }
  return $best
}

proc nearest_place {candidates} {
  set best ""
  foreach item $candidates {
    if {$best eq "" || [lindex $item 2] < [lindex $best 2]} {
      set best $item
    }
  }
  return $best
}

# A tap of the tree for a few clock pins far from any branch of the right
# arrival: the pins join the branch through a buffer set by its driver, so
# that the branch takes no long wire. The buffer and its wire are reckoned at
# DELAY when the branch is chosen; the arrival that results is measured.
proc tap_tree {port iterms target delay reach cell name} {
  lassign [[lindex $iterms 0] getInst] first
  lassign [$first getLocation] x y
  lassign [nearest_arrival [tree_nets_near $port $x $y $reach] [expr {$target - $delay}]] net arrival
  set pins {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lappend pins [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name $name -net_name ${name}_clk]
  set_dont_touch $buffer
  return [list $net $arrival]
}

# ----------------------------------------------------------------------------
# SRAM clock gates: sized for the macro pin and set beside it, off the net
# while the tree is built
# ----------------------------------------------------------------------------
proc prepare_sram_gates {gates master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    $gate swapMaster $master
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin $iterm
      }
    }
    lassign [$macro_pin getAvgXY] - x y
    set macro_box [[$macro_pin getInst] getBBox]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - [$master getWidth] - [ord::microns_to_dbu 2.5]}]
    } else {
      set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 2.5]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# Each gate taps the branch whose arrival puts the macro clock pin LEAD ahead
# of the registers' mean. The gate's own delay is measured on the nearest
# branch first.
proc hang_sram_gates {gates port mean lead tap} {
  lassign $tap delay reach cell
  foreach gate $gates {
    lassign [$gate getLocation] x y
    [$gate findITerm CLK] connect [lindex [nearest_place [tree_nets_near $port $x $y $reach]] 0]
    set gate_delay [expr {[pin_arrival $gate GCLK $port] - [pin_arrival $gate CLK $port]}]
    set name "[string map {. _} [string map {\\ ""} [$gate getName]]]_tap"
    lassign [tap_tree $port [list [$gate findITerm CLK]] [expr {$mean - $lead - $gate_delay}] $delay $reach $cell $name] net arrival
    puts [format "cts: %s taps %s at %.1f ps, gate %.1f ps, macro clock at %.1f ps against a mean of %.1f ps" \
      [$gate getName] [$net getName] $arrival $gate_delay [pin_arrival $gate GCLK $port] $mean]
  }
}

# ----------------------------------------------------------------------------
# Divider: its clock pin is a core_clk sink and counts in the skew over every
# sink, so it taps the branch that clocks it LEAD ahead of the registers' mean.
# A faster flop then shortens axi_clk's own insertion behind it.
# ----------------------------------------------------------------------------
proc move_divider {divider mux port divided lead cell tap} {
  lassign $tap delay reach buffer
  set old_mean [mean_clock_arrival $divided [lindex $::corners 0]]
  set old_arrival [pin_arrival $divider CLK $port]
  $divider swapMaster [[ord::get_db] findMaster $cell]
  set core_mean [mean_clock_arrival $port [lindex $::corners 0]]
  set pins [list [$divider findITerm CLK]]
  lassign [tap_tree $port $pins [expr {$core_mean - $lead}] $delay $reach $buffer divider_tap] net arrival
  # Kept from repair, which would size the flop down on its ample data slack
  set_dont_touch $divider
  estimate_parasitics -placement
  puts [format "cts: %s taps %s at %.1f ps, clocked at %.1f ps from %.1f ps, %s mean %.1f ps, %s mean %.1f ps from %.1f ps" \
    [$divider getName] [$net getName] $arrival [pin_arrival $divider CLK $port] $old_arrival \
    $port $core_mean $divided [mean_clock_arrival $divided [lindex $::corners 0]] $old_mean]
}

# ----------------------------------------------------------------------------
# Scan clock of the AXI registers: in shift mode core_clk reaches them through
# the clock select and the axi_clk tree, so the select's core input taps the
# branch that puts them at the core registers' mean. Sharing the divider's tap
# clocked them 80 ps late, past the skew target.
# ----------------------------------------------------------------------------
proc mean_pin_latency {pins clock scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set latency [clock_pin_latency $pin $clock $scene]
    if {$latency ne ""} {
      set total [expr {$total + ([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no $clock arrival at the pins in scene $scene"
  }
  return [expr {$total / $count}]
}

proc tap_scan_clock {mux pin port sinks scene tap} {
  lassign $tap delay reach buffer
  set input [$mux findITerm $pin]
  set input_pin [get_pins "[string map {\\ ""} [$mux getName]]/$pin"]
  set core_mean [mean_clock_arrival $port [lindex $::corners 0]]
  set old_mean [mean_pin_latency $sinks $port $scene]
  set below [expr {$old_mean - [lindex [clock_pin_latency $input_pin $port $scene] 1]}]
  lassign [tap_tree $port [list $input] [expr {$core_mean - $below}] $delay $reach $buffer scan_clock_tap] net arrival
  estimate_parasitics -placement
  puts [format "cts: %s/%s taps %s at %.1f ps, %.1f ps above its registers, which move from %.1f to %.1f ps in %s against a core_clk mean of %.1f ps" \
    [$mux getName] $pin [$net getName] $arrival $below $old_mean [mean_pin_latency $sinks $port $scene] $scene $core_mean]
}

# ----------------------------------------------------------------------------
# Bus stage 0: its port budget counts from the registers' mean arrival, and
# the derates alone leave its port paths 10 to 18 ps short of hold at FF. The
# leaf buffers that clock only stage 0 skip LEVELS buffers of the tree
# instead, so that no bit needs a hold cell. Taps on one branch loaded it
# until the lead was lost, so no buffer is added; a buffer left driving
# nothing is removed.
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc lead_leaves {instances port levels scene} {
  set leaves {}
  foreach inst $instances {
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    if {$leaf ne "" && [lsearch -exact $leaves $leaf] < 0} {
      lappend leaves $leaf
    }
  }
  set pins {}
  foreach inst $instances {
    lappend pins [get_pins "[string map {\\ ""} [$inst getName]]/CLK"]
  }
  set old_mean [mean_pin_latency $pins $port $scene]
  set moved 0
  set sinks 0
  set emptied {}
  foreach leaf $leaves {
    set loads {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength [lsearch -all -inline -not -exact [lmap load $loads { expr {$load in $instances} }] 1]]} {
      continue
    }
    set input [$leaf findITerm A]
    set original [$input getNet]
    set before [pin_arrival $leaf A $port]
    set lifted {}
    for {set level 0} {$level < $levels} {incr level} {
      set parent [driver_of [$input getNet]]
      if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]] || [$parent isDoNotTouch]} {
        break
      }
      set net [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $net
      lappend lifted $parent
    }
    estimate_parasitics -placement
    set after [pin_arrival $leaf A $port]

    # A leaf that would lead by more than the cap stays where it was
    if {$before - $after > $::BUS_LEAD_MAX} {
      $input disconnect
      $input connect $original
      estimate_parasitics -placement
      puts [format "cts: leaf %s kept, %.1f ps ahead would pass %.1f ps" [$leaf getName] [expr {$before - $after}] $::BUS_LEAD_MAX]
      continue
    }
    lappend emptied {*}$lifted
    puts [format "cts: leaf %s from %.1f to %.1f ps" [$leaf getName] $before $after]
    incr moved
    incr sinks [llength $loads]
  }

  # Buffers of the tree left without a load
  set removed 0
  foreach parent [lsort -unique $emptied] {
    set net [[$parent findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      [$parent findITerm A] disconnect
      [$parent findITerm Y] disconnect
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $net
      incr removed
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %d of %d leaves and %d of %d registers of the bus ports moved up %d level(s), %d buffers removed, mean arrival %.1f to %.1f ps in %s" \
    $moved [llength $leaves] $sinks [llength $instances] $levels $removed $old_mean [mean_pin_latency $pins $port $scene] $scene]
}

# ----------------------------------------------------------------------------
# Spare flops off the tree while it is built, then each on its nearest leaf
# ----------------------------------------------------------------------------
# Spread over the whole die, they made the tree one level deeper and 45 ps
# later at SS, and pulled the bus leaves off their channels.
proc spare_flops {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match spare_c*_ff* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Spare flops within reach of a register that the port clocks
proc spare_flops_near {port reach} {
  set sinks {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]]} {
      lappend sinks [$inst getLocation]
    }
  }
  set limit [ord::microns_to_dbu $reach]
  set near {}
  foreach flop [spare_flops] {
    lassign [$flop getLocation] x y
    foreach sink $sinks {
      if {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y) <= $limit} {
        lappend near $flop
        break
      }
    }
  }
  puts "cts: [llength $near] of [llength [spare_flops]] spare flops within $reach um of a $port register"
  return $near
}

# Leaves that lead the bus registers are left out.
proc hang_spare_flops {flops port led} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_leaf_*_$port [$inst getName]]} {
      continue
    }
    set leading 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      foreach pattern $led {
        if {[string match $pattern [string map {\\ ""} [[$iterm getInst] getName]]]} {
          set leading 1
        }
      }
    }
    if {!$leading} {
      lappend leaves [list [$inst findITerm Y] {*}[$inst getLocation]]
    }
  }
  if {![llength $leaves]} {
    error "no leaf buffer of $port"
  }
  set farthest 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach leaf $leaves {
      set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [lindex $leaf 0] $distance]
      }
    }
    [$flop findITerm CLK] connect [[lindex $best 0] getNet]
    set farthest [expr {max($farthest, [lindex $best 1])}]
  }
  puts [format "cts: %d spare flops hung on their nearest %s leaf, the farthest %.1f um away" \
    [llength $flops] $port [ord::dbu_to_microns $farthest]]
}

# Spare flops that the tree builder clustered far from the registers' mean,
# such as those put on the partitions' clock leaves 200 ps early, move to the
# leaf within reach whose arrival is nearest the mean. A leaf left driving
# nothing is removed.
proc rehang_far_spare_flops {port window reach led} {
  set mean [mean_clock_arrival $port [lindex $::corners 0]]
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_leaf_*_$port [$inst getName]]} {
      continue
    }
    set leading 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      foreach pattern $led {
        if {[string match $pattern [string map {\\ ""} [[$iterm getInst] getName]]]} {
          set leading 1
        }
      }
    }
    if {!$leading} {
      lappend leaves $inst
    }
  }
  set limit [ord::microns_to_dbu $reach]
  set moved 0
  set emptied {}
  foreach flop [spare_flops] {
    set clock [$flop findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      continue
    }
    set before [pin_arrival $flop CLK $port]
    if {abs($before - $mean) <= $window} {
      continue
    }
    # The four leaves within reach whose own arrival is nearest the mean are
    # tried, since the wire to the flop adds its own delay
    lassign [$flop getLocation] x y
    set candidates {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $limit} {
        lappend candidates [list $leaf [expr {abs([pin_arrival $leaf Y $port] - $mean)}]]
      }
    }
    set original [$clock getNet]
    set best [list $original [expr {abs($before - $mean)}]]
    foreach item [lrange [lsort -real -index 1 $candidates] 0 3] {
      $clock disconnect
      $clock connect [[[lindex $item 0] findITerm Y] getNet]
      estimate_parasitics -placement
      set gap [expr {abs([pin_arrival $flop CLK $port] - $mean)}]
      if {$gap < [lindex $best 1]} {
        set best [list [$clock getNet] $gap]
      }
    }
    $clock disconnect
    $clock connect [lindex $best 0]
    estimate_parasitics -placement
    if {[lindex $best 0] eq $original} {
      puts [format "cts: %s kept at %.1f ps, no leaf within %.0f um is nearer the mean" [$flop getName] $before $reach]
      continue
    }
    puts [format "cts: %s from %.1f to %.1f ps on %s" [$flop getName] $before [pin_arrival $flop CLK $port] \
      [[lindex $best 0] getName]]
    lappend emptied [driver_of $original]
    incr moved
  }

  # Leaf buffers left without a load
  set removed 0
  foreach leaf [lsort -unique $emptied] {
    if {$leaf eq ""} {
      continue
    }
    set net [[$leaf findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm Y] disconnect
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
      incr removed
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %d spare flops more than %.0f ps from the mean of %.1f ps moved to a leaf within %.0f um, %d leaves removed" \
    $moved $window $mean $reach $removed]
}

# The partitions' clock pins, each at the end of a long wire from its leaf,
# get the strongest leaf buffer once the spare flops have left those leaves
proc drive_partition_clocks {partitions port master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach partition $partitions {
    set leaf [driver_of [[$partition findITerm $port] getNet]]
    set before [pin_arrival $partition $port $port]
    $leaf swapMaster $master
    estimate_parasitics -placement
    puts [format "cts: %s/%s from %.1f to %.1f ps, leaf %s as %s" [$partition getName] $port $before \
      [pin_arrival $partition $port $port] [$leaf getName] $master_name]
  }
}

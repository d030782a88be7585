# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Expects SCAN_CHAINS, SCAN_COLUMN_WIDTH, SCAN_OUT_GATE and SCAN_OUT_BUFFER
# from the level's settings. Chain k runs from scan_in[k] to scan_out[k].
# Falling-edge flops lead each chain, so no lockup latch is needed. Within a
# chain the lane domain comes before the core domain, so each chain crosses
# between the two trees once.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock source of a register pin's net: a port, or the lane clock select
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *u_lane_clock_mux* [$inst getName]]} {
      return lane_clk
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Column serpentine from west to east: down one column, up the next
proc serpentine {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($width * $::dbu))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# North half to the even chain, south half to the odd one, in equal counts
proc split_by_row {insts chains} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -decreasing -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set parts {}
  set count [llength $sorted]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($count * $chain) / $chains}]
    set last  [expr {($count * ($chain + 1)) / $chains - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

# ----------------------------------------------------------------------------
# Scan flops by edge and clock domain
# ----------------------------------------------------------------------------
set groups {falling {} lane {} core {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$edge eq "L"} {
    dict lappend groups falling $inst
  } elseif {$source eq "lane_clk"} {
    dict lappend groups lane $inst
  } elseif {$source eq "core_clk"} {
    dict lappend groups core $inst
  } else {
    error "scan stitch: no clock source found for [$inst getName]"
  }
}

set chains [lrepeat $SCAN_CHAINS {}]
foreach group {falling lane core} {
  set chain 0
  foreach part [split_by_row [dict get $groups $group] $SCAN_CHAINS] {
    lset chains $chain [concat [lindex $chains $chain] [serpentine $part $SCAN_COLUMN_WIDTH]]
    incr chain
  }
}

# ----------------------------------------------------------------------------
# Tie-off of scan_out: its driver and a tie cell left without loads
# ----------------------------------------------------------------------------
proc remove_driver {net} {
  set driver [net_driver $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set driver ""
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set driver [lindex [$input getITerms] 0]
      } elseif {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
    if {$driver ne "" && ![$driver isOutputSignal]} {
      set driver ""
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set gate_master   [$db findMaster $SCAN_OUT_GATE]
set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
set scan_mode [port_net scan_mode]
set lengths {}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set seen_rising 0
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set seen_rising 1
    } elseif {$seen_rising} {
      error "scan stitch: falling-edge flop [$inst getName] after a rising-edge one in chain $chain"
    }
  }

  # scan_out is held low outside scan mode, and leaves through a buffer
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [port_net "scan_out\[$chain\]"]
  remove_driver $out_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net

  set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min([$pin_box xMin], [$core xMax] - [$gate_master getWidth] - [$buffer_master getWidth])}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$gate_master getHeight]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {$x + [$gate_master getWidth]}] $y
  $buffer setPlacementStatus PLACED

  set flops [lindex $chains $chain]
  set falling 0
  foreach inst $flops {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      incr falling
    }
  }
  lappend lengths [llength $flops]
  puts "scan stitch: chain $chain, [llength $flops] flops, $falling falling-edge first, last [[lindex $flops end] getName]"
}

set skipped 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    incr skipped
  }
}
puts "scan stitch: chain lengths [join $lengths { }], $skipped flops outside the chains"

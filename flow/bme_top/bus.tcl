# ============================================================================
# bus.tcl : pass-through bus cells at planned places
# ============================================================================

# Each bit runs straight down the column under its pins. The stage flops and
# the inverters that synthesis put behind them are found from the bus ports,
# set at fixed places in the channels, so that four
# spans of about 60 um on M6 and M7 join them:
#   north pin, stage 0 flop (channel below u_chain0), stage 0 inverter
#   (channel below u_chain1), stage 1 flop and inverter (channel below
#   u_chain2), south pin.

# Stage flops keep their hierarchical names, the inverters behind them do not
proc bus_load {net name master} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $name [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "bus: no load $name of $master on [$net getName]"
}

proc bus_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "bus: [$inst getName] drives no net"
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# ----------------------------------------------------------------------------
# Bits, from the north pin to the south pin
# ----------------------------------------------------------------------------
set bus_bits {}
foreach bterm [$block getBTerms] {
  if {![string match bus_in_* [$bterm getName]]} {
    continue
  }
  set first_flop [bus_load [$bterm getNet] u_bus_stage0.* *]
  set first_inverter [bus_load [bus_output $first_flop] * INV*]
  set second_flop [bus_load [bus_output $first_inverter] u_bus_stage1.* *]
  set second_inverter [bus_load [bus_output $second_flop] * INV*]
  set south [lindex [[bus_output $second_inverter] getBTerms] 0]
  if {$south eq ""} {
    error "bus: [$bterm getName] reaches no south pin"
  }
  lappend bus_bits [list [pin_x $bterm] [pin_x $south] $first_flop $first_inverter $second_flop $second_inverter]
}
set bus_bits [lsort -real -index 0 $bus_bits]
if {[llength $bus_bits] != 513} {
  error "bus: [llength $bus_bits] bits found"
}

# ----------------------------------------------------------------------------
# Rows of a channel and their free stretches
# ----------------------------------------------------------------------------
# Rows are taken from the middle of the channel, clear of the halo by the
# partitions. Taps and end caps already stand in them.
proc channel_rows {north south count} {
  lassign [dict get $::chain_boxes $south] - - - y0
  lassign [dict get $::chain_boxes $north] - y1
  set middle [expr {($y0 + $y1) / 2.0}]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set bottom [expr {[$box yMin] / $::dbu}]
    if {$bottom >= $y0 + $::MACRO_HALO && $bottom + $::ROW_HEIGHT <= $y1 - $::MACRO_HALO
        && [expr {[$box xMin] / $::dbu}] < $::column_x0 + 1.0 && [expr {[$box xMax] / $::dbu}] > $::column_x1 - 1.0} {
      lappend rows [list [expr {abs($bottom + $::ROW_HEIGHT / 2.0 - $middle)}] $row]
    }
  }
  if {[llength $rows] < $count} {
    error "bus: [llength $rows] rows between $north and $south, $count needed"
  }
  set chosen {}
  foreach item [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lappend chosen [lindex $item 1]
  }
  return $chosen
}

proc row_taken {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return $taken
}

proc free_at {taken x0 x1} {
  foreach span $taken {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Places an instance on the free sites of a row nearest to x (um)
proc place_bus_cell {inst row x taken_name} {
  upvar $taken_name taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set start [expr {[$box xMin] + round(($x * $::dbu - $width / 2.0 - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set x0 [expr {$start + $sign * $step * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && [free_at [dict get $taken $row] $x0 $x1]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 [$box yMin]
        $inst setPlacementStatus FIRM
        dict lappend taken $row [list $x0 $x1]
        return
      }
    }
  }
  error "bus: no room for [$inst getName] near $x um"
}

# ----------------------------------------------------------------------------
# Placement, bit by bit across each group of rows
# ----------------------------------------------------------------------------
# Bits go round the rows in pin order, so that neighbours in a row stand
# several pin pitches apart
proc place_bus_group {rows bits field position} {
  set taken {}
  foreach row $rows {
    dict set taken $row [row_taken $row]
  }
  set index 0
  foreach bit $bits {
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    lassign $bit north south
    set x [expr {$position eq "north" ? $north : ($position eq "south" ? $south : ($north + $south) / 2.0)}]
    place_bus_cell [lindex $bit $field] $row $x taken
    incr index
  }
}

lassign $BUS_STAGE_CHANNELS first_channel second_channel
set first_rows  [channel_rows {*}$first_channel $BUS_FLOP_ROWS]
set middle_rows [channel_rows {*}$BUS_MIDDLE_CHANNEL $BUS_INVERTER_ROWS]
set second_rows [channel_rows {*}$second_channel [expr {$BUS_FLOP_ROWS + $BUS_INVERTER_ROWS}]]

place_bus_group $first_rows $bus_bits 2 north
place_bus_group $middle_rows $bus_bits 3 middle
place_bus_group [lrange $second_rows 0 [expr {$BUS_FLOP_ROWS - 1}]] $bus_bits 4 south
place_bus_group [lrange $second_rows $BUS_FLOP_ROWS end] $bus_bits 5 south

puts "floorplan: bus of [llength $bus_bits] bits, flops and inverters fixed in three channels"

# ============================================================================
# scan_stitch.tcl : top chains through the partitions and own flops
# ============================================================================

# Chain k runs from scan_in[k] through chain (k mod 2) of partition k/2,
# whose scan_in pin the netlist already joins to scan_in[k], then from that
# partition's scan_out pin through a segment of the top's scan flops to
# scan_out[k]. Segments are cut from the flops sorted north to south, so
# that chains 0 and 1 lie by u_chain0 and chains 6 and 7 by u_chain3, and
# are sized so that the eight chains are of about equal length.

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

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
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

# The input port behind a net, through the placer's buffers
proc input_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The tie-off of a port and the cells that drove only it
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
        if {![$driver isOutputSignal]} {
          set driver ""
        }
      } elseif {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

# Column serpentine from west to east: down one column, up the next
proc serpentine {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($width * $::dbu))}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Partition chain lengths, as the partition's own stitch printed them
# ----------------------------------------------------------------------------
if {![file readable $SCAN_PARTITION_LOG]} {
  error "scan stitch: no partition stitch log $SCAN_PARTITION_LOG"
}
set channel [open $SCAN_PARTITION_LOG]
set text [read $channel]
close $channel
if {![regexp {scan stitch: chain lengths (\d+) (\d+),} $text -> partition_even partition_odd]} {
  error "scan stitch: no chain lengths in $SCAN_PARTITION_LOG"
}
set partition_lengths [list $partition_even $partition_odd]

# ----------------------------------------------------------------------------
# Segment sizes
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [$inst getLocation] 1] $inst]
  }
}
set sorted {}
foreach item [lsort -integer -decreasing -index 0 $flops] {
  lappend sorted [lindex $item 1]
}
set own_count [llength $sorted]
set total [expr {$own_count + ($SCAN_CHAINS / 2) * ($partition_even + $partition_odd)}]

set segments {}
set first 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set through [lindex $partition_lengths [expr {$chain % 2}]]
  set end [expr {($total * ($chain + 1)) / $SCAN_CHAINS}]
  set before [expr {($total * $chain) / $SCAN_CHAINS}]
  set size [expr {$chain == $SCAN_CHAINS - 1 ? $own_count - $first : $end - $before - $through}]
  lappend segments [serpentine [lrange $sorted $first [expr {$first + $size - 1}]] $SCAN_COLUMN_WIDTH]
  incr first $size
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set gate_master   [$db findMaster $SCAN_OUT_GATE]
set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
set scan_mode [port_net scan_mode]
set core [$block getCoreArea]
set lengths {}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set bit [expr {$chain % 2}]
  set partition [$block findInst [lindex $SCAN_PARTITIONS [expr {$chain / 2}]]]
  if {[input_port [[$partition findITerm "scan_in\[$bit\]"] getNet]] ne "scan_in\[$chain\]"} {
    error "scan stitch: [$partition getName] scan_in\[$bit\] is not driven from scan_in\[$chain\]"
  }
  set previous [output_net [$partition findITerm "scan_out\[$bit\]"] "[$partition getName]_scan_out_$bit"]

  set segment [lindex $segments $chain]
  foreach inst $segment {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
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
  set x [expr {min([$pin_box xMin], [$core xMax] - [$gate_master getWidth] - [$buffer_master getWidth])}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$gate_master getHeight]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {$x + [$gate_master getWidth]}] $y
  $buffer setPlacementStatus PLACED

  set through [lindex $partition_lengths $bit]
  set length [expr {$through + [llength $segment]}]
  lappend lengths $length
  puts [format "scan stitch: chain %d, %s chain %d (%d flops) then %d own flops, %d in all, last %s" \
    $chain [$partition getName] $bit $through [llength $segment] $length [[lindex $segment end] getName]]
}

set skipped 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    incr skipped
  }
}
puts "scan stitch: chain lengths [join $lengths { }], $skipped own flops outside the chains"

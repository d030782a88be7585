# ============================================================================
# crosstalk_cure.tcl : paths that fail under the crosstalk estimate, cured at
# the nets that crosstalk slows, on the routed top after its ECO stage
# ============================================================================

# The layout tool's estimate of switching neighbours (a hook gives the
# commands that turn it on and off) failed setup at SS by up to 61 ps and
# hold at FF by up to 4.4 ps on the base of release 1.2, while sign-off,
# which times no crosstalk, passed it (runs x04 and x05). This stage runs in
# a session of its own: within the ECO stage, after its repairs, the same
# estimate read hold 4.5 ps better than a fresh session on the same wires.
#
# Each setup round times the design under the estimate on wires extracted as
# sign-off extracts them, takes every path that misses the margin, times the
# same pins plain, and gives each net on it the delay that crosstalk adds
# there. A net that adds CROSSTALK_LEAST ps or more is cured at its driver:
# x1 scan flops and inverters drove the worst of them with slews of 140 to
# 280 ps at SS, which the neighbours' edges push furthest. The driver takes
# the next drive of its own function and threshold (up to x4), one step a
# round; a net whose wire carries at least half of its push, or whose driver
# is a port, a partition or a cell at its strongest drive, is routed again at
# twice the spacing instead. The hold round then pads plain hold, or hold
# under the estimate if the settings say so, as the ECO stage pads. Resized and
# new cells are legalized with every other cell held, and only their nets
# and the spaced nets are routed again.
#
# The stage first repairs the port registers' lead on its fresh reading, as
# the ECO stage does on its first: on r51 the ECO stage read a worst lead of
# 37.0 ps at its end, a fresh session 43.2 ps on the same database, and
# sign-off 43.3 ps against its 40.7 ps window (run s43).

set here [file dirname [info script]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/settings_crosstalk.tcl
source $here/../common/load.tcl
source $here/../common/modes.tcl
source $here/../common/clock_report.tcl
source $here/corners.tcl
source $here/clock_repair.tcl

define_corner_scenes $LATE_CORNERS
set ::clock_tree_built 1
add_timing_modes $SECOND_MODES
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

if {![info exists ::crosstalk_timing]} {
  error "crosstalk: no hook gives the commands of the crosstalk estimate"
}
set block [ord::get_db_block]
set extract_script [file join $here .. common extract.tcl]
set cure_file $reports/crosstalk_cure.rpt
file delete -force $cure_file $reports/crosstalk_cure_drc.rpt

# Plain figures are read as sign-off reads the wires, coupling grounded; the
# estimate needs the coupling kept
proc xt_extract {file} {
  set def [file rootname $file].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $file
  exec $::env(EXTRACT_TOOL) -threads 4 -exit -no_splash -log [file rootname $file].log \
    $::extract_script > /dev/null 2>@1
  if {![file exists $file] || [file size $file] == 0} {
    error "crosstalk: no parasitics in $file"
  }
  file delete $def
}
proc xt_read {file coupling} {
  if {$coupling} {
    read_spef -keep_capacitive_coupling $file
  } else {
    read_spef $file
  }
}

proc xt_on {}  { eval [lindex $::crosstalk_timing 0] }
proc xt_off {} { eval [lindex $::crosstalk_timing 1] }

proc xt_figures {} {
  set figures {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend figures $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]
  }
  return $figures
}

proc xt_lines {label figures} {
  set lines {}
  foreach {name setup hold} $figures {
    lappend lines [format "%-12s %-10s setup %8.2f ps   hold %8.2f ps" $label $name $setup $hold]
  }
  return [join $lines \n]
}

proc xt_worst {figures index} {
  set worst 1e9
  foreach {name setup hold} $figures {
    set value [lindex [list $setup $hold] $index]
    if {$value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Paths from the full report: each pin with its edge, its delay and the net
# that it drives (output pins and ports) or lies on (input pins)
# ----------------------------------------------------------------------------
proc read_paths {text} {
  set paths {}
  foreach chunk [lrange [split [string map {"\nStartpoint: " "\x01"} "\n$text"] \x01] 1 end] {
    set pins {}
    set slack ""
    set net ""
    set after_net 0
    set arrived 0
    foreach line [split $chunk \n] {
      if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack] || $arrived} {
        continue
      }
      if {[regexp {data arrival time} $line]} {
        set arrived 1
      } elseif {[regexp {^\s*(\S+)\s+\(net\)\s*$} $line -> net]} {
        lset pins end 3 $net
        set after_net 1
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time edge pin cell]} {
        lappend pins [list $pin $edge $delay $net $cell [expr {$after_net ? "wire" : "arc"}]]
        set after_net 0
      }
    }
    if {$slack eq "" || [llength $pins] < 2} {
      continue
    }
    lappend paths [dict create endpoint [lindex $pins end 0] pins $pins slack $slack]
  }
  return $paths
}

proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc timing_object {pin cell} {
  if {$cell in {in out inout}} {
    return [get_ports [escaped $pin]]
  }
  return [get_pins [escaped $pin]]
}

# The same pins and edges, timed under the current setting
proc retime {path scene} {
  set pins [dict get $path pins]
  set arguments {}
  set last [expr {[llength $pins] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $pins $index] pin edge
    set cell [lindex $pins $index 4]
    set sense [expr {$edge eq "^" ? "rise" : "fall"}]
    set which [expr {$index == 0 ? "from" : ($index == $last ? "to" : "through")}]
    lappend arguments -${sense}_$which [timing_object $pin $cell]
  }
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay max {*}$arguments -format full -fields {input_pin net} \
      -digits 3 -no_line_splits
  }
  set found [read_paths $text]
  if {[llength $found] != 1} {
    return {}
  }
  set again [lindex $found 0]
  if {[lmap item [dict get $again pins] { lindex $item 0 }] ne [lmap item $pins { lindex $item 0 }]} {
    return {}
  }
  return $again
}

# Delay that crosstalk adds on each net of a path, split between the
# driver's arc into the net and the wire to the load on the path:
# {net {arc wire} ...}
proc net_deltas {crosstalk plain} {
  set deltas [dict create]
  foreach item [dict get $crosstalk pins] other [dict get $plain pins] {
    lassign $item pin edge delay net cell role
    if {$net eq ""} {
      continue
    }
    set delta [expr {$delay - [lindex $other 2]}]
    lassign [expr {[dict exists $deltas $net] ? [dict get $deltas $net] : {0.0 0.0}}] arc wire
    if {$role eq "wire"} {
      set wire [expr {$wire + $delta}]
    } else {
      set arc [expr {$arc + $delta}]
    }
    dict set deltas $net [list $arc $wire]
  }
  return $deltas
}

# A net that may be cured: a routed signal net of the top, no clock net, no
# spare's tie net
proc may_cure {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    return 0
  }
  return [expr {![string match spare_* $name]}]
}

# The cell that drives a net, or "" for a port or a partition
proc driver_of {name} {
  foreach iterm [[$::block findNet $name] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        return ""
      }
      return $inst
    }
  }
  return ""
}

# Next drive of the same function and threshold, up to x4, or ""
proc next_drive {master} {
  if {![regexp {^(.*)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive fast tail]} {
    return ""
  }
  set best ""
  set best_drive 5
  foreach cell [get_lib_cells -quiet ${stem}x*$tail] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $stem]x(\\d+)f?$tail\$" $name -> other]
        && $other > $drive && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# Cells that changed master or are new since a dictionary of masters
proc masters {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}
proc changed_since {before} {
  set changed {}
  dict for {name master} [masters] {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      lappend changed $name
    }
  }
  return $changed
}

# Changed cells legalized with the rest held; a fixed cell (the bus stages)
# is freed for it and fixed again. The nets on their pins and the nets named
# lose their wires and are routed again.
proc legalize_and_route {changed nets} {
  if {[llength $changed]} {
    set fixed {}
    foreach name $changed {
      set inst [$::block findInst $name]
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend fixed $inst
      }
    }
    set held {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst $fixed {
      $inst setPlacementStatus FIRM
    }
    check_placement -verbose
  }
  foreach name $changed {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach name $nets {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/crosstalk_cure_drc.rpt \
    -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER
  foreach name $nets {
    lappend ::rerouted $name
  }
}

# ----------------------------------------------------------------------------
# Setup rounds
# ----------------------------------------------------------------------------
create_ndr -name crosstalk_spacing -spacing $CROSSTALK_SPACING
set masters_before [masters]
set spaced {}
set resized_log {}
set rerouted {}
set lines {}
set spef $reports/crosstalk_cure_wires.spef
xt_extract $spef
xt_read $spef 0

# Port registers within their window of the mean, on this fresh reading
proc port_skew_line {label} {
  lassign [port_arrivals [port_register_clock_pins] core_clk [lindex $::corners 0] arrivals] mean lead lag count
  return [format "port skew %-7s core_clk mean %.1f ps, %d port registers, worst lead %.1f ps, worst lag %.1f ps (target %.1f ps)" \
    $label $mean $count $lead $lag $::PORT_SKEW_TARGET]
}
lappend lines [port_skew_line before]
global_route -start_incremental
set round_masters [masters]
set skew_resized [repair_port_skew core_clk [lindex $::corners 0] $PORT_SKEW_TARGET $PORT_SKEW_BUFFERS $PORT_SKEW_SLEW_MAX]
foreach name $skew_resized {
  lappend lines "clock    $name [[[$block findInst $name] getMaster] getName] for port skew"
}
if {[llength $skew_resized]} {
  legalize_and_route [changed_since $round_masters] {}
  xt_extract $spef
  xt_read $spef 0
} else {
  global_route -end_incremental
}
lappend lines [port_skew_line after]
puts "crosstalk: [llength $skew_resized] clock leaf buffers resized for port skew; [lindex $lines end]"
set plain_before [xt_figures]
xt_read $spef 1
xt_on
set before [xt_figures]
set after $before
for {set round 1} {$round <= $CROSSTALK_ROUNDS} {incr round} {
  if {[xt_worst $after 0] >= $CROSSTALK_SETUP_MARGIN} {
    break
  }
  # Failing setup paths under the estimate, one per endpoint
  set failing {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    with_output_to_variable text {
      report_checks -scenes $name -path_delay max -slack_max $CROSSTALK_SETUP_MARGIN -group_path_count 100000 \
        -endpoint_path_count $CROSSTALK_PATHS_PER_END -format full -fields {input_pin net} -digits 3 -no_line_splits
    }
    foreach path [read_paths $text] {
      if {[dict get $path slack] < $CROSSTALK_SETUP_MARGIN} {
        lappend failing [list $name $path]
      }
    }
  }
  # The same pins timed plain, and the harm of each net
  xt_off
  set harm [dict create]
  set harm_wire [dict create]
  set unmatched 0
  foreach item $failing {
    lassign $item scene path
    set plain [retime $path $scene]
    if {$plain eq ""} {
      incr unmatched
      continue
    }
    dict for {net parts} [net_deltas $path $plain] {
      lassign $parts arc wire
      set delta [expr {$arc + $wire}]
      if {$delta >= $CROSSTALK_LEAST && (![dict exists $harm $net] || $delta > [dict get $harm $net])} {
        dict set harm $net $delta
        dict set harm_wire $net $wire
      }
    }
  }
  xt_on
  # A path that the timer cannot single out again on its pins plain gives no
  # harm; the round says how many there were
  if {$unmatched == [llength $failing] && $unmatched} {
    error "crosstalk: none of the $unmatched failing paths could be timed plain on the same pins"
  }
  # Each harmful net: its driver one drive up, or the spacing
  global_route -start_incremental
  set round_masters [masters]
  set round_spaced {}
  set round_resized 0
  foreach {net delta} [lsort -real -decreasing -stride 2 -index 1 $harm] {
    if {![may_cure $net]} {
      continue
    }
    # Where the wire carries most of the push, the wire is cured
    set inst [driver_of $net]
    set master [expr {$inst eq "" ? "" : [next_drive [[$inst getMaster] getName]]}]
    if {[dict get $harm_wire $net] >= $delta / 2.0} {
      set master ""
    }
    if {$master ne "" && [dict get $round_masters [$inst getName]] eq [[$inst getMaster] getName]} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [[$inst getMaster] getName]
      replace_cell [get_cells [escaped [$inst getName]]] $master
      if {$kept} {
        $inst setDoNotTouch 1
      }
      incr round_resized
      lappend lines [format "resized  %-40s %-28s -> %-28s for %s, %.1f ps" [$inst getName] $old $master $net $delta]
    } elseif {$master eq "" && [lsearch -exact $spaced $net] < 0 && [$::block findNet $net] ne "NULL"
              && [[$::block findNet $net] getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr crosstalk_spacing -net $net
      lappend spaced $net
      lappend round_spaced $net
      lappend lines [format "spaced   %-40s %.1f ps, %.1f ps of it on the wire" $net $delta [dict get $harm_wire $net]]
    }
  }
  lappend lines [format "round %d: %d setup paths under %.1f ps (%d not timed plain), %d nets add %.1f ps or more; %d drivers resized, %d nets spaced" \
    $round [llength $failing] $CROSSTALK_SETUP_MARGIN $unmatched [dict size $harm] $CROSSTALK_LEAST $round_resized [llength $round_spaced]]
  puts "crosstalk: [lindex $lines end]"
  if {!$round_resized && ![llength $round_spaced]} {
    global_route -end_incremental
    break
  }
  legalize_and_route [changed_since $round_masters] $round_spaced
  xt_off
  xt_extract $spef
  xt_read $spef 0
  set plain_round [xt_figures]
  lappend lines [xt_lines "plain $round" $plain_round]
  xt_read $spef 1
  xt_on
  set after [xt_figures]
  lappend lines [xt_lines "round $round" $after]
  puts [xt_lines "round $round" $after]
  puts [xt_lines "plain $round" $plain_round]
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format full \
    -fields {input_pin net cap slew fanout} -digits 2 -no_line_splits -path_group core_clk
  # A round that takes plain timing under the ECO stage's margins, or under
  # where it stood before the cure if that was less, is the last
  set setup_floor [expr {min($ECO_SETUP_MARGIN, [xt_worst $plain_before 0])}]
  set hold_floor [expr {min($ECO_HOLD_FLOOR, [xt_worst $plain_before 1])}]
  if {[xt_worst $plain_round 0] < $setup_floor || [xt_worst $plain_round 1] < $hold_floor} {
    lappend lines [format "round %d: plain timing under %.2f ps of setup or %.2f ps of hold, no further round" $round $setup_floor $hold_floor]
    break
  }
}

# ----------------------------------------------------------------------------
# Hold round: plain hold, or hold under the estimate, padded to the margin
# (the ECO stage has freed the bus spans for hold repair already)
# ----------------------------------------------------------------------------
set hold_added 0
if {$CROSSTALK_HOLD_TIMING ni {plain estimate}} {
  error "crosstalk: CROSSTALK_HOLD_TIMING is $CROSSTALK_HOLD_TIMING, not plain or estimate"
}
if {$CROSSTALK_HOLD_TIMING eq "plain"} {
  xt_off
  xt_read $spef 0
  set hold_figures [xt_figures]
} else {
  set hold_figures $after
}
if {$CROSSTALK_HOLD_MARGIN ne "" && [xt_worst $hold_figures 1] < $CROSSTALK_HOLD_MARGIN} {
  global_route -start_incremental
  set round_masters [masters]
  repair_timing -hold -hold_margin $CROSSTALK_HOLD_MARGIN {*}$::hold_repair_options
  set changed [changed_since $round_masters]
  set hold_added [llength $changed]
  foreach name $changed {
    lappend lines [format "hold     %-40s %s" $name [[[$::block findInst $name] getMaster] getName]]
  }
  lappend lines "hold round: $hold_added cells added or resized"
  puts "crosstalk: [lindex $lines end]"
  legalize_and_route $changed {}
  xt_off
  xt_extract $spef
  xt_read $spef 1
  xt_on
  set after [xt_figures]
  lappend lines [xt_lines "hold round" $after]
  puts [xt_lines "hold round" $after]
}
xt_off

# Every net that lost its wires has them again, and no rule was broken
set unrouted 0
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "crosstalk: $unrouted nets left without wires"
}
if {[file exists $reports/crosstalk_cure_drc.rpt]
    && [regexp -line {^violation type} [exec cat $reports/crosstalk_cure_drc.rpt]]} {
  error "crosstalk: routing violations left, see $reports/crosstalk_cure_drc.rpt"
}

# Cells added and resized, and their area
set added 0
set resized 0
set area_change 0.0
set masters_after [masters]
set dbu [$block getDbUnitsPerMicron]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    incr added
    set area_change [expr {$area_change + [master_area $master]}]
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
    set area_change [expr {$area_change + [master_area $master] - [master_area [dict get $masters_before $name]]}]
  }
}

xt_read $spef 0
set plain_after [xt_figures]
set channel [open $cure_file w]
puts $channel "Crosstalk cure on the routed $::env(DESIGN), every mode and corner loaded"
puts $channel "rule     nets that add $CROSSTALK_LEAST ps or more to a path under $CROSSTALK_SETUP_MARGIN ps of setup by the estimate: driver one drive up, else spacing $CROSSTALK_SPACING"
puts $channel "hold     [expr {$CROSSTALK_HOLD_MARGIN eq "" ? "no hold round" : "padded to $CROSSTALK_HOLD_MARGIN ps by [expr {$CROSSTALK_HOLD_TIMING eq "plain" ? "plain timing" : "the estimate"}]"}]"
puts $channel [xt_lines "plain before" $plain_before]
puts $channel [xt_lines "xt before" $before]
puts $channel [xt_lines "xt after" $after]
puts $channel [xt_lines "plain after" $plain_after]
puts $channel [format "changes  %d added, %d resized, %+.2f um2 of cells, %d nets spaced, %d nets routed again" \
  $added $resized $area_change [llength $spaced] [llength [lsort -unique $rerouted]]]
puts $channel [join $lines \n]
close $channel
puts [format "crosstalk: %d added, %d resized (%+.2f um2), %d nets spaced; under the estimate setup %.1f to %.1f ps, hold %.1f to %.1f ps; plain setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  $added $resized $area_change [llength $spaced] [xt_worst $before 0] [xt_worst $after 0] [xt_worst $before 1] [xt_worst $after 1] \
  [xt_worst $plain_before 0] [xt_worst $plain_after 0] [xt_worst $plain_before 1] [xt_worst $plain_after 1]]

# Plain timing is sign-off's: the cure may not leave it failing
if {[xt_worst $plain_after 0] < 0 || [xt_worst $plain_after 1] < 0} {
  error "crosstalk: the cure leaves plain timing failing"
}

save_stage xtalk

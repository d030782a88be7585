# ============================================================================
# crosstalk.tcl : crosstalk estimate of the routed top
# ============================================================================

set here [file normalize [file join [file dirname [info script]] .. flow bme_top]]
source $here/settings.tcl
source $here/settings_route.tcl
source $here/../common/load.tcl
source $here/../common/modes.tcl
source $here/corners.tcl

define_corner_scenes $LATE_CORNERS
set ::clock_tree_built 1
add_timing_modes $SECOND_MODES
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set report      [setting CROSSTALK_REPORT $reports/crosstalk.rpt]
set parasitics  [setting CROSSTALK_PARASITICS openroad]
set least_delta [setting CROSSTALK_LEAST_DELTA 1.0]
set listed      [setting CROSSTALK_LISTED 25]
set detail      [file rootname $report]
file mkdir [file dirname $report]
file delete -force $report

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene_names [lmap scene [get_scenes] { get_name $scene }]
if {[llength $scene_names] != 4} {
  error "crosstalk: [llength $scene_names] scenes ($scene_names), 4 expected"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed < 1000} {
  error "crosstalk: $::env(STAGE_INPUT) has $routed routed nets, a routed top is needed"
}

# By default the wires are extracted by the open extractor that sign-off
# runs; "own" takes the layout tool's extraction, anything else is a SPEF.
switch -- $parasitics {
  openroad {
    set spef $reports/crosstalk.spef
    set def  $reports/crosstalk.def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    exec $::env(EXTRACT_TOOL) -threads 4 -exit -no_splash -log $reports/crosstalk_extract.log \
      [file join $here .. common extract.tcl] > /dev/null 2>@1
    file delete $def
    if {![file exists $spef] || [file size $spef] == 0} {
      error "crosstalk: no parasitics in $spef"
    }
    read_spef -keep_capacitive_coupling $spef
    set parasitics_text "extracted by $::env(EXTRACT_TOOL) as sign-off does ($spef)"
  }
  own {
    extract_parasitics -for_timing -pairs -ext_model_file $platform/rcx_patterns.rules
    set parasitics_text "the layout tool's own extraction"
  }
  default {
    read_spef -keep_capacitive_coupling $parasitics
    set parasitics_text $parasitics
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------
# Bus spans run from the bus ports through the stage flops' D and QN pins,
# with the buffers and inverters between them. SRAM buses have a pin on an
# SRAM. Nets over partitions have wire on M6 or M7 inside a partition's
# outline, where the partition itself has no routing.
proc signal_net {net} {
  expr {[$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

proc strung_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

set bus_nets [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match bus_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_bus_stage* [$inst getName]]} {
    foreach pin {D QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $bus_nets [$net getName]]} {
      continue
    }
    dict set bus_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![strung_cell $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [signal_net $other_net] && ![dict exists $bus_nets [$other_net getName]]} {
          lappend next $other_net
        }
      }
    }
  }
  set frontier $next
}

set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bme_chain"} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partition_boxes] != 4} {
  error "crosstalk: [llength $partition_boxes] partitions found, 4 expected"
}

# Wire length by layer, and whether any wire on M6 or above lies over a partition
set net_class  [dict create]
set net_length [dict create]
set net_layer  [dict create]
set class_size [dict create]
set into_partition [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  set by_layer [dict create]
  set over 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      dict incr by_layer $layer [expr {max($x1 - $x0, $y1 - $y0)}]
      if {!$over && [$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] >= 6} {
        foreach box $partition_boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            set over 1
            break
          }
        }
      }
    }
  }
  set total 0
  set main -
  set most 0
  dict for {layer length} $by_layer {
    incr total $length
    if {$length > $most} {
      set most $length
      set main $layer
    }
  }
  set class other
  set into 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      set class sram
    } elseif {[$master getName] eq "bme_chain"} {
      set into 1
    }
  }
  if {[dict exists $bus_nets $name]} {
    set class bus
  } elseif {$class eq "other" && $over} {
    set class partition
  }
  if {$class eq "other" && $into} {
    dict set into_partition $name 1
  }
  dict set net_class $name $class
  dict set net_length $name [expr {double($total) / $dbu}]
  dict set net_layer $name $main
  dict incr class_size $class
}
set classes {bus sram partition other}
set class_title {bus "bus spans" sram "SRAM buses" partition "over partitions" other "others"}
puts "crosstalk: net classes [join [lmap class $classes { list $class [dict get $class_size $class] }] {, }]"

proc class_of {name} {
  if {[dict exists $::net_class $name]} {
    return [dict get $::net_class $name]
  }
  return other
}

# ----------------------------------------------------------------------------
# Timing with and without the tool's crosstalk terms
# ----------------------------------------------------------------------------
# crosstalk: the aim's terms of switching neighbours alone; fitted: the aim
# without them; aim: both
proc use_timing {name} {
  set_signoff_aim -off
  set_signoff_parts -reset
  switch -- $name {
    plain     {}
    crosstalk { set_signoff_aim; set_signoff_parts -fitted_terms 0 }
    fitted    { set_signoff_aim; set_signoff_parts -crosstalk_terms 0 }
    aim       { set_signoff_aim }
    default   { error "crosstalk: no timing $name" }
  }
}

proc failing_count {scene delay} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $delay -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -format end -digits 3
  }
  regexp -all {\(VIOLATED\)} $text
}

set timings {plain crosstalk fitted aim}
set timing_title {plain "plain" crosstalk "crosstalk" fitted "aim without crosstalk" aim "aim"}
set slacks [dict create]
set aim_options {}
foreach timing $timings {
  use_timing $timing
  if {$timing eq "crosstalk"} {
    set aim_options "[get_signoff_aim], parts [get_signoff_parts]"
  }
  foreach scene $scene_names {
    foreach delay {max min} {
      dict set slacks $timing $scene $delay [worst_slack -$delay -scene $scene]
      dict set slacks $timing $scene ${delay}_count [failing_count $scene $delay]
    }
  }
}

# ----------------------------------------------------------------------------
# Failing paths under crosstalk against the same paths timed plain
# ----------------------------------------------------------------------------
# A path is read from the full report: each pin with its edge, its delay and
# the net that it drives (output pins and ports) or lies on (input pins).
proc read_paths {text} {
  set paths {}
  foreach chunk [lrange [split [string map {"\nStartpoint: " "\x01"} "\n$text"] \x01] 1 end] {
    set pins {}
    set slack ""
    set violated 0
    set net ""
    set arrived 0
    foreach line [split $chunk \n] {
      if {[regexp {^\s*(-?[\d.]+)\s+slack(.*)$} $line -> slack status]} {
        set violated [string match *VIOLATED* $status]
        continue
      }
      if {$arrived} {
        continue
      }
      if {[regexp {data arrival time} $line]} {
        set arrived 1
      } elseif {[regexp {^\s*(\S+)\s+\(net\)\s*$} $line -> net]} {
        lset pins end 3 $net
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time edge pin cell]} {
        lappend pins [list $pin $edge $delay $net $cell]
      }
    }
    if {$slack eq "" || [llength $pins] < 2} {
      continue
    }
    lappend paths [dict create endpoint [lindex $pins end 0] pins $pins slack $slack violated $violated]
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
proc retime {path scene delay} {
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
    report_checks -scenes $scene -path_delay $delay {*}$arguments -format full -fields {input_pin net} \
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

# Delay that crosstalk adds on each net of a path, late or early, from the
# driver's arc into the net and the wire to the load on the path
proc net_deltas {crosstalk plain} {
  set deltas [dict create]
  foreach item [dict get $crosstalk pins] other [dict get $plain pins] {
    lassign $item pin edge delay net
    set delta [expr {$delay - [lindex $other 2]}]
    if {$net ne ""} {
      dict set deltas $net [expr {([dict exists $deltas $net] ? [dict get $deltas $net] : 0.0) + $delta}]
    }
  }
  return $deltas
}

# Register or port of an endpoint, without bit and pin
proc register_of {endpoint} {
  set name $endpoint
  if {[regexp {^(.*\$[^/]*)/[^/]+$} $endpoint -> instance]} {
    set name $instance
  }
  regsub {\$.*$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

use_timing crosstalk
set failing [dict create]
foreach scene $scene_names {
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -scenes $scene -path_delay $delay -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -format full -fields {input_pin net} -digits 3 -no_line_splits
    }
    set paths {}
    foreach path [read_paths $text] {
      # A path fails as the count's (VIOLATED) says: a slack a little under
      # zero prints as 0.000 (x07)
      if {[dict get $path violated]} {
        lappend paths $path
      }
    }
    if {[llength $paths] != [dict get $slacks crosstalk $scene ${delay}_count]} {
      error "crosstalk: [llength $paths] failing paths read at $scene $delay, [dict get $slacks crosstalk $scene ${delay}_count] counted"
    }
    dict set failing $scene $delay $paths
  }
}

use_timing plain
set compared {}
set unmatched {}
set net_harm [dict create]
set net_ends [dict create]
set net_checks [dict create]
foreach scene $scene_names {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach path [dict get $failing $scene $delay] {
      set plain [retime $path $scene $delay]
      if {$plain eq ""} {
        lappend unmatched "$scene $check [dict get $path endpoint]"
        continue
      }
      set data 0.0
      set harms {}
      dict for {net delta} [net_deltas $path $plain] {
        set data [expr {$data + $delta}]
        set harm [expr {$delay eq "max" ? $delta : -$delta}]
        if {$harm < $least_delta} {
          continue
        }
        lappend harms $net $harm
        if {![dict exists $net_harm $net] || $harm > [dict get $net_harm $net]} {
          dict set net_harm $net $harm
        }
        dict incr net_ends $net
        dict set net_checks $net "$scene $check" 1
      }
      set slack_change [expr {[dict get $path slack] - [dict get $plain slack]}]
      set data_part [expr {round(100 * ($delay eq "max" ? -$data : $data)) / 100.0}]
      set clock_part [expr {round(100 * ($slack_change - $data_part)) / 100.0 + 0.0}]
      lappend compared [dict create scene $scene check $check endpoint [dict get $path endpoint] \
        plain [dict get $plain slack] crosstalk [dict get $path slack] data $data_part clock $clock_part harms $harms]
    }
  }
}

# ----------------------------------------------------------------------------
# Nets that the noise cures would buffer, in a trial that is taken back
# ----------------------------------------------------------------------------
# The cures run in the limit repair of global route, with its slew margin,
# once without the aim (resets, block inputs, wires over blocks) and once
# under the aim's crosstalk terms (timing windows too).
proc instance_masters {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc root {id} {
  while {$::parent($id) ne $id} {
    set ::parent($id) $::parent($::parent($id))
    set id $::parent($id)
  }
  return $id
}

proc cure_trial {timing} {
  set masters_before [instance_masters]
  set nets_before [dict create]
  foreach net [$::block getNets] {
    dict set nets_before [$net getName] 1
  }

  # Cells that the layout keeps from repair, spares aside, are released for
  # the count alone: a cure whose driver is kept stops the tool (RSZ-3003)
  set kept {}
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }

  begin_trial
  use_timing $timing
  set_signoff_parts -noise_cures 1
  repair_design -slew_margin $::GRT_SLEW_MARGIN

  # Nets joined through new cells; the old net of each cluster is the cured one
  array unset ::parent
  array set ::parent {}
  set added 0
  set resized [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]} {
      if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set resized [[$iterm getNet] getName] 1
          }
        }
      }
      continue
    }
    incr added
    set previous ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set id [$net getName]
      if {![info exists ::parent($id)]} {
        set ::parent($id) $id
      }
      if {$previous ne ""} {
        set ::parent([root $previous]) [root $id]
      }
      set previous $id
    }
  }
  set cluster_net [dict create]
  foreach id [array names ::parent] {
    if {[dict exists $nets_before $id]} {
      if {[dict exists $cluster_net [root $id]]} {
        error "crosstalk: new cells join $id and [dict get $cluster_net [root $id]]"
      }
      dict set cluster_net [root $id] $id
    }
  }
  set cured [dict create]
  set buffers [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $masters_before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists ::parent([$net getName])]} {
        set cluster [root [$net getName]]
        if {![dict exists $cluster_net $cluster]} {
          error "crosstalk: new cells on $cluster reach no net of the routed design"
        }
        set name [dict get $cluster_net $cluster]
        dict set cured $name buffered
        dict incr buffers [class_of $name]
        break
      }
    }
  }
  dict for {name flag} $resized {
    if {![dict exists $cured $name]} {
      dict set cured $name resized
    }
  }
  end_trial -undo
  foreach inst $kept {
    $inst setDoNotTouch 1
  }

  set masters_after [instance_masters]
  if {[dict size $masters_after] != [dict size $masters_before]} {
    error "crosstalk: the trial of the noise cures was not taken back"
  }
  dict for {name master} $masters_before {
    if {[dict get $masters_after $name] ne $master} {
      error "crosstalk: $name is still [dict get $masters_after $name] after the trial"
    }
  }
  use_timing plain
  return [dict create cured $cured buffers $buffers added $added resized [dict size $resized]]
}

set trials [dict create]
foreach timing {plain crosstalk} {
  dict set trials $timing [cure_trial $timing]
}
set tool_cure [dict get $trials crosstalk cured]

# ----------------------------------------------------------------------------
# Nets behind the failing paths
# ----------------------------------------------------------------------------
proc value {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return 0
}

# Wire and coupled capacitance of a net and its largest neighbour, from the
# couplings that the parasitics carry
proc coupling_of {net} {
  with_output_to_variable text { report_net_couplings -digits 3 [get_nets [escaped $net]] }
  if {![regexp {: (\S+) fF, coupled (\S+),} $text -> wire coupled]} {
    return {0 0 - 0}
  }
  set neighbour -
  set most 0.0
  foreach line [lrange [split $text \n] 1 end] {
    if {[regexp {^\s+(\S+)\s+(\S+)\s*$} $line -> other amount] && $amount > $most} {
      set neighbour $other
      set most $amount
    }
  }
  return [list $wire $coupled $neighbour $most]
}

# Driver of a net: {instance pin} or {port name}
proc driver_of {name} {
  set net [$::block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return {}
}

set net_info [dict create]
foreach {net harm} [lsort -real -decreasing -stride 2 -index 1 $net_harm] {
  lassign [driver_of $net] inst pin
  set driver [expr {$inst eq "" ? "-" : ($inst eq "port" ? "port" : [[$inst getMaster] getName])}]
  lassign [coupling_of $net] wire coupled neighbour most
  set where {}
  foreach kind {setup hold} {
    set scenes [lsort [lmap key [dict keys [dict get $net_checks $net]] {
      expr {[lindex $key 1] eq $kind ? [lindex $key 0] : [continue]}
    }]]
    if {[llength $scenes]} {
      lappend where "$kind [join $scenes ,]"
    }
  }
  dict set net_info $net [dict create class [class_of $net] length [value $net_length $net] \
    layer [value $net_layer $net] driver $driver wire $wire coupled $coupled neighbour $neighbour most $most \
    harm $harm ends [dict get $net_ends $net] cure [expr {[dict exists $tool_cure $net] ? [dict get $tool_cure $net] : "none"}] where [join $where "; "]]
}

# ----------------------------------------------------------------------------
# Cures tried on the leading nets, each in a trial that is taken back
# ----------------------------------------------------------------------------
# The leading net of each failing register is the one that adds most to its
# worst path; those that add most are tried, for setup and for hold apart. Each cure is laid in, its nets are routed again, and the worst
# path through the net's driver is timed on the layout tool's own extraction,
# against the same extraction of the top as routed.
set cure_nets [setting CROSSTALK_CURE_NETS 8]
set cure_buffer BUFx4_ASAP7_75t_R
set cure_kinds {spacing layer repeater source stronger}
set cure_title {spacing "double spacing" layer "M6-M7" repeater "buffer midway" source "buffer at driver" stronger "driver x4"}

set leading [dict create]
foreach row $compared {
  set key "[dict get $row check] [register_of [dict get $row endpoint]]"
  if {[dict exists $leading $key] && [dict get $leading $key slack] <= [dict get $row crosstalk]} {
    continue
  }
  set worst_net ""
  set worst_harm 0.0
  foreach {net harm} [dict get $row harms] {
    if {$harm > $worst_harm} {
      set worst_net $net
      set worst_harm $harm
    }
  }
  if {$worst_net ne ""} {
    dict set leading $key [dict create slack [dict get $row crosstalk] net $worst_net harm $worst_harm \
      check [dict get $row check]]
  }
}
set tried [dict create]
foreach check {setup hold} {
  set count 0
  foreach item [lsort -real -decreasing -index 1 [lmap {key item} $leading { list $item [dict get $item harm] }]] {
    set item [lindex $item 0]
    if {[dict get $item check] eq $check && ![dict exists $tried [dict get $item net]] && $count < $cure_nets} {
      dict set tried [dict get $item net] $check
      incr count
    }
  }
}

proc through_slack {net delay} {
  lassign [driver_of $net] inst pin
  set object [expr {$inst eq "port" ? [get_ports [escaped $pin]] : [get_pins [escaped [$inst getName]/$pin]]}]
  with_output_to_variable text { report_checks -through $object -path_delay $delay -format end -digits 2 }
  set low ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> slack] && ($low eq "" || $slack < $low)} {
      set low $slack
    }
  }
  if {$low eq ""} {
    error "crosstalk: no path through the driver of $net"
  }
  return $low
}

proc both_slacks {net delay} {
  use_timing plain
  set plain [through_slack $net $delay]
  use_timing crosstalk
  set crosstalk [through_slack $net $delay]
  use_timing plain
  return [list $plain $crosstalk]
}

proc clear_wires {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc signal_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Strongest cell of the same function up to x4, or the next one above
proc stronger_master {name} {
  if {![regexp {^(.*)x(\d+)(_ASAP7_75t_\w+)$} $name -> stem drive tail]} {
    return ""
  }
  set best ""
  set best_drive $drive
  foreach master [get_lib_cells -quiet ${stem}x*$tail] {
    if {[regexp "^[string map {. \\.} $stem]x(\\d+)$tail\$" [get_name $master] -> other]
        && $other > $best_drive && ($other <= 4 || $best eq "")} {
      set best [get_name $master]
      set best_drive $other
    }
  }
  return $best
}

proc try_cure {kind net delay} {
  set block $::block
  set dbu $::dbu
  # A driver that the layout keeps from repair is released for the trial
  lassign [driver_of $net] inst pin
  set kept [expr {$inst ni {"" port} && [$inst isDoNotTouch]}]
  if {$kept} {
    $inst setDoNotTouch 0
  }
  begin_trial
  remove_fillers
  global_route -start_incremental
  set touched [list $net]
  switch -- $kind {
    spacing {
      assign_ndr -ndr crosstalk_trial_spacing -net $net
    }
    layer {
      set_net_routing -layers M6-M7 [get_nets [escaped $net]]
    }
    repeater - source {
      set xs {}
      set ys {}
      foreach iterm [[$block findNet $net] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {$kind eq "source" && $inst ne "port"} {
        lassign [[$inst findITerm $pin] getAvgXY] found x y
      } else {
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      }
      set buffer [insert_buffer -buffer_cell $::cure_buffer -net [get_nets [escaped $net]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name crosstalk_cure -net_name crosstalk_cure]
      detailed_placement
      set touched [signal_nets_of [$block findInst [get_name $buffer]]]
    }
    stronger {
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        end_trial -undo
        if {$kept} {
          $inst setDoNotTouch 1
        }
        return {}
      }
      replace_cell [get_cells [escaped [$inst getName]]] $master
      detailed_placement
      set touched [signal_nets_of $inst]
    }
  }
  clear_wires $touched
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER -verbose 0
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  set result [both_slacks $net $delay]
  end_trial -undo
  if {$kept} {
    $inst setDoNotTouch 1
  }
  return $result
}

set cure_results [dict create]
if {[dict size $tried]} {
  create_ndr -name crosstalk_trial_spacing -spacing *2
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  dict for {net check} $tried {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    dict set cure_results $net base [both_slacks $net $delay]
    foreach kind $cure_kinds {
      set skip [expr {($kind eq "layer" && [dict get $net_info $net layer] in {M6 M7})
                      || ($kind in {source stronger} && [lindex [driver_of $net] 0] eq "port")}]
      dict set cure_results $net $kind [expr {$skip ? {} : [try_cure $kind $net $delay]}]
      puts "crosstalk: $net $kind [dict get $cure_results $net $kind]"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $report w]
puts $channel "crosstalk: $::env(STAGE_INPUT)"
puts $channel "tool        [string trim [exec [info nameofexecutable] -version]]"
puts $channel "parasitics  $parasitics_text"
puts $channel "crosstalk   set_signoff_aim $aim_options"
puts $channel "nets        [join [lmap class $classes { format "%s %d" [dict get $class_title $class] [dict get $class_size $class] }] {, }]"
puts $channel ""

puts $channel "1 Worst slack by scene, ps, and endpoints that fail"
puts $channel ""
puts $channel [format "%-10s %-22s %9s %9s %8s %8s" scene timing setup hold "setup<0" "hold<0"]
foreach scene $scene_names {
  foreach timing $timings {
    puts $channel [format "%-10s %-22s %9.2f %9.2f %8d %8d" $scene [dict get $timing_title $timing] \
      [dict get $slacks $timing $scene max] [dict get $slacks $timing $scene min] \
      [dict get $slacks $timing $scene max_count] [dict get $slacks $timing $scene min_count]]
  }
}
puts $channel ""

puts $channel "2 Nets that the noise cures would buffer or resize, by class"
puts $channel ""
puts $channel [format "%-18s %7s   %-30s   %-30s" "" "" "cures without the aim" "cures under crosstalk"]
puts $channel [format "%-18s %7s   %9s %9s %10s   %9s %9s %10s" class nets buffered resized "new cells" buffered resized "new cells"]
foreach class [concat $classes all] {
  set row [list [expr {$class eq "all" ? "all" : [dict get $class_title $class]}] \
    [expr {$class eq "all" ? [tcl::mathop::+ {*}[dict values $class_size]] : [dict get $class_size $class]}]]
  foreach timing {plain crosstalk} {
    set counts {buffered 0 resized 0}
    dict for {name kind} [dict get $trials $timing cured] {
      if {$class eq "all" || [class_of $name] eq $class} {
        dict incr counts $kind
      }
    }
    set buffers [expr {$class eq "all" ? [dict get $trials $timing added] : [value [dict get $trials $timing buffers] $class]}]
    lappend row [dict get $counts buffered] [dict get $counts resized] $buffers
  }
  puts $channel [format "%-18s %7d   %9d %9d %10d   %9d %9d %10d" {*}$row]
  if {$class eq "other"} {
    set row [list "  into partitions" [dict size $into_partition]]
    foreach timing {plain crosstalk} {
      set counts {buffered 0 resized 0}
      dict for {name kind} [dict get $trials $timing cured] {
        if {[dict exists $into_partition $name]} {
          dict incr counts $kind
        }
      }
      lappend row [dict get $counts buffered] [dict get $counts resized] -
    }
    puts $channel [format "%-18s %7d   %9d %9d %10s   %9d %9d %10s" {*}$row]
  }
}
puts $channel ""

puts $channel "3 Failing endpoints under crosstalk, by register"
puts $channel ""
set groups [dict create]
foreach row $compared {
  dict incr groups "[dict get $row scene] [dict get $row check] [register_of [dict get $row endpoint]]"
}
puts $channel [format "%-10s %-6s %-44s %6s" scene check register ends]
foreach scene $scene_names {
  foreach check {setup hold} {
    foreach key [lsort -dictionary [dict keys $groups "$scene $check *"]] {
      puts $channel [format "%-10s %-6s %-44s %6d" {*}$key [dict get $groups $key]]
    }
  }
}
puts $channel ""

puts $channel "4 Worst failing endpoints, the same path timed plain and under crosstalk, ps"
puts $channel ""
puts $channel "The data and clock columns split the change of slack; the worst net is the one"
puts $channel "on which crosstalk adds most to the path."
puts $channel ""
puts $channel [format "%-10s %-6s %-42s %8s %9s %8s %6s  %s" scene check endpoint plain crosstalk data clock \
  "worst net (ps)"]
foreach scene $scene_names {
  foreach check {setup hold} {
    set rows [lmap row $compared {
      expr {[dict get $row scene] eq $scene && [dict get $row check] eq $check ? $row : [continue]}
    }]
    set rows [lsort -command {apply {{a b} {
      expr {[dict get $a crosstalk] < [dict get $b crosstalk] ? -1 : [dict get $a crosstalk] > [dict get $b crosstalk]}
    }}} $rows]
    foreach row [lrange $rows 0 [expr {$listed - 1}]] {
      set worst_net -
      set worst_harm 0.0
      foreach {net harm} [dict get $row harms] {
        if {$harm > $worst_harm} {
          set worst_net $net
          set worst_harm $harm
        }
      }
      puts $channel [format "%-10s %-6s %-42s %8.2f %9.2f %8.2f %6.2f  %s (%.1f)" $scene $check \
        [dict get $row endpoint] [dict get $row plain] [dict get $row crosstalk] [dict get $row data] \
        [dict get $row clock] $worst_net $worst_harm]
    }
    if {[llength $rows] > $listed} {
      puts $channel "           and [expr {[llength $rows] - $listed}] more"
    }
    if {[llength $rows]} {
      puts $channel ""
    }
  }
}
if {[llength $unmatched]} {
  puts $channel "paths not found again without crosstalk: [llength $unmatched]"
  foreach item $unmatched {
    puts $channel "  $item"
  }
  puts $channel ""
}

puts $channel "5 Nets that add $least_delta ps or more to a failing path"
puts $channel ""
puts $channel "The wire and coupled capacitance come from the parasitics, the push is the most"
puts $channel "that crosstalk adds on the net in one failing path (ps), the ends are the failing"
puts $channel "paths through it, one a scene, and the tool's cure is what its noise cures do to"
puts $channel "the net under crosstalk."
puts $channel ""
set by_class [dict create]
dict for {net info} $net_info {
  dict incr by_class "[dict get $info class] [dict get $info cure]"
}
puts $channel [format "%-18s %6s %9s %9s %9s" class nets buffered resized none]
foreach class $classes {
  set counts [lmap cure {buffered resized none} { value $by_class "$class $cure" }]
  puts $channel [format "%-18s %6d %9d %9d %9d" [dict get $class_title $class] [tcl::mathop::+ {*}$counts] {*}$counts]
}
puts $channel ""
puts $channel [format "%-22s %-9s %6s %-5s %-12s %6s %6s %-24s %6s %5s %-8s %s" net class length layer driver \
  wire coupled "largest neighbour" push ends tool where]
set nets_file [open $detail.nets.tsv w]
puts $nets_file [join {net class length_um layer driver wire_ff coupled_ff neighbour neighbour_ff push_ps
  failing_ends tool_cure where} \t]
set row_count 0
dict for {net info} $net_info {
  dict with info {
    puts $nets_file [join [list $net $class [format %.1f $length] $layer $driver $wire $coupled $neighbour $most \
      [format %.1f $harm] $ends $cure $where] \t]
    if {[incr row_count] <= 2 * $listed} {
      puts $channel [format "%-22s %-9s %6.1f %-5s %-12s %6.2f %6.2f %-24s %6.1f %5d %-8s %s" $net $class \
        $length $layer [regsub {_ASAP7_75t_} $driver _] $wire $coupled "$neighbour [format %.2f $most]" $harm \
        $ends $cure $where]
    }
  }
}
if {[dict size $net_info] > 2 * $listed} {
  puts $channel "and [expr {[dict size $net_info] - 2 * $listed}] more in [file tail $detail].nets.tsv"
}
close $nets_file
puts $channel ""

puts $channel "6 Cures tried on the leading nets, worst slack through the net's driver, ps"
puts $channel ""
puts $channel "Each cure is laid in a trial and taken back: the net with twice the spacing,"
puts $channel "on M6-M7, with a $cure_buffer midway or at its driver, or with its driver at x4."
puts $channel "The figures are timed under crosstalk on the layout tool's own extraction; the"
puts $channel "plain figure of the top as routed is given for reference."
puts $channel ""
puts $channel [format "%-22s %-9s %-6s %6s %8s %9s  %s" net class check push plain crosstalk \
  [join [lmap kind $cure_kinds { format %17s [dict get $cure_title $kind] }] ""]]
set cures_file [open $detail.cures.tsv w]
puts $cures_file [join [concat {net class check push_ps plain_ps crosstalk_ps} \
  [concat {*}[lmap kind $cure_kinds { list ${kind}_plain_ps ${kind}_crosstalk_ps }]]] \t]
dict for {net check} $tried {
  lassign [dict get $cure_results $net base] plain crosstalk
  set cells {}
  set fields [list $net [class_of $net] $check [format %.1f [dict get $net_info $net harm]] $plain $crosstalk]
  foreach kind $cure_kinds {
    set result [dict get $cure_results $net $kind]
    lappend cells [format %17s [expr {$result eq "" ? "-" : [format %.2f [lindex $result 1]]}]]
    lappend fields {*}[expr {$result eq "" ? {- -} : $result}]
  }
  puts $channel [format "%-22s %-9s %-6s %6.1f %8.2f %9.2f  %s" $net [class_of $net] $check \
    [dict get $net_info $net harm] $plain $crosstalk [join $cells ""]]
  puts $cures_file [join $fields \t]
}
close $cures_file
close $channel

set paths_file [open $detail.paths.tsv w]
puts $paths_file [join {scene check endpoint plain_ps crosstalk_ps data_ps clock_ps nets} \t]
foreach row $compared {
  puts $paths_file [join [list [dict get $row scene] [dict get $row check] [dict get $row endpoint] [dict get $row plain] \
    [dict get $row crosstalk] [dict get $row data] [dict get $row clock] \
    [join [lmap {net harm} [dict get $row harms] { format %s:%.1f $net $harm }] " "]] \t]
}
close $paths_file

puts "crosstalk: report written to $report"
foreach scene $scene_names {
  puts [format "crosstalk: %-9s setup %8.2f plain %8.2f crosstalk, hold %8.2f plain %8.2f crosstalk ps" $scene \
    [dict get $slacks plain $scene max] [dict get $slacks crosstalk $scene max] \
    [dict get $slacks plain $scene min] [dict get $slacks crosstalk $scene min]]
}
if {[llength $unmatched]} {
  error "crosstalk: [llength $unmatched] failing paths not found again without crosstalk"
}

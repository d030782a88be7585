# ============================================================================
# eco.tcl : repair in place on the routed database
# ============================================================================

# Sourced by each level's eco.tcl once its corners and modes are loaded.
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_HOLD_FLOOR and ECO_ROUNDS come from
# the level's settings, and ECO_CROSSTALK_ROUNDS where it has a crosstalk
# round. A level may define eco_first_repair, run once at the start of the
# first round, and eco_last_report, whose lines go into the change list.

set change_file $reports/eco_changes.rpt
set extract_script [file join [file dirname [info script]] extract.tcl]
if {![info exists ::hold_repair_options]} {
  set ::hold_repair_options {}
}

proc eco_masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc eco_figures {} {
  list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc eco_line {channel label figures} {
  lassign $figures setup hold slew capacitance fanout
  puts $channel [format "%-8s setup %8.1f ps   hold %8.1f ps   slew %4d   capacitance %4d   fanout %4d" \
    $label $setup $hold $slew $capacitance $fanout]
}

# ----------------------------------------------------------------------------
# Timing on the extracted wires, as sign-off sees it
# ----------------------------------------------------------------------------
# The wires are extracted by the open extractor that sign-off runs. The
# layout tool's own extraction gave 9% more capacitance on the median net of
# the top, and read hold up to 4.7 ps better than sign-off at the SRAM inputs.
proc eco_extract {file {coupling 0}} {
  set def [file rootname $file].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $file
  exec $::env(EXTRACT_TOOL) -threads 4 -exit -no_splash -log [file rootname $file].log \
    $::extract_script > /dev/null 2>@1
  if {![file exists $file] || [file size $file] == 0} {
    error "eco: no parasitics in $file"
  }
  if {$coupling} {
    read_spef -keep_capacitive_coupling $file
  } else {
    read_spef $file
  }
  file delete $def
}

proc eco_scenes {label} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend lines [format "%-8s %-10s setup %8.1f ps   hold %8.1f ps" $label $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  return [join $lines \n]
}

eco_extract $reports/eco_before.spef
set before [eco_figures]
set scenes_before [eco_scenes before]
set masters_before [eco_masters]

# ----------------------------------------------------------------------------
# Repair: slew, capacitance and fanout, then setup and hold, each only where
# it misses. A repair pass also takes the wires off nets it tries and takes
# back, so it never runs on a design that meets its margins. Hold repaired
# on estimated wires can come out of routing several picoseconds short, so a
# second round runs where hold is left under ECO_HOLD_FLOOR.
# ----------------------------------------------------------------------------
# One round: repairs where the figures miss the margins, new and resized
# cells legalized with the rest held, their nets routed again, and the wires
# extracted. Returns the figures after it.
proc eco_round {figures setup_margin hold_margin coupling} {
  lassign $figures setup hold slew capacitance fanout
  set masters_round [eco_masters]
  global_route -start_incremental

  # A level's own repair on the extracted wires (eco_first_repair), once,
  # ahead of the others
  if {[llength [info commands ::eco_first_repair]] && ![info exists ::eco_first_repair_done]} {
    set ::eco_first_repair_done 1
    ::eco_first_repair
  }
  # Under the crosstalk estimate, slews are left to the plain rounds
  if {!$coupling} {
    if {[info exists ::ECO_SLEW_MARGIN]} {
      repair_design -slew_margin $::ECO_SLEW_MARGIN
    } elseif {$slew + $capacitance + $fanout > 0} {
      repair_design
    }
  }
  # Crosstalk misses are cured by sizing alone: with buffering, a second
  # round once added 1,370 buffers and took the top past its utilization
  if {$setup < $setup_margin && $coupling} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
  } elseif {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  }

  # Changes of this round
  set masters_after [eco_masters]
  set round_added {}
  set round_resized {}
  dict for {name master} $masters_after {
    if {![dict exists $masters_round $name]} {
      lappend round_added [list $name $master]
    } elseif {[dict get $masters_round $name] ne $master} {
      lappend round_resized [list $name [dict get $masters_round $name] $master]
    }
  }
  set changed [expr {[llength $round_added] + [llength $round_resized]}]
  puts [format "eco: round of %d added and %d resized cells, %s" [llength $round_added] [llength $round_resized] \
    [expr {$coupling ? "under the crosstalk estimate" : "on plain timing"}]]

  # New and resized cells are legalized with the rest held where they stand
  if {$changed} {
    set moved {}
    foreach item [concat $round_added $round_resized] {
      lappend moved [lindex $item 0]
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }

  # Touched nets lose their wires and are routed again
  foreach item [concat $round_added $round_resized] {
    foreach iterm [[[ord::get_db_block] findInst [lindex $item 0]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $::touched [$net getName]] < 0} {
        lappend ::touched [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [lsearch -exact $::touched [$net getName]] < 0} {
      lappend ::touched [$net getName]
    }
  }
  global_route -end_incremental
  if {[llength $::touched]} {
    detailed_route -output_drc $::reports/eco_drc.rpt \
      -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER
  }

  eco_extract $::reports/eco_after.spef $coupling
  return [eco_figures]
}

set figures $before
set added {}
set resized {}
set removed {}
set touched {}
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  if {$round > 1 && [lindex $figures 1] >= $ECO_HOLD_FLOOR} {
    break
  }
  set figures [eco_round $figures $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN 0]
}

# ----------------------------------------------------------------------------
# Crosstalk: where a hook gives the commands that turn the layout tool's
# estimate of switching neighbours on and off, paths that fail under it get
# up to ECO_CROSSTALK_ROUNDS more rounds, and the figures are kept before
# and after them
# ----------------------------------------------------------------------------
set crosstalk_before {}
set crosstalk_after {}
if {[info exists ::crosstalk_timing] && [info exists ECO_CROSSTALK_ROUNDS]} {
  eco_extract $reports/eco_after.spef 1
  eval [lindex $::crosstalk_timing 0]
  set crosstalk_before [eco_figures]
  set crosstalk_after $crosstalk_before
  for {set round 1} {$round <= $ECO_CROSSTALK_ROUNDS} {incr round} {
    if {[lindex $crosstalk_after 0] >= 0 && [lindex $crosstalk_after 1] >= 0} {
      break
    }
    set crosstalk_after [eco_round $crosstalk_after 0 0 1]
  }
  eval [lindex $::crosstalk_timing 1]
  eco_extract $reports/eco_after.spef 0
  set figures [eco_figures]

  # The crosstalk rounds route again nets that plain timing had passed, so a
  # last plain round mends what they left under the floor
  lassign $figures setup hold slew capacitance fanout
  if {$setup < 0 || $hold < $ECO_HOLD_FLOOR || $slew + $capacitance + $fanout > 0} {
    set figures [eco_round $figures $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN 0]
  }
}
set after $figures

# A level's own report on the figures after every round (eco_last_report),
# lines for the change list
set level_report {}
if {[llength [info commands ::eco_last_report]]} {
  set level_report [::eco_last_report]
}

# Changes over every round against the routed database
set masters_after [eco_masters]
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    lappend added [list $name $master]
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend resized [list $name [dict get $masters_before $name] $master]
  }
}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    lappend removed [list $name $master]
  }
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
set channel [open $change_file w]
puts $channel "ECO on the routed $::env(DESIGN), every mode and corner loaded"
puts $channel "margins  setup $ECO_SETUP_MARGIN ps, hold $ECO_HOLD_MARGIN ps"
eco_line $channel before $before
eco_line $channel after $after
if {[llength $crosstalk_before]} {
  eco_line $channel "xt before" $crosstalk_before
  eco_line $channel "xt after" $crosstalk_after
}
puts $channel $scenes_before
puts $channel [eco_scenes after]
if {$level_report ne ""} {
  puts $channel $level_report
}
puts $channel [format "changes  %d added, %d resized, %d removed, %d nets routed again" \
  [llength $added] [llength $resized] [llength $removed] [llength $touched]]
foreach item $added {
  puts $channel "added    [lindex $item 0] [lindex $item 1]"
}
foreach item $resized {
  puts $channel "resized  [lindex $item 0] [lindex $item 1] -> [lindex $item 2]"
}
foreach item $removed {
  puts $channel "removed  [lindex $item 0] [lindex $item 1]"
}
foreach name $touched {
  puts $channel "rerouted $name"
}
close $channel
puts [format "eco: %d added, %d resized, %d removed, %d nets routed again; setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [llength $added] [llength $resized] [llength $removed] [llength $touched] \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
if {[llength $crosstalk_before]} {
  puts [format "eco: with crosstalk, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [lindex $crosstalk_before 0] [lindex $crosstalk_after 0] [lindex $crosstalk_before 1] [lindex $crosstalk_after 1]]
}

# A repair that leaves a miss worse than it found it stops the flow
foreach index {0 1} kind {setup hold} {
  set old [lindex $before $index]
  set new [lindex $after $index]
  if {$new < 0 && $new < $old} {
    error "eco: $kind slack fell from $old to $new ps"
  }
}
foreach index {2 3 4} kind {slew capacitance fanout} {
  if {[lindex $after $index] > [lindex $before $index]} {
    error "eco: $kind violations rose from [lindex $before $index] to [lindex $after $index]"
  }
}

save_stage eco

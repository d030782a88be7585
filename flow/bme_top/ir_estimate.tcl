# ============================================================================
# ir_estimate.tcl : static IR drop of the top at its feed points
# ============================================================================

set here [file dirname [info script]]
source $here/settings.tcl
if {[info exists ::env(IR_SETTINGS)]} {
  source $::env(IR_SETTINGS)
}
source $here/../common/load.tcl

set block [ord::get_db_block]
set supply_volts 0.7

# ----------------------------------------------------------------------------
# Grid: the one in the database, or rebuilt from grid.tcl for a trial
# ----------------------------------------------------------------------------
if {[info exists ::env(IR_REBUILD_GRID)] && $::env(IR_REBUILD_GRID)} {
  source $here/grid.tcl
  pdngen -ripup
  pdngen
  # A trial grid needs feed points of its own: write its DEF for the
  # generator, then run again with them
  if {[info exists ::env(IR_GRID_DEF)]} {
    write_def $::env(IR_GRID_DEF)
    exit
  }
}

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis. They
# take M7's sheet resistance (0.401 ohm a square), as sign-off does.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01
}
foreach layer {M5 M6 M7 M8 M9} {
  puts [format "ir: %s %.3f ohm a square" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# IR_POWER is a table of instance and total watts, as sign-off writes it
# (power/instances.tsv); without it the tool's own vectorless figures stand.
# IR_MACRO_MW adds milliwatts to every instance of a macro cell.
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : {}}]
set watts [dict create]
if {[info exists ::env(IR_POWER)]} {
  set table [open $::env(IR_POWER)]
  gets $table header
  set total_column [lsearch [split $header "\t"] total_w]
  if {$total_column < 0} {
    error "ir: $::env(IR_POWER) has no total_w column"
  }
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields $total_column]
  }
  close $table
}
set added 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {![dict exists $watts $name] && ![dict exists $macro_mw $cell]} {
    continue
  }
  set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
  if {[dict exists $macro_mw $cell]} {
    set power [expr {$power + 1e-3 * [dict get $macro_mw $cell]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set added [expr {$added + $power}]
}
puts [format "ir: %.2f mW set on instances" [expr {1e3 * $added}]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The [power] block lists [layer, x, y] points for each net. Each becomes a
# source square (1.6 um unless IR_SOURCE_SIZE says) on the net's top layer.
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/bme_top.power.toml"}]
set source_size  [expr {[info exists ::env(IR_SOURCE_SIZE)] ? $::env(IR_SOURCE_SIZE) : 1.6}]
set channel [open $sources_file]
set text [read $channel]
close $channel

foreach net {VDD VSS} {
  # The list runs from its key to the bracket that closes it
  set start [regexp -inline -indices "sources\\.$net\\s*=\\s*\\\[" $text]
  if {$start eq ""} {
    error "ir: $sources_file has no sources.$net"
  }
  set depth 0
  for {set index [lindex $start 0 1]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\["} { incr depth }
    if {$char eq "\]"} { incr depth -1 }
    if {$depth == 0} { break }
  }
  set list_text [string range $text [lindex $start 0 1] $index]
  set points [regexp -all -inline {\[\s*"[^"]+"\s*,\s*[-0-9.eE+]+\s*,\s*[-0-9.eE+]+\s*\]} $list_text]
  if {[llength $points] == 0} {
    error "ir: sources.$net in $sources_file lists no point"
  }
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc $::reports/ir_$net.vsrc
  set channel [open $vsrc w]
  foreach point $points {
    regexp {\[\s*"[^"]+"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $point - x y
    puts $channel "$x, $y, $source_size, $volts"
  }
  close $channel
  puts "ir: $net fed at [llength $points] points"
  dict set vsrc_files $net $vsrc
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net {VDD VSS} {
  set voltages $::reports/ir_$net.voltage.csv
  analyze_power_grid -net $net -vsrc [dict get $vsrc_files $net] -voltage_file $voltages

  # Worst pin of a standard cell, and of a macro apart: the tool takes a
  # macro's current at one node, which overstates the drop at its pins.
  set channel [open $voltages]
  gets $channel
  set worst {cell {0.0 {}} macro {0.0 {}}}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name - - x y volts
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    set kind [expr {[dict exists $macros $name] ? "macro" : "cell"}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop [list $name $x $y]]
    }
  }
  close $channel
  foreach kind {cell macro} {
    lassign [dict get $worst $kind] drop where
    puts [format "ir: %s %s %.2f %% %.1f mV at %s (%s, %s)" $net $kind [expr {100.0 * $drop / $supply_volts}] \
      [expr {1e3 * $drop}] {*}$where]
  }
}

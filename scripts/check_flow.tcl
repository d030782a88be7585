# ============================================================================
# check_flow.tcl : constraints, macros and supplies of a placed stage
# ============================================================================

set here [file dirname [info script]]
source $here/../flow/common/load.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set file $reports/check_flow.setup.rpt
check_setup -verbose -unconstrained_endpoints > $file
set text [read [set channel [open $file]]]
close $channel
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $text -> count]} {
  lappend failures "$count unconstrained endpoints ($file)"
}

# ----------------------------------------------------------------------------
# Macros: placed and fixed, inside the core, apart from one another
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin on its net, every net on the grid
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins are unconnected"
}
# Before legalization the cells stand off their rows, so the grid alone is
# checked there
set grid_only [expr {[file rootname [file tail $::env(STAGE_INPUT)]] in {floorplan global}}]
foreach net {VDD VSS} {
  set options [expr {$grid_only ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net {*}$options -error_file $reports/check_flow.$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  error "check: [llength $failures] flow checks failed"
}
puts "check: constraints, [llength $macros] macros and supplies pass"

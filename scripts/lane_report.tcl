# ============================================================================
# lane_report.tcl : lane clock, capture skew and data window per lane
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set report [open $::env(REPORT) w]
set failures {}

proc line {args} {
  puts $::report [join $args]
}

proc capture {command} {
  with_output_to_variable text {uplevel #0 $command}
  return $text
}

proc judge {name value limit sense} {
  set ok [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  set bound [expr {$sense eq "max" ? "<=" : ">="}]
  line [format "%-40s %10.1f %3s %8.1f  %s" $name $value $bound $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    lappend ::failures $name
  }
}

# Early and late arrival at a pin of a transition (r or f) launched by the
# clock's edge (^ or v), or an empty list
proc arrival {pin clock edge transition} {
  set text [capture [list report_arrival $pin]]
  set pattern "\\($clock [string map {^ \\^} $edge]\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set times [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
  if {![string is double -strict [lindex $times 0]] || ![string is double -strict [lindex $times 1]]} {
    return {}
  }
  return $times
}

# Worst slack of the paths from the ports, from one full path report
proc port_slack {ports delay} {
  set text [capture [list report_checks -from $ports -path_delay $delay -digits 3]]
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no $delay path from the lane's ports: $text"
  }
  return [list $slack $text]
}

line "Lane report of bme_top, flat, with its four bme_chain partitions"
line [format "%-16s %s" corner $corner]
line [format "%-16s %s" parasitics $::env(PARASITICS)]
line [format "%-16s %s" constraints "$::env(SDC_FILE) (5% early and late derates on cells and nets)"]
line [format "%-16s %s" "clock tree" [expr {$::clock_tree_built ? "built, clocks propagated" : "not built, clocks ideal"}]]
line ""
line "Insertion is the late arrival of the capturing edge at each capture flop,"
line "less that edge's time at the lane clock pin. The data arrival is the late"
line "arrival at each capture flop's D pin, less the input delay, over both"
line "capture flops of each of the 25 pins. Capture slack is taken against the"
line "window that the constraints give (valid 330 ps either side of each edge at"
line "the pin), with the duty-cycle error as uncertainty on half-cycle paths."

set period [get_property [get_clocks lane_clk0] period]
set header [format "%-5s %6s %10s %10s %8s %10s %10s %10s" lane flops "insert min" "insert max" skew spread setup hold]
set rows {}
set paths {}

for {set lane 0} {$lane < 4} {incr lane} {
  set clock lane_clk$lane
  set ports [get_ports "lane_data${lane}\[*\] lane_frame$lane"]
  if {[llength $ports] != 25} {
    error "lane $lane has [llength $ports] data ports, not 25"
  }

  # Capture flops: the registers that the lane's data pins reach
  set flops {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      dict set flops [get_full_name $cell] $cell
    }
  }

  # Clock insertion at the capture flops, each at its own active edge
  set latencies {}
  set arrivals {}
  dict for {name cell} $flops {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set falling [string match "SDFL*" [get_property $cell ref_name]]
    if {$falling} {
      set times [arrival $clock_pin $clock v f]
      set edge [expr {$period / 2.0}]
    } else {
      set times [arrival $clock_pin $clock ^ r]
      set edge 0.0
    }
    if {![llength $times]} {
      error "$clock does not reach $name upright"
    }
    lappend latencies [expr {[lindex $times 1] - $edge}]

    # Data arrival from the rising-edge input delay, less that delay
    set data_pin [get_pins -of_objects $cell -filter "name == D"]
    set rise [arrival $data_pin $clock ^ r]
    set fall [arrival $data_pin $clock ^ f]
    if {![llength $rise] || ![llength $fall]} {
      error "no data arrival from the $clock input delay at $name/D"
    }
    lappend arrivals [expr {max([lindex $rise 1], [lindex $fall 1]) - 687.0}]
  }
  if {[dict size $flops] != 50} {
    lappend failures "lane $lane capture flops"
    line "lane $lane: [dict size $flops] capture flops found, not 50  FAIL"
  }

  set insert_min [tcl::mathfunc::min {*}$latencies]
  set insert_max [tcl::mathfunc::max {*}$latencies]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lassign [port_slack $ports max] setup setup_path
  lassign [port_slack $ports min] hold hold_path
  lappend rows [list $lane [dict size $flops] $insert_min $insert_max [expr {$insert_max - $insert_min}] $spread $setup $hold]
  lappend paths $lane $setup_path $hold_path
}

# ----------------------------------------------------------------------------
# Table and targets
# ----------------------------------------------------------------------------
line ""
line "Lanes at $corner (ps):"
line $header
foreach row $rows {
  line [format "%-5s %6d %10.1f %10.1f %8.1f %10.1f %10.1f %10.1f" {*}$row]
}

line ""
line "Targets:"
foreach row $rows {
  lassign $row lane flops insert_min insert_max skew spread setup hold
  if {$::clock_tree_built} {
    judge "lane $lane clock insertion" $insert_max 350 max
    judge "lane $lane capture skew" $skew 30 max
  }
  judge "lane $lane data arrival spread" $spread 60 max
  judge "lane $lane capture setup slack" $setup 0 min
  judge "lane $lane capture hold slack" $hold 0 min
}
if {!$::clock_tree_built} {
  line "lane clock insertion and skew: no clock tree to measure  FAIL"
  lappend failures "lane clock insertion and skew"
}

foreach {lane setup_path hold_path} $paths {
  line ""
  line "# [string repeat - 76]"
  line "# Lane $lane: worst capture setup and hold paths"
  line "# [string repeat - 76]"
  puts $report $setup_path
  puts $report $hold_path
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
line ""
line "lane report $corner: $verdict"
close $report
puts "lane report $corner: $verdict[expr {[llength $failures] ? " ([join $failures {, }])" : ""}]"
if {[llength $failures]} {
  exit 1
}

# ============================================================================
# check_handoff.tcl : one hand-off mode and corner against sign-off
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set handoff   $::env(HANDOFF_DIR)
set cells     $::env(CELLS_DIR)
set signoff   $::env(SIGNOFF_DIR)
set tolerance $::env(TOLERANCE_PS)
set sides     {setup hold}

set report [open $::env(REPORT) w]
set failures {}

proc line {args} {
  puts $::report [join $args]
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "check handoff: $file is missing or empty"
  }
  return $file
}

# ----------------------------------------------------------------------------
# Libraries of the corner, the SRAMs and, at the top, the partition's view
# of the same corner and mode
# ----------------------------------------------------------------------------
# The sequential cells are those that the hand-off's script derives from the
# kit, unless CELLS_DIR names the kit's own to count what they leave untimed
set loaded {}
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  set sequential [need $cells/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  read_liberty $sequential
  lappend loaded $sequential
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# In func mode the top reads the partition's merged view, as at sign-off.
# The functional view alone has no arc to scan_out, which would leave the
# top's flops that take it on SI unconstrained. In shift mode it reads the
# shift view, since the merged view checks lane_data against lane_clk,
# which carries no clock in that mode.
if {$level eq "bme_top"} {
  set partition_view [need $::env(CHAIN_HANDOFF_DIR)/bme_chain_$corner[expr {$mode eq "shift" ? "_shift" : ""}].lib]
  read_liberty $partition_view
  lappend loaded $partition_view
}

# ----------------------------------------------------------------------------
# Netlist, the mode's constraints alone, parasitics
# ----------------------------------------------------------------------------
set netlist [need $handoff/$level.v]
set sdc     [need $handoff/$level.$mode.$corner.sdc]
set spef    [need $handoff/$level.spef]
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef
lappend loaded $netlist $sdc $spef

# Every net with a load must take its wires from the file. Outputs that
# drive nothing (adders' unused carries) have no wire to annotate.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> listed unannotated_text partial partial_text]} {
  error "check handoff: cannot read the parasitic annotation report: $annotation"
}
set unannotated 0
set unloaded 0
foreach name [split [string trim $unannotated_text] \n] {
  set name [string trim $name]
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "check handoff: unannotated driver $name is not in the netlist"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded != $listed} {
  error "check handoff: $listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and ports without a delay
# ----------------------------------------------------------------------------
# check_setup prints a count line and the names for each kind, and nothing
# when the design is clean. Any other text fails the check, so that a
# message of a new kind is never read as zero. A port that carries a
# forwarded clock (axi_clk_out) takes no output delay and is left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc setup_names {option kind} {
  set text [string trim [capture [list check_setup -verbose $option]]]
  if {$text eq ""} {
    return {}
  }
  set lines [split $text \n]
  if {![regexp "^Warning: There (?:is|are) (\\d+) $kind\\.\$" [lindex $lines 0] -> count]
      || [llength $lines] != $count + 1} {
    error "check handoff: unread check_setup $option output: $text"
  }
  set names {}
  foreach name [lrange $lines 1 end] {
    if {[string trim $name] ni $::clock_ports} {
      lappend names [string trim $name]
    }
  }
  return $names
}
set unconstrained_names [setup_names -unconstrained_endpoints "unconstrained endpoints?"]
set unconstrained   [llength $unconstrained_names]
set no_input_delay  [llength [setup_names -no_input_delay "input ports? missing set_input_delay"]]
set no_output_delay [llength [setup_names -no_output_delay "output ports? missing set_output_delay"]]

# ----------------------------------------------------------------------------
# Worst slack against sign-off's figure and its path report
# ----------------------------------------------------------------------------
set json [read [set channel [open [need $signoff/report.json]]]]
close $channel

proc signoff_slack {side} {
  set key ${side}_slack_${::mode}_${::corner}_ns
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $::json -> figure]} {
    error "check handoff: $key is not in $::signoff/report.json"
  }
  set path_report [need $::signoff/timing/$::mode/$::corner/$side.rpt]
  set channel [open $path_report]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $channel]]
  close $channel
  if {![llength $slacks]} {
    error "check handoff: no slack in $path_report"
  }
  set worst [tcl::mathfunc::min {*}[lmap {all value} $slacks {set value}]]

  # The path report gives 0.1 ps, the figure 1 fs
  if {abs($worst - $figure) > 0.00005 + 1e-9} {
    error "check handoff: $path_report gives $worst ns, report.json $figure ns"
  }
  return [expr {$figure * 1000}]
}

set delay_of {setup max hold min}
set slack_rows {}
foreach side $sides {
  set here  [worst_slack -[dict get $delay_of $side]]
  set there [signoff_slack $side]
  set gap   [expr {$here - $there}]
  lappend slack_rows [list $side $here $there $gap]
  if {abs($gap) > $tolerance} {
    lappend failures "$side slack $here ps against sign-off's $there ps"
  }
}
foreach {name count} [list "unconstrained endpoints" $unconstrained "inputs without delay" $no_input_delay \
                           "outputs without delay" $no_output_delay "unannotated drivers" $unannotated \
                           "partially annotated drivers" $partial] {
  if {$count != 0} {
    lappend failures "$count $name"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
line "Hand-off check of $level, mode $mode, corner $corner"
line ""
foreach file $loaded {
  line [format "%-13s %s" loaded $file]
}
line [format "%-13s %s" "sign-off" $signoff/report.json]
line ""
line [format "%-30s %8d" "unconstrained endpoints" $unconstrained]
line [format "%-30s %8d" "inputs without delay" $no_input_delay]
line [format "%-30s %8d" "outputs without delay" $no_output_delay]
line [format "%-30s %8d" "unannotated drivers" $unannotated]
line [format "%-30s %8d" "partially annotated drivers" $partial]
line [format "%-30s %8d" "drivers without a load" $unloaded]
line ""
line [format "%-6s %10s %10s %9s %10s" side "hand-off" "sign-off" gap tolerance]
foreach row $slack_rows {
  lassign $row side here there gap
  line [format "%-6s %10.3f %10.3f %9.4f %10.3f" $side $here $there $gap $tolerance]
}
line ""
foreach side $sides {
  line [capture [list report_checks -path_delay [dict get $delay_of $side] -format full_clock_expanded -digits 3]]
}
close $report

set slack_text [join [lmap row $slack_rows {format "%s %.3f ps (sign-off %.3f)" {*}[lrange $row 0 2]}] ", "]
set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "pass"}]
puts "check handoff: $level $mode $corner, $unconstrained unconstrained, $slack_text: $verdict"
if {[llength $failures]} {
  exit 1
}

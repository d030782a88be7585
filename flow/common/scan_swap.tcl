# ============================================================================
# scan_swap.tcl : replace functional flops with scan flops in place
# ============================================================================

# Each DFFHQN becomes SDFH and each DFFLQN becomes SDFL of the same drive and
# threshold. A DFFHQN behind a clock inverter captures on the falling edge:
# it becomes SDFL on the inverter's input, and an inverter left without
# loads is removed. SE goes to the scan_en port and SI to the flop's own D
# net until the chains are stitched. Flops whose names match SCAN_EXCLUDE
# (synchronizers, the clock divider) stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_master {name edge} {
  if {![regexp {^DFF[HL]QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return ""
  }
  return [$::db findMaster SDF${edge}${drive}_${suffix}]
}

proc excluded {name} {
  set name [string map {\\ ""} $name]
  foreach pattern $::SCAN_EXCLUDE {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc clock_inverter {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
      if {[regexp {^INVx} [[$cell getMaster] getName]]} {
        return $cell
      }
    }
  }
  return ""
}

set swapped {SDFH 0 SDFL 0}
set skipped 0
set inverters {}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN} $master_name -> edge]} {
    continue
  }
  if {[excluded $name]} {
    incr skipped
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set inverter ""
  if {$edge eq "H"} {
    set inverter [clock_inverter $inst]
    if {$inverter ne ""} {
      set edge L
      set clock [[$inverter findITerm A] getNet]
      lappend inverters $inverter
    }
  }
  set master [scan_master $master_name $edge]
  if {$master eq "" || $master eq "NULL"} {
    error "no scan flop for $master_name ($name)"
  }

  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set group  [$inst getGroup]
  set scan [odb::dbInst_create $block $master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  # a fenced flop stays in its fence
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $data
  dict incr swapped SDF$edge
}

# Clock inverters that now drive nothing
set removed 0
foreach inverter [lsort -unique $inverters] {
  set net [[$inverter findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $net
    incr removed
  }
}

puts "scan swap: [dict get $swapped SDFH] SDFH, [dict get $swapped SDFL] SDFL, $skipped flops kept, $removed clock inverters removed"

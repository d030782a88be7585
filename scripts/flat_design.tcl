# ============================================================================
# flat_design.tcl : both levels linked flat, one corner, one mode
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)

# ----------------------------------------------------------------------------
# Libraries of the corner; the SRAMs have a typical view only
# ----------------------------------------------------------------------------
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Netlists: the partition's module stands in for its four instances
# ----------------------------------------------------------------------------
read_verilog $::env(CHAIN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bme_top

set partitions {u_chain0 u_chain1 u_chain2 u_chain3}

# ----------------------------------------------------------------------------
# Parasitics: the top's file, then the partition's once per instance
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(CHAIN_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# With the tree built, clocks are propagated and the port budgets take the
# mean register arrival of the flat design as their reference. Before the
# tree, clocks stay ideal and no insertion or skew can be measured.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Partition exceptions, one copy per instance
# ----------------------------------------------------------------------------
# The top's SDC carries none of the partition's own exceptions, so the
# partition's SDC of the mode is read here in an interpreter of its own. It
# keeps the clocks and the exceptions, with objects as {kind name} pairs,
# and drops the rest. A command it does not know stops the session.
proc read_partition_sdc {sdc} {
  set reader [interp create]
  $reader eval {
    set ::clocks {}
    set ::exceptions {}

    foreach kind {ports pins cells nets clocks} {
      proc get_$kind {args} [format {
        if {[llength $args] != 1} {
          error "get_%1$s $args: only plain names are carried into the flat design"
        }
        lmap name [lindex $args 0] { list %1$s $name }
      } $kind]
    }
    foreach command {all_inputs all_outputs all_registers all_clocks} {
      proc $command {args} [list list [list $command {}]]
    }

    proc create_clock {args} {
      set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
      foreach object [lindex $args end] {
        lassign $object kind port
        if {$kind ne "ports"} {
          error "create_clock $args: only clocks on ports are carried into the flat design"
        }
        dict set ::clocks $name $port
      }
    }
    foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load
                     set_timing_derate set_input_delay set_output_delay} {
      proc $command {args} {}
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      proc $command {args} [format {
        set frame [info frame -1]
        set where [expr {[dict exists $frame file]
                         ? "[file tail [dict get $frame file]]:[dict get $frame line]" : "?"}]
        lappend ::exceptions [list $where %s $args]
      } $command]
    }

    # Port budgets are dropped, so they may count from the clock edge
    rename source source_file
    proc source {file} {
      if {$file eq "/opt/signoff/sdc.tcl"} {
        proc at_mean_arrival {clock} { list -clock $clock }
        proc mean_clock_arrival {args} { return 0.0 }
        return
      }
      uplevel #0 [list source_file $file]
    }
  }
  try {
    $reader eval [list source $sdc]
    return [$reader eval {list $::clocks $::exceptions}]
  } on error message {
    error "[file tail $sdc] in the flat design: $message"
  } finally {
    interp delete $reader
  }
}

# Names as one SDC word
proc sdc_names {names} {
  expr {[llength $names] == 1 && [regexp {^[\w./]+$} [lindex $names 0]] ? [lindex $names 0] : "{[join $names]}"}
}

# One partition exception as a line of the flat design's SDC. A clock
# becomes the flat clock in clock_map. A port becomes a -through on the
# instance's pin, because a hierarchical pin is neither a startpoint nor an
# endpoint. Pins, cells and nets take the instance's name in front.
proc flat_exception {instance clock_map command options} {
  set words [list $command]
  set from_ports {}
  set points {}
  set to_ports {}
  set values {}
  for {set index 0} {$index < [llength $options]} {incr index} {
    set option [lindex $options $index]
    if {![regexp {^-(rise_|fall_)?(from|to|through)$} $option -> edge point]} {
      if {[regexp {^-[a-z]} $option]} {
        lappend words $option
      } else {
        lappend values $option
      }
      continue
    }
    set objects [lindex $options [incr index]]
    set kinds [lsort -unique [lmap object $objects { lindex $object 0 }]]
    set names [lmap object $objects { lindex $object 1 }]
    if {[llength $kinds] != 1} {
      error "$command $options: a list of mixed objects is not carried into the flat design"
    }
    switch -- $kinds {
      clocks {
        set flat [lmap name $names {
          if {![dict exists $clock_map $name]} {
            error "$command $options: clock $name has no counterpart at $instance"
          }
          dict get $clock_map $name
        }]
        lappend points "-$edge$point \[get_clocks [sdc_names $flat]\]"
      }
      ports {
        set pins [lmap name $names { string cat $instance/ $name }]
        if {![llength [get_pins -quiet $pins]]} {
          error "$command $options: no pin $pins in the flat design"
        }
        set through "-${edge}through \[get_pins [sdc_names $pins]\]"
        if {$point eq "to"} {
          lappend to_ports $through
        } else {
          lappend from_ports $through
        }
      }
      pins - cells - nets {
        set flat [lmap name $names { string cat $instance/ $name }]
        lappend points "-$edge$point \[get_$kinds [sdc_names $flat]\]"
      }
      default {
        error "$command $options: $kinds is not carried into the flat design"
      }
    }
  }
  join [concat $words $from_ports $points $to_ports $values]
}

# The partition's clocks map to the one flat clock at each instance's pin
set partition_sdc $::env(PARTITION_SDC)
lassign [read_partition_sdc $partition_sdc] partition_clocks partition_exceptions
set ::flat_exceptions {}
foreach instance $partitions {
  set clock_map {}
  dict for {name port} $partition_clocks {
    set flat [get_property [get_pins $instance/$port] clocks]
    if {[llength $flat] != 1} {
      error "$instance/$port carries [llength $flat] clocks in place of the partition's $name"
    }
    dict set clock_map $name [get_name $flat]
  }
  foreach exception $partition_exceptions {
    lassign $exception where command options
    set line [flat_exception $instance $clock_map $command $options]
    uplevel #0 $line
    lappend ::flat_exceptions $where $line
  }
}

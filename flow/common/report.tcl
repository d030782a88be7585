# ============================================================================
# report.tcl : timing and area summary after a stage
# ============================================================================

# Parasitics are estimated from the placement unless the caller has read or
# extracted them already (parasitics "keep")
proc report_stage {name {parasitics placement}} {
  set file $::reports/$name.rpt
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  report_design_area                                        > $file
  report_worst_slack -max -digits 1                        >> $file
  report_tns -digits 1                                     >> $file
  report_worst_slack -min -digits 1                        >> $file
  report_tns -min -digits 1                                >> $file
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  check_setup -verbose                                      > $::reports/$name.check_setup.rpt
  puts "$name: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  puts "$name: hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
}

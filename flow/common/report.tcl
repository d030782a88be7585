# ============================================================================
# report.tcl : timing and area summary after a stage
# ============================================================================

proc report_stage {name} {
  set file $::reports/$name.rpt
  estimate_parasitics -placement
  report_design_area                                        > $file
  report_worst_slack -max -digits 1                        >> $file
  report_tns -digits 1                                     >> $file
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  check_setup -verbose                                      > $::reports/$name.check_setup.rpt
  puts "$name: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

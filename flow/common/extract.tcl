# ============================================================================
# extract.tcl : parasitics of a routed DEF, as sign-off extracts them
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances of the platform's RC settings, in ohms per cut
set channel [open $platform/setRC.tcl]
set vias 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $channel
if {!$vias} {
  error "extract: no via resistance read from $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via layers, parasitics written to $::env(EXTRACT_SPEF)"

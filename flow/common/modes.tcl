# ============================================================================
# modes.tcl : a second constraint mode timed beside the functional one
# ============================================================================

# The stage's SDC becomes mode func, and each SDC in SECOND_MODES (a dict of
# mode name and file) gets a scene at every corner that the session loaded,
# so that repairs and reports see both modes.
proc add_timing_modes {modes} {
  set_mode func
  read_sdc -mode func $::env(SDC_FILE)
  dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
    foreach lib_corner $::corners {
      define_scene ${mode}_$lib_corner -mode $mode -liberty [dict get $::corner_libraries $lib_corner]
    }
  }
  set_mode func
  set_propagated_clock [all_clocks]
}

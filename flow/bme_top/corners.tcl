# ============================================================================
# corners.tcl : slow and fast scenes with the partition's own views
# ============================================================================

# The stage loads one corner. The others are added here with every library
# of their own corner, the partition's timing view included, because a
# partition timed at the fast corner by its slow view hides hold at the top.
proc define_corner_scenes {lib_corners} {
  set loaded [dict get $::corner_libraries $::corner]
  foreach lib_corner $lib_corners {
    set libraries {}
    foreach lib $loaded {
      set name [string map [list _${::corner}_ _${lib_corner}_ _${::corner}.lib _${lib_corner}.lib] [file tail $lib]]
      set path [file join [file dirname $lib] $name]
      if {$path ne $lib} {
        read_liberty $path
      }
      lappend libraries $path
    }
    dict set ::corner_libraries $lib_corner $libraries
  }
  foreach lib_corner $lib_corners {
    define_scene $lib_corner -liberty [dict get $::corner_libraries $lib_corner]
  }
  set ::corners $lib_corners
}

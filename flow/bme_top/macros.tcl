# ============================================================================
# macros.tcl : partition column, SRAM rows and bus stage fences
# ============================================================================

# Macros are found by instance name, whatever the wrappers around them
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# place_macro moves each macro by less than a track pitch, so that its pins
# lie on the routing tracks
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
set core_x1 [expr {$CORE_MARGIN + $core_width}]
set core_y1 [expr {$CORE_MARGIN + $core_height}]

# ----------------------------------------------------------------------------
# Partition column, u_chain0 northmost
# ----------------------------------------------------------------------------
set column_x0 [snap [expr {$core_x0 + $LANE_STRIP}] $SITE_WIDTH]
set column_x1 [expr {$column_x0 + $chain_width}]
set chain_boxes {}
set y [expr {$core_y1 - $BUS_STRIP}]
foreach {chain orient} $CHAINS {
  set y [expr {floor(($y - $chain_height) / $ROW_HEIGHT) * $ROW_HEIGHT + $CORE_MARGIN - floor($CORE_MARGIN / $ROW_HEIGHT) * $ROW_HEIGHT}]
  place_at [find_macro $chain] $column_x0 $y $orient
  dict set chain_boxes $chain [list $column_x0 $y $column_x1 [expr {$y + $chain_height}]]
  set y [expr {$y - $CHAIN_CHANNEL}]
}

# ----------------------------------------------------------------------------
# Covariance SRAM rows, flush with the north and south core edges
# ----------------------------------------------------------------------------
set east_x0 [expr {$column_x1 + $COLUMN_GAP}]
foreach {row names} $COV_ROWS {
  set y [expr {$row eq "north" ? $core_y1 - $sram_height : $core_y0}]
  lassign $names first second third
  set x [snap [expr {$east_x0 + $SRAM_CHANNEL}] $SITE_WIDTH]
  place_at [find_macro $first.*] $x $y R0
  set x [snap [expr {$x + $sram_width + $SRAM_BACK_GAP}] $SITE_WIDTH]
  place_at [find_macro $second.*] $x $y MY
  set x [snap [expr {$x + $sram_width + $SRAM_CHANNEL}] $SITE_WIDTH]
  place_at [find_macro $third.*] $x $y R0
}
set band_y0 [expr {$core_y0 + $sram_height}]
set band_y1 [expr {$core_y1 - $sram_height}]

# ----------------------------------------------------------------------------
# Codebook and score SRAMs at the east end of the middle band
# ----------------------------------------------------------------------------
set band_master [[ord::get_db] findMaster fakeram7_256x32]
set band_width  [microns [$band_master getWidth]]
set band_height [microns [$band_master getHeight]]
set y [expr {floor((($band_y0 + $band_y1 - $band_height) / 2) / $ROW_HEIGHT) * $ROW_HEIGHT}]
set x [expr {floor(($core_x1 - $EAST_MARGIN - 2 * $band_width - $BAND_SRAM_CHANNEL) / $SITE_WIDTH) * $SITE_WIDTH}]
foreach name $BAND_SRAMS {
  place_at [find_macro $name.*] $x $y R0
  set x [snap [expr {$x + $band_width + $BAND_SRAM_CHANNEL}] $SITE_WIDTH]
}

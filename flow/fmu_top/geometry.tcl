# Unit geometry from the partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partition master through its instances
set slice_master ""
foreach inst [$block getInsts] {
  if { [string match "u_slice_*" [$inst getName]] && [[$inst getMaster] isBlock] } {
    set slice_master [$inst getMaster]
  }
}
if { $slice_master eq "" } {
  utl::error FLW 201 "No partition instance u_slice_* found."
}
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Take the unit outline from the settings
set unit_width [expr { round($::env(TOP_UNIT_WIDTH) * $dbu) }]
set unit_height [expr { round($::env(TOP_UNIT_HEIGHT) * $dbu) }]
set site_width [expr { round(0.054 * $dbu) }]
set row_height [expr { round(0.27 * $dbu) }]
if { $unit_width % $site_width != 0 || $unit_height % $row_height != 0 } {
  utl::error FLW 202 "The unit outline is off the site and row grid."
}

# Check the east pair's column
# It must lie on a common multiple of the M5, M6 and M7 pitches, with the
# channel at least TOP_CHANNEL_WIDTH wide.
set align_x [expr { round(0.192 * $dbu) }]
set channel_min [expr { round($::env(TOP_CHANNEL_WIDTH) * $dbu) }]
set east_x [expr { $unit_width - $slice_width }]
if { $east_x % $align_x != 0 || $east_x - $slice_width < $channel_min } {
  utl::error FLW 203 [format "The east pair at x %.3f um is off the routing pitches or leaves a channel under %.3f um." \
    [expr { $east_x / double($dbu) }] $::env(TOP_CHANNEL_WIDTH)]
}

# Check the rows of both pairs
# A mirrored track at local y lands on y0 + H - y, so the south pair sits where
# y0 + H is twice the M6 track offset (0.016 um) modulo the pitch (0.064 um),
# and the north pair on an M6 pitch, with a spine of at least TOP_SPINE_HEIGHT.
set m6_pitch [expr { round(0.064 * $dbu) }]
set m6_offset [expr { round(0.016 * $dbu) }]
set south_y [expr { ((2 * $m6_offset - $slice_height) % $m6_pitch + $m6_pitch) % $m6_pitch }]
set spine_low [expr { $south_y + $slice_height }]
set spine_min [expr { round($::env(TOP_SPINE_HEIGHT) * $dbu) }]
set north_y [expr { $unit_height - $slice_height }]
if { $north_y % $m6_pitch != 0 || $north_y - $spine_low < $spine_min } {
  utl::error FLW 204 [format "The north pair at y %.3f um is off the M6 pitch or leaves a spine under %.3f um." \
    [expr { $north_y / double($dbu) }] $::env(TOP_SPINE_HEIGHT)]
}
set spine_high $north_y
set spine_mid [expr { ($spine_low + $spine_high) / 2 }]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc on_m6 { sbox } {
  if { ![$sbox isVia] } {
    return [expr { [[$sbox getTechLayer] getName] eq "M6" }]
  }
  set via [$sbox getBlockVia]
  if { $via eq "NULL" } {
    set via [$sbox getTechVia]
  }
  return [expr { "M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] }]
}

# Channel grid

source $::env(TOP_DIR)/geometry.tcl

# Take M6 out of the channel beside both pairs
# The packet bus crosses the unit on the partitions' free M6 tracks, and the
# core grid's short M6 straps there would cut them. The channel holds no cells,
# and its M5 and M7 straps stay joined through the spine's M6 straps and M8.
set doomed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox xMin] < $slice_width || [$sbox xMax] > $east_x || ![on_m6 $sbox] } {
        continue
      }
      set south [expr { [$sbox yMin] < $spine_low && [$sbox yMax] > $south_y }]
      set north [expr { [$sbox yMax] > $spine_high && [$sbox yMin] < $unit_height }]
      if { $south || $north } {
        lappend doomed $sbox
      }
    }
  }
}
set straps 0
foreach sbox $doomed {
  if { ![$sbox isVia] } {
    incr straps
  }
  odb::dbSBox_destroy $sbox
}
puts [format "Channel grid: removed %d M6 straps and %d vias to M6 between x %.3f and %.3f um" \
  $straps [expr { [llength $doomed] - $straps }] [um $slice_width] [um $east_x]]

source $::env(TOP_DIR)/floorplan_checks.tcl

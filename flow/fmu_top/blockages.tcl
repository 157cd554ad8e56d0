# Channel blockages and the M6 reservation

source $::env(TOP_DIR)/geometry.tcl

# Keep cells out of the channels between the west and east pairs
foreach {low high} [list 0 $spine_low $spine_high $unit_height] {
  set blockage [odb::dbBlockage_create $block $slice_width $low $east_x $high]
  puts [format "Channel blockage: %.3f to %.3f um by %.3f to %.3f um" \
    [um $slice_width] [um $east_x] [um $low] [um $high]]
}

# Cover every M6 track that a partition leaves free. Those tracks belong to the
# packet bus that crosses the unit, so no top wire may use them.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set reserved 0
foreach inst [$block getInsts] {
  if { ![string match "u_slice_*" [$inst getName]] } {
    continue
  }
  set bbox [$inst getBBox]
  set mirrored [expr { [$inst getOrient] eq "MX" }]
  set spans {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if { [$obstruction getTechLayer] ne $m6 } {
      continue
    }
    if { $mirrored } {
      lappend spans [list [expr { [$bbox yMax] - [$obstruction yMax] }] \
        [expr { [$bbox yMax] - [$obstruction yMin] }]]
    } else {
      lappend spans [list [expr { [$bbox yMin] + [$obstruction yMin] }] \
        [expr { [$bbox yMin] + [$obstruction yMax] }]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set previous_top ""
  foreach span $spans {
    lassign $span low high
    if { $previous_top ne "" && $low > $previous_top } {
      odb::dbObstruction_create $block $m6 [$bbox xMin] $previous_top [$bbox xMax] $low
      incr reserved
    }
    set previous_top $high
  }
}
if { $reserved == 0 } {
  utl::error FLW 230 "No free M6 track found over the partitions."
}
puts "M6 reservation: $reserved tracks covered over four partitions"

# Cover M6 in the channel beside both pairs too
# The free tracks run on across the channel from one partition to the other, and
# the grid keeps no M6 there, so the unit's router is kept off it as well.
foreach {low high} [list $south_y $spine_low $spine_high $unit_height] {
  odb::dbObstruction_create $block $m6 $slice_width $low $east_x $high
  puts [format "M6 reservation: channel covered from %.3f to %.3f um by %.3f to %.3f um" \
    [um $slice_width] [um $east_x] [um $low] [um $high]]
}

# Placement regions along the spine

source $::env(TOP_DIR)/geometry.tcl

proc guide { block name box patterns } {
  lassign $box x_low y_low x_high y_high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if { [string match $pattern $inst_name] } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if { $members == 0 } {
    utl::error FLW 290 "Region $name matches no instance."
  }
  puts [format "Region %s: %d cells between %.1f and %.1f um" $name $members [um $x_low] [um $x_high]]
}

set span [expr { round($::env(TOP_GUIDE_SPAN) * $dbu) }]
set middle [expr { $unit_width / 2 }]

# Keep intake, selector lookup and the register core at the west end, ahead of the west pair
# Left free, the register core spread east toward the counter macro (its COUNTER_HI register and
# gate to x = 292 um), and the tree builder then hung the key clock gate, the selector macro and the
# counter table's word gate on one leaf 270 um across, which made the register tree 48 ps later and
# the trunk to the partitions with it (run 21).
guide $block west [list 0 $spine_low $span $spine_high] {u_intake.* u_selector.* u_spine.west_lk_* u_reg_core.*}

# Keep the east pair's input registers and the west pair's result register at
# the midpoint, between the pairs
guide $block middle \
  [list [expr { $middle - $span / 2 }] $spine_low [expr { $middle + $span / 2 }] $spine_high] \
  {u_spine.east_* u_spine.west_bitmap* u_spine.west_matched* u_spine.ne_wr_en* u_spine.se_wr_en*}

# Keep the context buffer, the combine and the counters at the east end. The
# placer otherwise pulls the context buffer west to its inputs, and the combine's
# collector select then crosses the unit twice in one cycle.
guide $block east [list [expr { $unit_width - $span }] $spine_low $unit_width $spine_high] {u_context.* u_combine.* u_counters.*}

# Stop the placement without pins at an overflow of 0.25
# It only seeds the pin placer. Its top-level region stalls near an overflow of 0.2 and then
# diverges: with the counter table's write register it ran from 0.14 to an invalid step length
# (run 21), and before that it went back to its snapshot at 0.227 (run 20).
set ::env(GLOBAL_PLACEMENT_ARGS) "-overflow 0.25"

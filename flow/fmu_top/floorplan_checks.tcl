# Floorplan checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set grid [expr { round([$tech getManufacturingGrid]) }]
if { $grid <= 0 } {
  set grid 1
}

# Check that every macro is fixed, inside the die, on grid and alone
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 6 } {
  utl::error FLW 260 "Expected 6 macros, found [llength $macros]."
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
    utl::error FLW 261 "Macro $name is [$inst getPlacementStatus], not fixed."
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    utl::error FLW 262 "Macro $name lies outside the die."
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    utl::error FLW 263 "Macro $name is off the manufacturing grid."
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::error FLW 264 "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap."
    }
  }
}

# Check that the partitions' free M6 tracks fall on the unit's M6 tracks
# The channel's own M6 cover spans the channel and is no track.
source $::env(TOP_DIR)/geometry.tcl
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set origin [lindex [$m6_grid getGridY] 0]
set pitch [expr { [lindex [$m6_grid getGridY] 1] - $origin }]
set free_centres {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] ne $m6 || ([$box xMin] >= $slice_width && [$box xMax] <= $east_x) } {
    continue
  }
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { ($centre - $origin) % $pitch != 0 } {
    utl::error FLW 265 "A reserved M6 track at [expr { $centre / double($dbu) }] um is off the unit's M6 tracks."
  }
  lappend free_centres $centre
  set half_window [expr { ([$box yMax] - [$box yMin]) / 2 }]
}

# Check that no supply shape on M6 covers a free track in the channel
# A free position counts from the north and south edges of each pair, the pin-edge
# track included, with the reservation's own window around the track.
set free_centres [lsort -integer -unique $free_centres]
if { [llength $free_centres] < 2 } {
  utl::error FLW 268 "Found [llength $free_centres] reserved M6 tracks, too few to give their period."
}
set free_period [expr { [lindex $free_centres 1] - [lindex $free_centres 0] }]
set free_phase [expr { [lindex $free_centres 0] % $free_period }]
set channel_m6 {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox xMax] <= $slice_width || [$sbox xMin] >= $east_x } {
        continue
      }
      if { [on_m6 $sbox] } {
        lappend channel_m6 [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
set positions 0
set covered {}
foreach {low high} [list $south_y $spine_low $spine_high $unit_height] {
  set first [expr { $low + (($free_phase - $low) % $free_period + $free_period) % $free_period }]
  for { set y $first } { $y <= $high } { incr y $free_period } {
    incr positions
    foreach span $channel_m6 {
      if { [lindex $span 0] < $y + $half_window && [lindex $span 1] > $y - $half_window } {
        lappend covered $y
        break
      }
    }
  }
}
if { [llength $covered] > 0 } {
  utl::error FLW 267 [format "Supply shapes on M6 cover %d of %d free track positions in the channel, first at y %.3f um." \
    [llength $covered] $positions [um [lindex $covered 0]]]
}
puts "Channel tracks: $positions free positions open between x [um $slice_width] and [um $east_x] um"

# Check that every supply pin is on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_pins > 0 } {
  utl::error FLW 266 "$open_pins supply pins are unconnected."
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Floorplan checks: [llength $macros] macros legal, supplies connected"

# Spread register leaves

# The load farthest from (x, y) and its distance, if farther than beyond, else an empty seed
proc farthest_load { loads x0 y0 beyond } {
  set seed ""
  set seed_distance $beyond
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - $x0) + abs($y - $y0) }]
    if { $distance > $seed_distance } {
      set seed $iterm
      set seed_distance $distance
    }
  }
  return [list $seed $seed_distance]
}

# A buffer named NAME_buffer at (x, y), fed from feed, driving the members on a new clock net NAME
proc buffer_members { block buffer_master name feed members x y } {
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Loads within group_radius of the seed load, the rest, and the members' centroid
proc group_around_seed { loads seed group_radius } {
  lassign [[$seed getInst] getLocation] seed_x seed_y
  set members {}
  set rest {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_radius } {
      lappend members $iterm
    } else {
      lappend rest $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list $members $rest [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}

# Replace each leaf buffer whose registers lie more than leaf_reach from it by a
# buffer for each group of registers within group_radius of one another, fed
# from the leaf buffer's own input, so the registers keep their depth in the
# tree. The tree builder stops dividing a small cluster however far its sinks
# lie, and such leaves break the clock slew limit after routing. Distances are
# in microns, and the count of leaves split is returned.
proc split_spread_leaves { block buffer_master leaf_reach group_radius } {
  set dbu [$block getDbUnitsPerMicron]
  set leaf_reach [expr { round($leaf_reach * $dbu) }]
  set group_radius [expr { round($group_radius * $dbu) }]
  set split_count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock] } {
        lappend sinks $iterm
      } elseif { ![string match clkload* [[$iterm getInst] getName]] } {
        incr other
      }
    }
    if { $driver eq "" || $other > 0 || [llength $sinks] < 2
         || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set far 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach } {
        set far 1
      }
    }
    if { !$far } {
      continue
    }

    # Group the registers around the farthest one left, in a fixed order
    set pending [lsort -command { apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName] } } } $sinks]
    set group_index 0
    while { [llength $pending] > 0 } {
      lassign [farthest_load $pending $driver_x $driver_y -1] seed
      lassign [group_around_seed $pending $seed $group_radius] members pending centre_x centre_y
      buffer_members $block $buffer_master "[$net getName]_group_$group_index" $feed $members $centre_x $centre_y
      incr group_index
    }

    # Remove the emptied leaf buffer with its dummy loads
    set leaf_name [$net getName]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts "Clock tree: $leaf_name, [llength $sinks] registers, split into $group_index groups"
    incr split_count
  }
  puts "Clock tree: $split_count register leaves split"
  return $split_count
}

# Repeat long clock nets
# Move the loads of a net that lie more than reach from its driver behind repeaters
# The farthest load and every load within group_radius of it go behind a buffer
# named NET_KIND_N_buffer, midway between the driver and their centroid, until no
# load is left beyond reach. With a feed net, the repeaters hang on it and lie
# midway between its driver and the centroid. Distances are in database units,
# and the count of repeaters is returned.
proc repeat_far_loads { block buffer_master net driver loads reach group_radius kind note { feed "" } } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] driver_x driver_y
  if { $feed eq "" } {
    set feed $net
    set feed_x $driver_x
    set feed_y $driver_y
  } else {
    lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
  }
  set repeat_index 0
  while { 1 } {
    lassign [farthest_load $loads $driver_x $driver_y $reach] seed seed_distance
    if { $seed eq "" } {
      break
    }
    lassign [group_around_seed $loads $seed $group_radius] members loads centre_x centre_y
    buffer_members $block $buffer_master "[$net getName]_${kind}_$repeat_index" $feed $members \
      [expr { ($feed_x + $centre_x) / 2 }] [expr { ($feed_y + $centre_y) / 2 }]
    puts [format "Clock tree: %s, %d loads up to %.1f um from its driver behind a repeater%s" \
      [$net getName] [llength $members] [expr { $seed_distance / double($dbu) }] $note]
    incr repeat_index
  }
  return $repeat_index
}

# For each clock net driven by a buffer, while a load lies more than reach from
# the driver, the farthest load and every load within group_radius of it move
# behind a new buffer placed midway between the driver and their centroid. The
# tree builder leaves level nets that span over 100 um, and split_spread_leaves
# adds far loads to them: in run 13 one such net, 121 um from its BUFx12 to its
# farthest load, read 0.394 ns of slew at sign-off against 0.32. Distances are in
# microns, and the count of repeaters added is returned. The balance that
# follows evens out the added depth. With a list of root nets, only the nets
# below them are repeated. With leaf_reach, register leaves (registers, or
# buffers that clock only registers) farther than that from the driver go first
# behind repeaters fed from the driver's own input, one level up, and each such
# repeater's leaves are repeated again beyond leaf_reach. The far branch then
# arrives early, where the balance can delay it, not late.
proc repeat_long_clock_nets { block buffer_master reach group_radius { roots {} } { leaf_reach "" } } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach * $dbu) }]
  if { $leaf_reach ne "" } {
    set leaf_reach [expr { round($leaf_reach * $dbu) }]
  }
  set group_radius [expr { round($group_radius * $dbu) }]
  set added 0
  if { [llength $roots] > 0 } {
    set nets [clock_nets_below $roots]
  } else {
    set nets [$block getNets]
  }
  set nets [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] } } } $nets]
  foreach net $nets {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { ![string match clkload* [[$iterm getInst] getName]] } {
        lappend loads $iterm
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set loads [lsort -command { apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName] } } } $loads]

    # Move far register leaves behind a repeater fed from the driver's own input
    if { $leaf_reach ne "" } {
      set feed [[$driver findITerm A] getNet]
      set leaves [lmap iterm $loads { expr { [register_leaf [$iterm getInst]] ? $iterm : [continue] } }]
      if { $feed ne "NULL" && [$feed getFirstOutput] ne "NULL" && [llength $leaves] > 0 } {
        set moved [repeat_far_loads $block $buffer_master $net $driver $leaves $leaf_reach $group_radius \
          leaf " (register leaves, fed ahead of [$driver getName])" $feed]
        incr added $moved
        for { set index 0 } { $index < $moved } { incr index } {
          set repeater [[ord::get_db_block] findInst "[$net getName]_leaf_${index}_buffer"]
          set repeated [[$repeater findITerm Y] getNet]
          set members [lsort -command { apply {{a b} {
            string compare [[$a getInst] getName] [[$b getInst] getName] } } } [clock_net_loads $repeated]]
          incr added [repeat_far_loads $block $buffer_master $repeated $repeater $members $leaf_reach \
            $group_radius repeat ""]
        }
        set loads [lsort -command { apply {{a b} {
          string compare [[$a getInst] getName] [[$b getInst] getName] } } } [clock_net_loads $net]]
      }
    }
    incr added [repeat_far_loads $block $buffer_master $net $driver $loads $reach $group_radius repeat ""]
  }
  puts "Clock tree: $added clock net repeaters"
  return $added
}

# A register, or a buffer that clocks only registers
proc register_leaf { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock] } {
    return 1
  }
  if { ![string match BUF* [$master getName]] } {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    return 0
  }
  foreach iterm [clock_net_loads $output] {
    set load_master [[$iterm getInst] getMaster]
    if { ![$load_master isSequential] || [string match ICG* [$load_master getName]] || [$load_master isBlock] } {
      return 0
    }
  }
  return 1
}

# Clock net loads without the tree builder's dummy loads
proc clock_net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock nets below the given nets, through buffers and clock gates, the given ones included
proc clock_nets_below { roots } {
  set found {}
  set pending $roots
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if { ![string match BUF* $master_name] && ![string match ICG* $master_name] } {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Clock gate drivers and register nets of the unit's tree
# Uses farthest_load, group_around_seed, buffer_members, clock_nets_below and
# clock_net_loads from flow/lib/clock_leaves.tcl, which must be sourced first.

# Drive each long clock gate output from a buffer beside the gate
# The ICGx1 gates drive their subtree's first buffer. The tree builder put the
# output gate's first buffer at its registers, 41.6 um from the gate, and on
# that wire the ICGx1 read 85.2 ps on placement estimates, 83 ps late on
# global-route parasitics and 58.5 ps after routing (run 14): its 128 result
# registers came out 35 to 38 ps before the rest of the tree, which broke the
# port-register skew bar and cost the setup path into res_desc[51]. Where a
# load of a gate's output lies more than reach um from the gate, every load
# moves behind a new buffer at the gate, which drives the wire instead.
# Returns the count of buffers added; each is named *_gate_drive_buffer.
proc buffer_gate_outputs { block buffer_master reach } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach * $dbu) }]
  set added 0
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set gates [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] } } } $gates]
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads [clock_net_loads $net]
    lassign [$gate getLocation] gate_x gate_y
    lassign [farthest_load $loads $gate_x $gate_y $reach] seed seed_distance
    if { $seed eq "" } {
      continue
    }
    buffer_members $block $buffer_master "[$net getName]_gate_drive" $net $loads $gate_x $gate_y
    puts [format "Clock tree: %s drives %d loads up to %.1f um away through a buffer beside it" \
      [$gate getName] [llength $loads] [expr { $seed_distance / double($dbu) }]]
    incr added
  }
  puts "Clock tree: $added clock gate outputs buffered"
  return $added
}

# Repeat the register tree's nets that carry registers at a shorter reach
# A register hung on a level net sees that net's slowest edge: u_spine.se_wr_en,
# 55 um from its BUFx12 on a net whose other loads lay up to 74.5 um away, read
# 67.4 ps of clock slew at TT against 60 after routing (run 14), below the
# general repeat reach of 90 um. On every net below the roots with a register
# among its loads, while a load lies more than reach um from the driver, that
# load and those within group_radius of it move behind a new buffer midway.
# Returns the count of repeaters added; each is named *_near_*_buffer.
proc repeat_register_nets { block buffer_master reach group_radius roots } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach * $dbu) }]
  set group_radius [expr { round($group_radius * $dbu) }]
  set added 0
  set nets [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] } } } \
    [clock_nets_below $roots]]
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set driver [$driver getInst]
    set loads [lsort -command { apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName] } } } [clock_net_loads $net]]
    set registers 0
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock] } {
        incr registers
      }
    }
    if { $registers == 0 } {
      continue
    }
    incr added [repeat_far_loads $block $buffer_master $net $driver $loads $reach $group_radius near " (register net)"]
  }
  puts "Clock tree: $added register net repeaters"
  return $added
}

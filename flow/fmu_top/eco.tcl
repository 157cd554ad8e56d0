# Routed top ECO: threshold swaps on the trunk and on the worst setup paths
#
# One round on 6_final.odb, timed with the routed SPEF at both corners. The trunk's cells to late
# partition clock pins go to SLVT first, as described below. Then, while the worst setup
# path at SS (scan_en held at 0, as sign-off times func) is short of TOP_ECO_SETUP_MARGIN, every
# LVT or RVT cell on it is swapped for its SLVT twin. The twins share footprint and pins, so no
# cell moves and no wire changes: only the GDS's implant layers differ. A first try that resized
# cells and rerouted their nets stopped in detailed routing with DRT-1231 on a pin of an
# untouched net (run 15). The round stops when a path has no cell left to swap, or after
# TOP_ECO_PATHS paths. Input paths then get the same swaps up to TOP_ECO_INPUT_MARGIN, as described
# below. Between the trunk and the setup swaps, buffers above late port registers go to SLVT until
# every port register lies within TOP_ECO_PORT_TOLERANCE of the mean, and the branches of port
# registers more than that before the mean are slowed, before and again after the setup swaps, all
# described below. Last, with
# scan_en free, input paths short of TOP_ECO_HOLD_MARGIN get RVT cells, as described below. The
# round fails if hold at FF ends below zero. The result is written as the
# flow's fill stage, so that the flow's final report and GDS merge follow; the database before
# the round is kept as 6_final_pre_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {WC BC} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Setup is timed with scan_en held at 0 throughout the swaps, and hold with it free at the end:
# setting and clearing the case analysis between path queries crashed the timer (run 15).
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO before: WC setup worst slack %.1f ps (scan_en held at 0)" [sta::worst_slack -max -scene WC]]

# The SLVT twin of a cell, or an empty string
proc slvt_twin { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base vt] } {
    return ""
  }
  set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_SL"]
  return [expr { $twin eq "NULL" ? "" : $twin }]
}

# The first cell not yet tried that has an SLVT twin, or an empty string
proc first_untried { cells tried } {
  foreach inst $cells {
    if { [$inst getName] ni $tried && [slvt_twin [[$inst getMaster] getName]] ne "" } {
      return $inst
    }
  }
  return ""
}

# Even out the trunk to the partitions
# The four partitions share one view, so their registers follow their clock pins. In run 16 the trunk,
# levelled on the tree's wire estimates, which read the long east branch as too slow, came out of
# routing with the pins of u_slice_nw and u_slice_sw, behind the three delay cells that the levelling
# had put ahead of their root, 16 ps after the east pair at SS (226.7 against 210.6 ps). In the flat measurement that put the latest partition register
# 1.5 ps over the 595 ps insertion and the two west partitions' means 27.7 and 27.9 ps from the
# unit's, against 25. While the latest pin is more than TOP_ECO_TRUNK_TOLERANCE after the earliest,
# the LVT or RVT tree cells on its way from the unit pin that clock late partition pins and nothing
# else are swapped for their SLVT twins, one at a time from the top down. A swap that brings a pin
# more than the tolerance before the earliest is undone. Arrivals are midway between early and late
# at SS, as the tree's balance measures them.
source $::env(TOP_DIR)/figures.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_cells.tcl
set trunk_names {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

proc trunk_arrivals {} {
  set found {}
  foreach name $::trunk_names {
    dict set found $name [partition_arrival $name WC]
  }
  return $found
}

proc report_trunk { label arrivals } {
  set text {}
  dict for {name arrival} $arrivals {
    lappend text [format "%s %.1f" $name $arrival]
  }
  set times [dict values $arrivals]
  puts [format "ECO trunk %s: %s ps, spread %.1f ps" $label [join $text ", "] \
    [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
}

# The partition pins below a tree cell's output, or an empty list if anything else is clocked there
proc partitions_below { inst } {
  set names {}
  set pending [list $inst]
  while { [llength $pending] > 0 } {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [clock_output $cell]
    if { $net eq "NULL" } {
      return {}
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { [$master isBlock] && [string match u_slice_* [$load getName]] } {
        lappend names [$load getName]
      } elseif { [string match BUF* [$master getName]] } {
        lappend pending $load
      } else {
        return {}
      }
    }
  }
  return $names
}

# Tree cells from the unit pin down to a partition pin that clock only partitions in the given list
proc trunk_candidates { name late } {
  set cells {}
  set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set below [partitions_below $inst]
    if { [llength $below] == 0 } {
      break
    }
    set only_late 1
    foreach other $below {
      if { $other ni $late } {
        set only_late 0
      }
    }
    if { !$only_late } {
      break
    }
    set cells [linsert $cells 0 $inst]
    set iterm [$inst findITerm A]
  }
  return $cells
}

set tolerance $::env(TOP_ECO_TRUNK_TOLERANCE)
set trunk_swaps 0
set tried {}
set arrivals [trunk_arrivals]
report_trunk before $arrivals
for { set step 0 } { $step < 16 } { incr step } {
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set late {}
  dict for {name arrival} $arrivals {
    if { $arrival > $earliest + $tolerance } {
      lappend late $name
    }
  }
  if { [llength $late] == 0 } {
    break
  }
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
  set cell [first_untried [trunk_candidates $latest $late] $tried]
  if { $cell eq "" } {
    puts [format "ECO trunk: no cell left to swap above %s, %.1f ps after the earliest pin" \
      $latest [expr { [dict get $arrivals $latest] - $earliest }]]
    break
  }
  lappend tried [$cell getName]
  set old_master [$cell getMaster]
  $cell swapMaster [slvt_twin [$old_master getName]]
  set new_arrivals [trunk_arrivals]
  set undo 0
  dict for {name arrival} $new_arrivals {
    if { $arrival < $earliest - $tolerance } {
      set undo 1
    }
  }
  if { $undo } {
    $cell swapMaster $old_master
    puts "ECO trunk: [$cell getName] to SLVT brings a pin too early, undone"
    continue
  }
  incr trunk_swaps
  set arrivals $new_arrivals
  report_trunk "after [$cell getName] to SLVT" $arrivals
}
report_trunk after $arrivals
puts "ECO trunk: $trunk_swaps tree cells swapped to SLVT"

# Bring the partitions' registers toward the unit's
# Flat timing counts the unit's input budgets from the mean over every register, which the four
# partitions' registers dominate. In run 21 the routed partitions' registers lay 20.4 ps after the
# unit's at SS (10.2 in run 20), the trunk had no spread to even out, and flat timing missed by
# 2.98 ps on key_valid. While the partitions' mean lies more than TOP_ECO_TRUNK_OFFSET after the
# unit's at SS, the topmost LVT or RVT tree cell on the way to the latest partition pin that clocks
# partitions and nothing else is swapped for its SLVT twin, so that the west and east branches take
# turns. A swap that brings the partitions' mean before the unit's is undone.
proc partition_offset {} {
  return [expr { [mean [partition_arrivals WC]] + [slice_arrival WC] - [mean_clock_arrival clk WC] }]
}

set offset_limit $::env(TOP_ECO_TRUNK_OFFSET)
set offset_swaps 0
set offset [partition_offset]
puts [format "ECO trunk offset before: partition registers %.1f ps after the unit's" $offset]
for { set step 0 } { $step < 16 && $offset > $offset_limit } { incr step } {
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
  set cell [first_untried [trunk_candidates $latest $trunk_names] $tried]
  if { $cell eq "" } {
    puts "ECO trunk offset: no cell left to swap above $latest"
    break
  }
  lappend tried [$cell getName]
  set old_master [$cell getMaster]
  $cell swapMaster [slvt_twin [$old_master getName]]
  set new_offset [partition_offset]
  if { $new_offset < 0 } {
    $cell swapMaster $old_master
    puts "ECO trunk offset: [$cell getName] to SLVT brings the partitions before the unit, undone"
    continue
  }
  incr offset_swaps
  set offset $new_offset
  set arrivals [trunk_arrivals]
  report_trunk [format "after %s to SLVT, offset %.1f ps" [$cell getName] $offset] $arrivals
}
puts [format "ECO trunk offset: %d tree cells swapped to SLVT, partition registers %.1f ps after the unit's against %.1f" \
  $offset_swaps $offset $offset_limit]

# Bring the unit's registers toward the east pair at FF
# The east pair's branch of the trunk is one buffer over a long wire and the west pair's mostly
# cells, so at FF the east pins lie about 24 ps after the west ones while they meet at SS. In run 21
# that left the east partitions' means 25.8 and 26.4 ps after the unit's at FF in the flat
# measurement, against 25, with no cell left on their branch to swap. While a partition's mean lies
# more than TOP_ECO_FF_OFFSET after the unit's registers at FF, the LVT cells at the root of the
# register tree go to their RVT twins, one at a time from the top. That delays every unit register
# alike, so port offsets and the unit's own paths stay as they are.
proc rvt_twin { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_R"]
  return [expr { $twin eq "NULL" ? "" : $twin }]
}

proc worst_partition_offset_ff {} {
  set unit [mean_clock_arrival clk BC]
  set worst -1e9
  foreach name $::trunk_names {
    set value [expr { [partition_arrival $name BC] + [slice_arrival BC] - $unit }]
    set worst [expr { max($worst, $value) }]
  }
  return $worst
}

set ff_limit $::env(TOP_ECO_FF_OFFSET)
set ff_swaps 0
set ff_offset [worst_partition_offset_ff]
puts [format "ECO FF offset before: latest partition mean %.1f ps after the unit's at FF" $ff_offset]
foreach name {clk_registers_root clkbuf_0_clk_registers} {
  if { $ff_offset <= $ff_limit } {
    break
  }
  set cell [$block findInst $name]
  if { $cell eq "NULL" } {
    continue
  }
  set twin [rvt_twin [[$cell getMaster] getName]]
  if { $twin eq "" } {
    continue
  }
  $cell swapMaster $twin
  incr ff_swaps
  set ff_offset [worst_partition_offset_ff]
  puts [format "ECO FF offset after %s to RVT: %.1f ps" $name $ff_offset]
}
puts [format "ECO FF offset: %d register tree cells swapped to RVT, latest partition mean %.1f ps after the unit's at FF against %.1f" \
  $ff_swaps $ff_offset $ff_limit]

# Port registers within TOP_ECO_PORT_TOLERANCE of the mean
# The design plan keeps every register on a port path within 30 ps of the unit's mean arrival (a
# partition's hold budget counts on it), where sign-off's own bound at ASAP7 is 5% of the period. In
# run 18 the u_intake registers on one split leaf of the key clock arrived up to 32.8 ps after the
# mean at FF (32.6 at SS), and the earliest port registers 25.4 ps before it. While a port register
# lies more than the tolerance after the mean at SS or FF, the LVT or RVT buffers between its clock
# pin and the nearest clock gate are swapped for their SLVT twins, from the leaf up, one at a time;
# a swap that brings a port register more than the tolerance before the mean is undone.
set port_pins [port_register_pins]
set port_tolerance $::env(TOP_ECO_PORT_TOLERANCE)

# Worst late and early offsets from the mean, over SS and FF: {late pin early}
proc port_extremes { pins } {
  set late -1e9
  set late_pin ""
  set early 1e9
  foreach corner {WC BC} {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set offset [expr { [sta::time_sta_ui [dict get $times clk $corner]] - $mean }]
      if { $offset > $late } {
        set late $offset
        set late_pin $pin
      }
      set early [expr { min($early, $offset) }]
    }
  }
  return [list $late $late_pin $early]
}

# Buffers and inverters from a register's clock pin up to the nearest clock gate, leaf first
proc leaf_buffers { pin } {
  set cells {}
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
      break
    }
    lappend cells $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

set port_swaps 0
set port_tried {}
lassign [port_extremes $port_pins] late late_pin early
puts [format "ECO ports before: latest port register %.1f ps after the mean (%s), earliest %.1f ps before it, SS and FF" \
  $late [get_full_name $late_pin] [expr { -$early }]]
for { set step 0 } { $step < 8 && $late > $port_tolerance } { incr step } {
  set cell [first_untried [leaf_buffers $late_pin] $port_tried]
  if { $cell eq "" } {
    puts [format "ECO ports: no buffer left to swap above %s, %.1f ps after the mean" [get_full_name $late_pin] $late]
    break
  }
  lappend port_tried [$cell getName]
  set old_master [$cell getMaster]
  $cell swapMaster [slvt_twin [$old_master getName]]
  lassign [port_extremes $port_pins] new_late new_pin new_early
  if { $new_early < -$port_tolerance } {
    $cell swapMaster $old_master
    puts [format "ECO ports: %s to SLVT brings a port register %.1f ps before the mean, undone" [$cell getName] [expr { -$new_early }]]
    continue
  }
  incr port_swaps
  set late $new_late
  set late_pin $new_pin
  set early $new_early
  puts [format "ECO ports after %s to SLVT: latest %.1f ps after the mean (%s), earliest %.1f ps before it" \
    [$cell getName] $late [get_full_name $late_pin] [expr { -$early }]]
}
puts [format "ECO ports: %d buffers swapped to SLVT, port registers from %.1f ps before to %.1f ps after the mean against %s ps" \
  $port_swaps [expr { -$early }] $late $port_tolerance]

# Slow the branch of early port registers
# The tree's clock wire estimate reads long BUFx12 stages as slower than routing leaves them, so a
# branch that the balance left just inside its target can come out of routing far early (run 30).
# While a port register lies more than the tolerance before the mean at SS or FF, the LVT cells of its
# own branch go to their RVT twins, one at a time from the top: the repeaters above its clock gate
# that drive nothing else, then the buffers from the gate down to the leaf. A swap that brings a port
# register later after the mean than both the tolerance and the latest before it is undone, and so is
# one that brings the earliest port register less than 0.5 ps closer to the mean: a cell above the
# whole register tree delays the mean with the register. In runs 34 and 35 the four delay cells
# above the register tree's root went to RVT that way, with the earliest port register 43.1 ps
# before the mean before and after; at SS they put every unit register about 34 ps later, and flat
# timing then read the partitions' registers 27.5 to 33.7 ps before the unit's, the latest unit
# register 638 ps after the clock port, and hold on scan_in[1] 28 ps short of the unit's sign-off.
proc early_branch { pin } {
  set below [leaf_buffers $pin]
  set above {}
  set top [expr { [llength $below] ? [lindex $below end] : "" }]
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  if { $top ne "" } {
    set net [[$top findITerm A] getNet]
  }
  set gate [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]] } {
    set net [[[$gate getInst] findITerm CLK] getNet]
    while { $net ne "NULL" && [llength [$net getITerms]] == 2 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
        break
      }
      lappend above $inst
      set net [[$inst findITerm A] getNet]
    }
  }
  return [concat [lreverse $above] [lreverse $below]]
}

set early_tried {}
proc slow_early_ports { label } {
  global port_pins port_tolerance early_tried
  set early_swaps 0
  lassign [port_extremes $port_pins] late late_pin early
  for { set step 0 } { $step < 12 && $early < -$port_tolerance } { incr step } {
    set early_pin ""
    set earliest 1e9
    foreach corner {WC BC} {
      set mean [mean_clock_arrival clk $corner]
      foreach pin $port_pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set offset [expr { [sta::time_sta_ui [dict get $times clk $corner]] - $mean }]
        if { $offset < $earliest } {
          set earliest $offset
          set early_pin $pin
        }
      }
    }
    set cell ""
    foreach inst [early_branch $early_pin] {
      if { [$inst getName] ni $early_tried && [rvt_twin [[$inst getMaster] getName]] ne "" } {
        set cell $inst
        break
      }
    }
    if { $cell eq "" } {
      puts [format "ECO early ports%s: no LVT cell left on the branch of %s, %.1f ps before the mean" \
        $label [get_full_name $early_pin] [expr { -$early }]]
      break
    }
    lappend early_tried [$cell getName]
    set old_master [$cell getMaster]
    $cell swapMaster [rvt_twin [$old_master getName]]
    lassign [port_extremes $port_pins] new_late new_pin new_early
    if { $new_early < $early + 0.5 } {
      $cell swapMaster $old_master
      puts [format "ECO early ports%s: %s to RVT moves the mean with the registers (earliest %.1f ps before it), undone" \
        $label [$cell getName] [expr { -$new_early }]]
      continue
    }
    if { $new_late > max($port_tolerance, $late) + 0.05 } {
      $cell swapMaster $old_master
      puts [format "ECO early ports%s: %s to RVT brings a port register %.1f ps after the mean, undone" \
        $label [$cell getName] $new_late]
      continue
    }
    incr early_swaps
    set late $new_late
    set early $new_early
    puts [format "ECO early ports%s after %s to RVT: earliest %.1f ps before the mean, latest %.1f ps after it" \
      $label [$cell getName] [expr { -$early }] $late]
  }
  puts [format "ECO early ports%s: %d cells swapped to RVT, port registers from %.1f ps before to %.1f ps after the mean against %s ps" \
    $label $early_swaps [expr { -$early }] $late $port_tolerance]
  return $early_swaps
}
set early_swaps [slow_early_ports ""]

# Swap every LVT or RVT cell on a path to its SLVT twin; returns the names swapped
proc swap_path { path_end } {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if { $inst eq "NULL" } {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if { $db_inst eq "NULL" } {
      continue
    }
    set master [$db_inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [lsearch -exact $names [$db_inst getName]] >= 0 } {
      continue
    }
    set twin [slvt_twin [$master getName]]
    if { $twin ne "" } {
      lappend ::path_swaps [list $db_inst [$master getName]]
      $db_inst swapMaster $twin
      lappend names [$db_inst getName]
    }
  }
  return $names
}

# Masters before the last swap_path, so that its swaps can be taken back
set path_swaps {}
proc undo_path_swaps {} {
  foreach swap $::path_swaps {
    lassign $swap db_inst master_name
    $db_inst swapMaster [[ord::get_db] findMaster $master_name]
  }
}

set swapped 0
for { set round 0 } { $round < $::env(TOP_ECO_PATHS) } { incr round } {
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -scene WC] 0]
  set slack [get_property $path_end slack]
  if { $slack >= $::env(TOP_ECO_SETUP_MARGIN) } {
    break
  }
  set names [swap_path $path_end]

  # Take the clock gate itself to SLVT when its enable path has nothing left to swap
  # A gate's setup time falls with its threshold, and its registers' clock comes a little earlier.
  set gate [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]]
  if { [llength $names] == 0 && $gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] } {
    set twin [slvt_twin [[$gate getMaster] getName]]
    if { $twin ne "" } {
      $gate swapMaster $twin
      lappend names [$gate getName]
    }
  }
  if { [llength $names] == 0 } {
    puts [format "ECO: path to %s at %.1f ps has no cell left to swap" \
      [get_full_name [get_property $path_end endpoint]] $slack]
    break
  }
  incr swapped [llength $names]
  puts [format "ECO: path to %s at %.1f ps, %d cells swapped to SLVT: %s" \
    [get_full_name [get_property $path_end endpoint]] $slack [llength $names] [join $names " "]]
}

# Port registers again after the setup swaps
# A clock gate taken to SLVT clocks its registers earlier. In run 38 the key intake's gate
# (u_intake.u_key_gate.u_icg), swapped for its enable path at -1.4 ps, brought the u_intake key
# registers from 19.1 to 39.0 ps before the mean at SS, past this round's tolerance and the
# 34.9 ps of run 37. Their branch is slowed again as above; a cell above the gate also gives
# the gate's enable path the time back.
incr early_swaps [slow_early_ports " after the setup swaps"]

# Inputs against the flat mean
# Sign-off counts the unit's input budgets from the mean arrival of the unit's own registers, and
# flat timing across both levels from the mean over every register, the partitions' included,
# which sit later: in run 17 the flat reference came 14.7 ps after the unit's at SS, and
# key_desc[55] to u_intake.intake_desc[55], +8.5 ps at the unit's sign-off, missed by 6.26 ps flat.
# The path ran through a hold cell (HB4xp67) that drove 10.6 fF at a 195 ps edge, with 100 ps of
# hold slack at FF. So every input path at SS short of TOP_ECO_INPUT_MARGIN gets the same swaps,
# each endpoint once. The margin covers the partition offset limit (25 ps), which bounds how far
# the flat mean can lie after the unit's, and the 4.5 ps by which this session read that path
# above sign-off in run 17.
set inputs [all_inputs -no_clocks]
set input_swaps 0
set input_groups {}
set input_tried {}
for { set round 0 } { $round < $::env(TOP_ECO_PATHS) } { incr round } {
  # Time hold before finding the path: a hold update leaves earlier path objects stale
  set hold_before [sta::worst_slack -min -scene BC]
  set target ""
  foreach path_end [find_timing_paths -from $inputs -path_delay max -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 1 -slack_max $::env(TOP_ECO_INPUT_MARGIN) -scene WC] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if { $endpoint ni $input_tried } {
      set target $path_end
      break
    }
  }
  if { $target eq "" } {
    break
  }
  lappend input_tried $endpoint
  set endpoint_pin [get_property $target endpoint]
  set slack [get_property $target slack]
  set path_swaps {}
  set names [swap_path $target]
  if { [llength $names] == 0 } {
    puts [format "ECO inputs: path to %s at %.1f ps has no cell left to swap" $endpoint $slack]
    continue
  }
  # An input path's cells include hold buffers, and their SLVT twins can take hold at FF below
  # zero (run 33: the key_sel paths, -4.4 ps): such a path keeps its cells
  set hold_after [sta::worst_slack -min -scene BC]
  if { $hold_after < 0 && $hold_after < $hold_before } {
    undo_path_swaps
    puts [format "ECO inputs: path to %s at %.1f ps kept its cells, whose swap took hold at FF to %.1f ps" \
      $endpoint $slack $hold_after]
    continue
  }
  incr input_swaps [llength $names]
  lappend input_groups $path_swaps
  set after [get_property [lindex [find_timing_paths -to $endpoint_pin -path_delay max \
    -group_path_count 1 -scene WC] 0] slack]
  puts [format "ECO inputs: path to %s at %.1f ps, %d cells swapped to SLVT, now %.1f ps: %s" \
    $endpoint $slack [llength $names] $after [join $names " "]]
}
set worst_input [get_property [lindex [find_timing_paths -from $inputs -path_delay max -sort_by_slack \
  -group_path_count 1 -scene WC] 0] slack]
puts [format "ECO inputs: %d cells swapped, worst input path at SS %.1f ps against a margin of %s ps" \
  $input_swaps $worst_input $::env(TOP_ECO_INPUT_MARGIN)]
incr swapped $input_swaps

set setup [sta::worst_slack -max -scene WC]
unset_case_analysis [get_ports scan_en]

# Input hold by threshold, with scan_en free
# The early-port step slows the branch of the scan_head registers, and every step above times hold
# with scan_en held at 0, which leaves their scan_in paths untimed: in run 35 scan_in[0] to
# scan_head[0]/SI read +8.2 ps at FF before the round and -0.1 ps after the early-port step's three
# RVT swaps on its capture branch. While a path from an input port reads hold below
# TOP_ECO_HOLD_MARGIN at FF or SS, the LVT and SLVT cells of its data path (the port's buffers, not
# its register) go to their RVT twins, one at a time from the port. A swap that takes setup through
# the cell at SS below TOP_ECO_SETUP_MARGIN, where it was above, is undone. The twins share
# footprint and pins, as above.
proc rvt_from_any { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_R"]
  return [expr { $twin eq "NULL" ? "" : $twin }]
}
proc setup_through { db_inst } {
  set pin [get_pins -quiet [$db_inst getName]/Y]
  if { [llength $pin] == 0 } {
    return 1e9
  }
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -scene WC]
  return [expr { [llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9 }]
}
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set hold_swaps 0
set hold_tried {}
for { set step 0 } { $step < 40 } { incr step } {
  # Names first: a timing update leaves path objects stale
  set target ""
  set target_slack 1e9
  foreach scene {BC WC} {
    foreach path_end [find_timing_paths -from $inputs -path_delay min -sort_by_slack \
        -group_path_count 1 -slack_max $hold_margin -scene $scene] {
      set slack [get_property $path_end slack]
      if { $slack < $target_slack } {
        set target_slack $slack
        set target_scene $scene
        set target_end [get_full_name [get_property $path_end endpoint]]
        set target {}
        foreach point [get_property $path_end points] {
          set inst [[get_property $point pin] instance]
          if { $inst eq "NULL" } {
            continue
          }
          set db_inst [sta::sta_to_db_inst $inst]
          if { $db_inst eq "NULL" || [$db_inst getName] in $target } {
            continue
          }
          set master [$db_inst getMaster]
          if { [$master isSequential] || [$master isBlock] } {
            continue
          }
          lappend target [$db_inst getName]
        }
      }
    }
  }
  if { $target_slack >= $hold_margin } {
    break
  }
  set cell ""
  foreach name $target {
    set inst [$block findInst $name]
    if { $name ni $hold_tried && [rvt_from_any [[$inst getMaster] getName]] ne "" } {
      set cell $inst
      break
    }
  }
  if { $cell eq "" } {
    puts [format "ECO input hold: path to %s at %.1f ps (%s) has no LVT or SLVT cell left to swap" \
      $target_end $target_slack $target_scene]
    break
  }
  lappend hold_tried [$cell getName]
  set setup_before [setup_through $cell]
  set old_master [$cell getMaster]
  $cell swapMaster [rvt_from_any [$old_master getName]]
  set setup_after [setup_through $cell]
  if { $setup_after < $::env(TOP_ECO_SETUP_MARGIN) && $setup_after < $setup_before } {
    $cell swapMaster $old_master
    puts [format "ECO input hold: %s to RVT takes setup through it to %.1f ps, undone" [$cell getName] $setup_after]
    continue
  }
  incr hold_swaps
  puts [format "ECO input hold: path to %s at %.1f ps (%s), %s %s to RVT, setup through it %.1f ps" \
    $target_end $target_slack $target_scene [$cell getName] [$old_master getName] $setup_after]
}
puts [format "ECO input hold: %d cells swapped to RVT, input hold at FF %.1f ps, at SS %.1f ps with scan_en free, against %s ps" \
  $hold_swaps [get_property [lindex [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -scene BC] 0] slack] \
  [get_property [lindex [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -scene WC] 0] slack] $hold_margin]
set hold [sta::worst_slack -min -scene BC]

# Take back input paths' swaps, latest first, while hold with scan_en free is below zero
# The guard above times hold with scan_en held at 0, and in run 35 the scan paths then read -0.1 ps.
# A path taken back returns to the slack it had before its swaps.
set taken_back 0
while { $hold < 0 && [llength $input_groups] > 0 } {
  set path_swaps [lindex $input_groups end]
  set input_groups [lrange $input_groups 0 end-1]
  undo_path_swaps
  incr swapped [expr { -[llength $path_swaps] }]
  incr taken_back
  set hold [sta::worst_slack -min -scene BC]
}
puts [format "ECO inputs: swaps of %d paths taken back for hold with scan_en free" $taken_back]
puts [format "ECO after: WC setup worst slack %.1f ps (scan_en held at 0), BC hold worst slack %.1f ps, %d cells swapped" \
  $setup $hold $swapped]
if { $hold < 0 } {
  utl::error FLW 601 [format "The swaps leave hold at FF at %.1f ps." $hold]
}

file copy -force $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final_pre_eco.odb
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

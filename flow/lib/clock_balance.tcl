# Clock tree balance

source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/lib/clock_cells.tcl

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Register clock arrivals at one corner, in ps, by database instance name
# They are measured as sign-off measures them, midway between early and late, with
# clock gates and macros left out.
proc register_arrivals { clock corner } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all $clock] } {
    utl::error FLW 420 "No register is clocked by $clock."
  }
  set found {}
  dict for {pin corners} [dict get $all $clock] {
    if { ![dict exists $corners $corner] } {
      utl::error FLW 421 "No $clock arrival at [get_full_name $pin] at $corner."
    }
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $found
}

# Registers on port paths, by instance name
# Inputs are followed forward and outputs back through combinational cells.
# Scan enable and the clocks are left out, and so are clock gates and macros,
# which have no register arrival.
proc port_registers { arrivals } {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] ne "CLOCK" && [$bterm getName] ne "scan_en" } {
      lappend pending [list $net [expr { [$bterm getIoType] eq "INPUT" }]]
    }
  }
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net forward
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen $forward,[$net getName]] } {
      continue
    }
    dict set seen $forward,[$net getName] 1
    foreach iterm [$net getITerms] {
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        if { [dict exists $arrivals [$inst getName]] } {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND CLOCK}
             && ($forward ? [$other isOutputSignal] : [$other isInputSignal]) } {
          lappend pending [list $other_net $forward]
        }
      }
    }
  }
  return [dict keys $found]
}

# Spread of the register arrivals and the worst port register offset from their mean
proc clock_spread { arrivals ports } {
  set times [dict values $arrivals]
  set average [mean $times]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set worst 0.0
  set worst_name ""
  foreach name $ports {
    set offset [expr { [dict get $arrivals $name] - $average }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
      set worst_name $name
    }
  }
  return [dict create mean $average earliest $earliest latest $latest \
    spread [expr { $latest - $earliest }] port_offset $worst port_register $worst_name]
}

proc report_clock_spread { label arrivals ports } {
  set figures [clock_spread $arrivals $ports]
  puts [format "%s: register mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f ps, port registers %d, worst port offset %.1f ps (%s)" \
    $label [dict get $figures mean] [dict get $figures earliest] [dict get $figures latest] \
    [dict get $figures spread] [llength $ports] [dict get $figures port_offset] [dict get $figures port_register]]
  return $figures
}

# Walk the tree below a net
# Each node is an input pin of a buffer or clock gate, with the registers below
# it and a flag for a macro below it. Nodes are listed parents first.
proc clock_tree_nodes { net } {
  set nodes {}
  clock_tree_walk $net nodes
  return $nodes
}

proc clock_tree_walk { net nodes_name } {
  upvar $nodes_name nodes
  set registers {}
  set macro 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if { [$master isBlock] } {
      set macro 1
    } elseif { [string match BUF* $master_name] || [string match ICG* $master_name] } {
      set output [clock_output $inst]
      if { $output eq "NULL" } {
        continue
      }
      set slot [llength $nodes]
      lappend nodes {}
      lassign [clock_tree_walk $output nodes] below below_macro
      lset nodes $slot [list $iterm $below $below_macro]
      lappend registers {*}$below
      set macro [expr { $macro || $below_macro }]
    } elseif { [$master isSequential] } {
      lappend registers [$inst getName]
    }
  }
  return [list $registers $macro]
}

proc subtree_mean { arrivals registers } {
  return [mean [lmap name $registers { dict get $arrivals $name }]]
}

# Feed a clock pin from the input of its driver, a buffer with no other load,
# and remove that buffer
proc bypass_clock_buffer { block iterm } {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return 0
  }
  set buffer [$driver getInst]
  set net [$iterm getNet]
  if { ![string match BUF* [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 2 } {
    return 0
  }
  set feed [[$buffer findITerm A] getNet]
  if { $feed eq "NULL" || [$feed getSigType] ne "CLOCK" } {
    return 0
  }
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $feed
  return 1
}

# Balance subtrees against the mean register arrival
# In each round, every highest subtree whose registers arrive on average more
# than tolerance before the mean at the corner gets a delay cell ahead of its
# driver, if its latest register stays at least the expected step before the
# latest register of all. Every highest subtree more than tolerance after the
# mean loses one buffer above it, where that buffer drives nothing else and its
# earliest register stays the step after the earliest of all. Subtrees with a
# macro below are left alone, so the SRAMs keep their place against their
# lanes. A change that leaves its subtree farther from the mean than before is
# undone in the next round, and the same registers are not moved again. The
# rounds stop when the port registers lie within port_target of the mean and
# the spread is within spread_target. The count of delay cells is returned.
proc balance_clock_subtrees { block root_net master corner ports tolerance port_target spread_target rounds } {
  set step 15.0
  set changed {}
  set settled {}
  set index 0
  set bypassed 0
  for { set round 0 } { $round <= $rounds } { incr round } {
    set arrivals [register_arrivals clk $corner]
    set figures [report_clock_spread "Clock balance: round $round" $arrivals $ports]
    set target [dict get $figures mean]

    # Undo the changes of the last round that widened a gap
    set steps {}
    set undone 0
    foreach entry $changed {
      lassign $entry kind cell iterm registers gap_before
      set gap [expr { $target - [subtree_mean $arrivals $registers] }]
      if { abs($gap) <= abs($gap_before) } {
        lappend steps [expr { abs($gap_before - $gap) }]
        continue
      }
      if { $kind eq "delay" } {
        remove_clock_cell $block $cell
      } else {
        insert_clock_cell $block $master $iterm clk_balance_$index clk_balanced_$index
        incr index
      }
      dict set settled [lsort $registers] 1
      incr undone
      puts [format "Clock balance: %s at %s undone, %.1f ps from the mean against %.1f ps before" \
        $kind [[$iterm getInst] getName] [expr { -$gap }] [expr { -$gap_before }]]
    }
    if { [llength $steps] > 0 } {
      set step [expr { max(5.0, [mean $steps]) }]
    }
    if { $undone > 0 } {
      detailed_placement
      estimate_parasitics -placement
      set arrivals [register_arrivals clk $corner]
      set figures [report_clock_spread "Clock balance: round $round after undoing $undone" $arrivals $ports]
      set target [dict get $figures mean]
    }
    set changed {}
    set earliest [dict get $figures earliest]
    set latest [dict get $figures latest]

    if { abs([dict get $figures port_offset]) <= $port_target && [dict get $figures spread] <= $spread_target } {
      puts "Clock balance: targets met after $round rounds"
      break
    }
    if { $round == $rounds } {
      utl::warn FLW 422 [format "Clock balance stopped after %d rounds with spread %.1f ps and port offset %.1f ps." \
        $rounds [dict get $figures spread] [dict get $figures port_offset]]
      break
    }

    # Pick the highest early and late subtrees
    set skip_below {}
    foreach node [clock_tree_nodes $root_net] {
      lassign $node iterm registers macro
      set inst [$iterm getInst]
      set output [clock_output $inst]
      if { [llength $registers] == 0 } {
        continue
      }
      if { [dict exists $skip_below [[$iterm getNet] getName]] } {
        dict set skip_below [$output getName] 1
        continue
      }
      if { $macro || [dict exists $settled [lsort $registers]] } {
        continue
      }
      set times [lmap name $registers { dict get $arrivals $name }]
      set gap [expr { $target - [mean $times] }]
      if { $gap > $tolerance && [tcl::mathfunc::max {*}$times] + $step <= $latest } {
        lappend changed [list delay [insert_clock_cell $block $master $iterm clk_balance_$index clk_balanced_$index] $iterm $registers $gap]
        incr index
        dict set skip_below [$output getName] 1
      } elseif { $gap < -$tolerance && [tcl::mathfunc::min {*}$times] - $step >= $earliest
                 && [bypass_clock_buffer $block $iterm] } {
        lappend changed [list bypass "" $iterm $registers $gap]
        incr bypassed
        dict set skip_below [$output getName] 1
      }
    }
    puts [format "Clock balance: round %d, %d subtrees changed, expected step %.1f ps" $round [llength $changed] $step]
    if { [llength $changed] == 0 } {
      utl::warn FLW 423 [format "Clock balance found no subtree to move, spread %.1f ps and port offset %.1f ps." \
        [dict get $figures spread] [dict get $figures port_offset]]
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set cells [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clk_balance_*]]
  puts "Clock balance: $cells delay cells and $bypassed buffers bypassed"
  return $cells
}

# Register tree balance at global route

source $::env(TOP_DIR)/delay_cells.tcl

proc register_offset {} {
  set partitions [expr { [mean [partition_arrivals WC]] + [slice_arrival WC] }]
  return [expr { $partitions - [mean_clock_arrival clk WC] }]
}

proc register_root_inputs { block } {
  set inputs {}
  foreach inst [$block getInsts] {
    if { [string match *clk_registers_root [$inst getName]] } {
      lappend inputs [$inst findITerm A]
    }
  }
  return $inputs
}

# Balance the register tree against the partitions
# Delay cells are taken out ahead of the register tree's root while the unit's
# registers are late, or added while they are early, until the two means at SS
# are within TOP_GRT_OFFSET_TOLERANCE. The trunk is left alone, because it must
# stay within 255 ps of the unit pin. Each change is routed incrementally.
proc balance_at_global_route { block } {
  set master [[ord::get_db] findMaster $::env(TOP_DELAY_CELL)]
  set offset [register_offset]
  set added 0
  set removed 0
  puts [format "Global route: partition registers %.1f ps after the unit's at SS before the balance" $offset]
  while { abs($offset) > $::env(TOP_GRT_OFFSET_TOLERANCE) } {
    set inputs [register_root_inputs $block]
    global_route -start_incremental
    set changed {}
    if { $offset < 0 } {
      foreach input $inputs {
        set chain [delay_chain $input]
        if { [llength $chain] > 0 } {
          remove_clock_cell $block [lindex $chain 0]
          lappend changed [list remove $input]
          incr removed
        }
      }
    } else {
      foreach input $inputs {
        add_delay_cell $block $master $input "grt_$added"
        lappend changed [list add $input]
        incr added
      }
      detailed_placement
    }
    global_route -end_incremental
    if { [llength $changed] == 0 } {
      utl::warn FLW 502 [format "The unit's registers are %.1f ps late at global route with no delay cell left ahead of their root." \
        [expr { -$offset }]]
      break
    }
    estimate_parasitics -global_routing
    set previous $offset
    set offset [register_offset]
    puts [format "Global route: %d delay cells added and %d removed ahead of the register tree, partition registers %.1f ps after the unit's" \
      $added $removed $offset]
    if { abs($offset) >= abs($previous) } {
      utl::warn FLW 503 [format "The last change left the offset at %.1f ps from %.1f." $offset $previous]
      break
    }
  }
  return [list $added $removed $offset]
}

# Take delay cells out of late port register leaves
# A leaf that the tree stage raised with a chain of delay cells can read late on
# global-route parasitics, as one leaf of ungated port registers did by 44 ps.
# While the latest port register is more than TOP_GRT_PORT_TOLERANCE after the
# mean at SS, the chain cell nearest its leaf driver is taken out. A removal
# that leaves the worst port register no nearer the mean is put back.
proc latest_port_register { pins } {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk WC]
  set worst 0.0
  set worst_pin ""
  set farthest 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set offset [expr { [sta::time_sta_ui [dict get $times clk WC]] - $mean }]
    if { $offset > $worst } {
      set worst $offset
      set worst_pin $pin
    }
    set farthest [expr { max($farthest, abs($offset)) }]
  }
  return [list $worst $worst_pin $farthest]
}

proc trim_late_port_leaves { block pins } {
  set master [[ord::get_db] findMaster $::env(TOP_DELAY_CELL)]
  set edits 0
  for { set step 0 } { $step < $::env(TOP_GRT_TRIM_LIMIT) } { incr step } {
    lassign [latest_port_register $pins] worst worst_pin farthest
    if { $worst <= $::env(TOP_GRT_PORT_TOLERANCE) } {
      break
    }
    set register [sta::sta_to_db_inst [$worst_pin instance]]
    set leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
    set input [$leaf findITerm A]
    if { $input eq "NULL" } {
      set input [$leaf findITerm CLK]
    }
    set chain [delay_chain $input]
    if { [llength $chain] == 0 } {
      utl::warn FLW 504 [format "Port register %s is %.1f ps late at global route, with no delay cell ahead of its leaf." \
        [get_full_name $worst_pin] $worst]
      break
    }
    global_route -start_incremental
    remove_clock_cell $block [lindex $chain 0]
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [latest_port_register $pins] new_worst new_pin new_farthest
    if { $new_farthest >= $farthest } {
      global_route -start_incremental
      add_delay_cell $block $master $input "grt_trim_$step"
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      utl::warn FLW 505 [format "Taking a delay cell out ahead of %s left the port skew at %.1f ps from %.1f, so it was put back." \
        [$leaf getName] $new_farthest $farthest]
      incr edits 2
      break
    }
    incr edits
    puts [format "Global route: delay cell taken out ahead of %s, port register skew %.1f ps to %.1f ps at SS" \
      [$leaf getName] $farthest $new_farthest]
  }
  return $edits
}

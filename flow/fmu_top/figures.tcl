# Clock and timing figures

source /opt/signoff/sdc.tcl

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Arrival at a partition clock pin, in ps
proc partition_arrival { name corner } {
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times clk $corner] } {
    utl::error FLW 404 "No clk arrival at $name/clk at $corner: $times"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc partition_arrivals { corner } {
  return [lmap name {u_slice_nw u_slice_ne u_slice_sw u_slice_se} { partition_arrival $name $corner }]
}

# Mean register arrival inside the partition, recorded with its views
proc slice_arrival { corner } {
  set source [open $::env(TOP_VIEWS)/rule_slice_${corner}_arrival.txt r]
  set arrival [string trim [read $source]]
  close $source
  return $arrival
}

# Registers on the unit's clk port paths, found through the netlist
# Inputs are followed forward and outputs back through combinational cells;
# scan_en, the clocks, the partitions and the SRAMs end the search.
# Signal nets with more than TOP_MAX_FANOUT loads (input pins and output ports)
proc nets_over_fanout { block } {
  set over 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        incr loads
      }
    }
    if { $loads > $::env(TOP_MAX_FANOUT) } {
      incr over
    }
  }
  return $over
}

proc port_register_pins {} {
  set block [ord::get_db_block]
  set found {}
  set visited {}
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "scan_en" } {
      continue
    }
    lappend pending [list $net [expr { [$bterm getIoType] eq "INPUT" ? "forward" : "back" }]]
  }
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    if { [dict exists $visited "$direction [$net getName]"] } {
      continue
    }
    dict set visited "$direction [$net getName]" 1
    foreach iterm [$net getITerms] {
      if { $direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        if { ![string match ICG* [$master getName]] } {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK} } {
          continue
        }
        if { $direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal] } {
          lappend pending [list $other_net $direction]
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $found] {
    set clock_pin [get_pins -quiet $name/CLK]
    if { [llength $clock_pin] != 1 } {
      utl::error FLW 408 "No clock pin found for port register $name."
    }
    if { [get_name [get_property $clock_pin clocks]] eq "clk" } {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Largest distance of a port register from the mean register arrival, in ps
proc port_skew { pins corner } {
  set mean [mean_clock_arrival clk $corner]
  set limit [expr { 0.05 * [get_property [get_clocks clk] period] }]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $times clk $corner] } {
      utl::error FLW 407 "No clk arrival at [get_full_name $pin] at $corner."
    }
    set offset [expr { [sta::time_sta_ui [dict get $times clk $corner]] - $mean }]
    if { abs($offset) > $limit } {
      incr over
    }
    if { abs($offset) > abs($worst) } {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin $over $limit]
}

# Worst slew at a register clock pin over the corners loaded, in ps
proc worst_clock_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    if { [get_name [[$pin instance] cell]] in {fakeram7_64x256 fakeram7_128x64 rule_slice} } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Write the stage's figures to the log and to reports/NAME_figures.txt
proc report_figures { name } {
  set block [ord::get_db_block]
  set lines {}
  set port_pins [port_register_pins]
  # Take setup with scan_en held at 0, as sign-off times func, and hold with it free
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {WC BC} {
    set setup($corner) [list [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
  }
  unset_case_analysis [get_ports scan_en]
  foreach corner {WC BC} {
    lappend lines [format "%s %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, TNS %.1f ps" \
      $name $corner {*}$setup($corner) \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    set arrivals [partition_arrivals $corner]
    set registers [mean_clock_arrival clk $corner]
    set partition_registers [expr { [mean $arrivals] + [slice_arrival $corner] }]
    lappend lines [format "%s %s: trunk at nw ne sw se %s ps, spread %.1f ps" $name $corner \
      [join [lmap value $arrivals { format %.1f $value }] " "] \
      [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]
    lappend lines [format "%s %s: partition registers %.1f ps, unit registers %.1f ps, offset %.1f ps" \
      $name $corner $partition_registers $registers [expr { $partition_registers - $registers }]]
    lassign [port_skew $port_pins $corner] worst worst_pin over limit
    lappend lines [format "%s %s: port register skew %.1f ps at %s, %d of %d port registers over %.2f ps" \
      $name $corner $worst $worst_pin $over [llength $port_pins] $limit]
  }
  lassign [worst_clock_slew] slew slew_pin
  lappend lines [format "%s: worst register clock slew %.1f ps at %s, SS and FF" $name $slew $slew_pin]
  lappend lines [format "%s: %d slew, %d capacitance violations against the Liberty limits, %d nets over %s loads" \
    $name [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [nets_over_fanout $block] \
    $::env(TOP_MAX_FANOUT)]
  set cells 0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
         || [string match DECAP* [$master getName]] } {
      continue
    }
    incr cells
    if { [string match hold* [$inst getName]] } {
      incr hold_buffers
    }
  }
  lappend lines "$name: $cells cells without taps and fill, $hold_buffers hold buffers"
  set sink [open $::env(REPORTS_DIR)/${name}_figures.txt w]
  puts $sink [join $lines "\n"]
  close $sink
  puts [join $lines "\n"]
}

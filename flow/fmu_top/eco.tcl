# Routed top ECO: threshold swaps on the worst setup paths
#
# One round on 6_final.odb, timed with the routed SPEF at both corners. While the worst setup
# path at SS (scan_en held at 0, as sign-off times func) is short of TOP_ECO_SETUP_MARGIN, every
# LVT or RVT cell on it is swapped for its SLVT twin. The twins share footprint and pins, so no
# cell moves and no wire changes: only the GDS's implant layers differ. A first try that resized
# cells and rerouted their nets stopped in detailed routing with DRT-1231 on a pin of an
# untouched net (run 15). The round stops when a path has no cell left to swap, or after
# TOP_ECO_PATHS paths, and fails if hold at FF ends below zero. The result is written as the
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

set swapped 0
for { set round 0 } { $round < $::env(TOP_ECO_PATHS) } { incr round } {
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -scene WC] 0]
  set slack [get_property $path_end slack]
  if { $slack >= $::env(TOP_ECO_SETUP_MARGIN) } {
    break
  }
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if { $inst eq "NULL" } {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [lsearch -exact $names [$db_inst getName]] >= 0 } {
      continue
    }
    set twin [slvt_twin [$master getName]]
    if { $twin ne "" } {
      $db_inst swapMaster $twin
      lappend names [$db_inst getName]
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

set setup [sta::worst_slack -max -scene WC]
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack -min -scene BC]
puts [format "ECO after: WC setup worst slack %.1f ps (scan_en held at 0), BC hold worst slack %.1f ps, %d cells swapped" \
  $setup $hold $swapped]
if { $hold < 0 } {
  utl::error FLW 601 [format "The swaps leave hold at FF at %.1f ps." $hold]
}

file copy -force $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final_pre_eco.odb
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

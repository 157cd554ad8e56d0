# Routed partition ECO

# Each pass loads one corner, as sign-off times it, then edits, legalizes and routes the touched nets
# again globally. The hold pass then runs the detailed router on every net left without wires.
source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl
set pass $::env(ECO_PASS)
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# Read the libraries and the database, without the flow's constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { $pass eq "setup" } {
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  read_db $eco_results/6_eco_setup.odb
}
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the parasitics, then the constraints, then the parasitics again
# The port budgets count from the register nearest the mean clock arrival, which must be measured with
# wires, and the timer keeps the reduced wire models it had when the constraints asked for arrivals.
proc eco_parasitics { spef } {
  foreach name [sta::scenes] {
    read_spef -corner $name $spef
  }
}
eco_parasitics $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(SLICE_CONSTRAINTS)
set_propagated_clock [all_clocks]
eco_parasitics $::env(RESULTS_DIR)/6_final.spef

# Report the misses
proc eco_report { label } {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} kind {setup hold} {
      puts [format "ECO %s: %s %s worst slack %.1f ps, TNS %.1f ps" $label $name $kind \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  puts "ECO $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}
eco_report "$pass pass, before"

# Record each cell's master and place, and each net's pins
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Start the incremental global route
# Fill goes first, so that the router sees only the cells.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair
# Margins stand for the difference between this extraction and sign-off's, a few picoseconds.
if { $pass eq "setup" } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -verbose
}

# Legalize only new and resized cells
# Taps are LOCKED already, so only the cells locked here are set back to PLACED.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO $pass pass: [llength $changed] new or resized cells"

# Find the touched nets
# A net is touched when its pins changed, or when it reaches a new, resized or moved cell. A buffer
# removed by the repair leaves a surviving net whose cells are all unchanged, so the pin lists are compared too.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]) } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
    lappend changed $inst
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}

# Drop the touched nets' wires and route them again globally
set dropped 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "ECO $pass pass: [dict size $touched] touched nets, wires of $dropped dropped"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_${pass}_congestion.rpt

if { $pass eq "setup" } {
  write_db $eco_results/6_eco_setup.odb
  exit
}

# Route every net without wires
# Each iteration of the router visits the whole die, about 13 minutes on 4 threads, so the count is kept low.
# The router stops with DRT-1231 when a pin of an untouched net has lost its access point next to a
# moved cell. That net's wires are then dropped as well, and the router runs again.
proc unrouted_nets { block } {
  set names {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend names [$net getName]
    }
  }
  return $names
}
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for { set attempt 1 } { 1 } { incr attempt } {
  puts "ECO: detailed route $attempt on [llength [unrouted_nets $block]] nets without wires"
  set log_start [file size $log_file]
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  } message]
  if { !$failed } {
    break
  }
  set stream [open $log_file r]
  seek $stream $log_start
  set lost [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if { $attempt == 3 || [llength $lost] == 0 } {
    error "ECO: detailed route stopped: $message"
  }
  foreach {line pin} $lost {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "ECO: no net found for pin $pin"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts "ECO: pin $pin lost its access point, wires of [$net getName] dropped"
  }
}
puts "ECO: detailed route left [drt::detailed_route_num_drvs] violations by its own count"
set open_nets [unrouted_nets $block]
if { [llength $open_nets] > 0 } {
  error "ECO: [llength $open_nets] nets left without wires, first [lindex $open_nets 0]"
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save as the fill stage of the ECO variant
# Written before extraction, since extract_parasitics drops the router's patches (minimum-area and
# corner fill shapes) from the block, and the GDS streamed from such a database breaks those rules.
write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
file copy -force $eco_results/6_1_fill.sdc $eco_results/6_final.sdc

# Report the misses after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_results/eco_after.spef
eco_parasitics $eco_results/eco_after.spef
eco_report "hold pass, after"

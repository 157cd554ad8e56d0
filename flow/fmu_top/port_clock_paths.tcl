# Port register clock paths

source $::env(SCRIPTS_DIR)/load.tcl
set tag $::env(PORT_TAG)
set ::clock_tree_built 1

# Read the stage's constraints and parasitics
# A tree database is timed as cts_finish.tcl times it, on the unit's own SDC
# (whose driving cell on clk the written SDC drops) and the clock wire estimate.
# A routed one is timed as final_figures.tcl times it, on its SPEF at both corners.
if { $::env(PORT_PARASITICS) eq "estimate" } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(PORT_ODB)
  read_sdc $::env(TOP_SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -resistance $::env(TOP_CLOCK_WIRE_RES) -capacitance $::env(TOP_CLOCK_WIRE_CAP)
  estimate_parasitics -placement
} elseif { $::env(PORT_PARASITICS) eq "spef" } {
  load_design $::env(PORT_ODB) $::env(PORT_SDC)
  foreach corner {WC BC} {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(PORT_ODB)].spef
  }
} else {
  utl::error FLW 430 "PORT_PARASITICS is $::env(PORT_PARASITICS), not estimate or spef."
}
set block [ord::get_db_block]

source $::env(TOP_DIR)/figures.tcl
set_propagated_clock [all_clocks]
report_figures $tag

proc clock_input { inst } {
  set input [$inst findITerm A]
  if { $input eq "NULL" } {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc arrival_ps { iterm corner } {
  set pin [sta::find_pin [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times clk $corner] } {
    return "-"
  }
  return [format %.1f [sta::time_sta_ui [dict get $times clk $corner]]]
}

proc location { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.1f, %.1f)" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# List the cells from the unit pin to a register, root first
proc clock_path { register } {
  set path {}
  set input [$register findITerm CLK]
  while { 1 } {
    set driver [[$input getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [list $inst $driver [$input getNet]]]
    set input [clock_input $inst]
    if { $input eq "NULL" } {
      break
    }
  }
  return $path
}

# Rank port registers by their offset from the mean at SS
set port_pins [port_register_pins]
set means {}
foreach corner {WC BC} {
  dict set means $corner [mean_clock_arrival clk $corner]
}
set ranked {}
foreach pin $port_pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set offset [expr { [sta::time_sta_ui [dict get $times clk WC]] - [dict get $means WC] }]
  set offset_ff [expr { [sta::time_sta_ui [dict get $times clk BC]] - [dict get $means BC] }]
  lappend ranked [list $offset $offset_ff [sta::sta_to_db_inst [$pin instance]]]
}
set ranked [lsort -real -index 0 $ranked]
set lines {}
lappend lines [format "%s: mean register arrival %.1f ps at SS, %.1f ps at FF" \
  $tag [dict get $means WC] [dict get $means BC]]

# List the earliest and latest port registers with their leaf drivers
set count $::env(PORT_LIST)
foreach {label entries} [list earliest [lrange $ranked 0 $count-1] \
                               latest [lreverse [lrange $ranked end-[expr { $count - 1 }] end]]] {
  lappend lines "$tag: $label port registers (offset at SS, at FF, leaf driver)"
  foreach entry $entries {
    lassign $entry offset offset_ff register
    set leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
    lappend lines [format "  %6.1f %6.1f  %s %s  %s %s" $offset $offset_ff [$register getName] \
      [location $register] [$leaf getName] [[$leaf getMaster] getName]]
  }
}

# Group the port registers by leaf driver
set leaves {}
foreach entry $ranked {
  lassign $entry offset offset_ff register
  set leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
  dict lappend leaves [$leaf getName] $offset
}
lappend lines "$tag: leaves with a port register more than $::env(PORT_LEAF_LIMIT) ps from the mean at SS (port registers, earliest, latest)"
dict for {name offsets} $leaves {
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest [tcl::mathfunc::max {*}$offsets]
  if { $earliest < -$::env(PORT_LEAF_LIMIT) || $latest > $::env(PORT_LEAF_LIMIT) } {
    set leaf [$block findInst $name]
    lappend lines [format "  %-50s %-20s %-16s %3d %6.1f %6.1f" $name [[$leaf getMaster] getName] \
      [location $leaf] [llength $offsets] $earliest $latest]
  }
}

# Trace the clock paths of the earliest, the latest and any named register
set traced [list [lindex $ranked 0] [lindex $ranked end]]
foreach name [split [string trim $::env(PORT_TRACE)]] {
  set found [lsearch -inline -all -index 2 $ranked [$block findInst $name]]
  if { [llength $found] != 1 } {
    utl::error FLW 431 "$name is no port register of clk."
  }
  lappend traced [lindex $found 0]
}
foreach entry $traced {
  lassign $entry offset offset_ff register
  lappend lines [format "%s: clock path of %s, %.1f ps from the mean at SS" $tag [$register getName] $offset]
  foreach step [clock_path $register] {
    lassign $step inst driver net
    set loads [llength [lsearch -all -not -exact [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
    lappend lines [format "  %-50s %-22s %-18s out %6s ps SS %6s ps FF, %d loads on %s" \
      [$inst getName] [[$inst getMaster] getName] [location $inst] \
      [arrival_ps $driver WC] [arrival_ps $driver BC] $loads [$net getName]]
  }
  set clock_pin [$register findITerm CLK]
  lappend lines [format "  %-50s %-22s %-18s CLK %6s ps SS %6s ps FF" [$register getName] \
    [[$register getMaster] getName] [location $register] [arrival_ps $clock_pin WC] [arrival_ps $clock_pin BC]]
}

# Count port registers past the plan's bound on each side
set bound $::env(PORT_BOUND)
foreach corner {0 1} name {SS FF} {
  set early 0
  set late 0
  foreach entry $ranked {
    set value [lindex $entry $corner]
    if { $value < -$bound } { incr early }
    if { $value > $bound } { incr late }
  }
  lappend lines [format "%s %s: %d port registers more than %s ps before the mean, %d more than %s ps after it, of %d" \
    $tag $name $early $bound $late $bound [llength $ranked]]
}

set sink [open $::env(REPORTS_DIR)/${tag}_port_paths.txt w]
puts $sink [join $lines "\n"]
close $sink
puts [join $lines "\n"]

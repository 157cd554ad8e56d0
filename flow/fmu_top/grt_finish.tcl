# Repair and check at global route

source $::env(TOP_DIR)/figures.tcl
puts "Global route: finished without overflow"

# Rebalance the register tree on global-route parasitics
source $::env(TOP_DIR)/grt_balance.tcl
estimate_parasitics -global_routing
lassign [balance_at_global_route [ord::get_db_block]] balance_added balance_removed
set trim_edits [trim_late_port_leaves [ord::get_db_block] [port_register_pins]]

# Estimate on placement once after a clock cell change
# Repair after an incremental route that added or removed a clock cell stopped with EST-0104
# (inconsistent parasitics state), also after a full route and a new global-route estimate.
# An estimate on placement clears the state, and the global-route estimate then stands again.
if { $balance_added + $balance_removed + $trim_edits > 0 } {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Repair on global route parasitics
# The flow's own repair is skipped, because it would repair setup with scan_en free.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Wires longer than TOP_MAX_WIRE_LENGTH get repeaters whatever their estimated slew: in run 15,
# BUFx3 drivers 160 um from the u_reg_core.count_high registers read under the slew target on
# global-route parasitics and 0.358 ns at SS after routing, against 0.32.
set design_args [list -verbose -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)]
append_env_var design_args CAP_MARGIN -cap_margin 1
append_env_var design_args SLEW_MARGIN -slew_margin 1
append_env_var design_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
log_cmd repair_design {*}$design_args
# Hold is repaired to TOP_GRT_HOLD_MARGIN here: the worst hold path at FF lost
# 16 to 17 ps between global route and extraction in run 14 (+10.0 to -6.4 ps on
# the trial top, +22.0 to +5.0 ps on the recorded one).
set tree_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
source $::env(TOP_DIR)/repair.tcl
set ::env(HOLD_SLACK_MARGIN) $tree_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
puts "Global route: [expr { [llength [$block getInsts]] - $cells_before }] cells added by repair"
report_figures 5_1_grt

# Stop ahead of detailed routing while slack is short
# Setup is taken with scan_en held at 0, as in the repair, and the partitions'
# scan paths are reported on their own line. Only a clear miss stops the flow,
# because setup came out better after detailed routing on earlier blocks.
set setup 1e9
set scan_setup 1e9
set_case_analysis 0 [get_ports scan_en]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  if { [regexp {^(u_slice_\w+/scan_in|scan_out\[[0-7]\])} $endpoint]
       || [regexp {^(u_slice_\w+/scan_out|scan_in\[[0-7]\])} $startpoint] } {
    set scan_setup [expr { min($scan_setup, $slack) }]
  } else {
    set setup [expr { min($setup, $slack) }]
  }
}
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack -min]
puts [format "Global route: worst setup slack %s ps on partition scan paths, %s ps elsewhere" \
  [expr { $scan_setup < 1e9 ? [format %.1f $scan_setup] : "met" }] \
  [expr { $setup < 1e9 ? [format %.1f $setup] : "met" }]]
set setup [expr { min($setup, $scan_setup) }]
if { $setup < $::env(TOP_GRT_SETUP_FLOOR) || $hold < $::env(TOP_GRT_HOLD_FLOOR) } {
  utl::error FLW 501 [format "Slack at global route is %.1f ps setup and %.1f ps hold, below %s and %s ps." \
    $setup $hold $::env(TOP_GRT_SETUP_FLOOR) $::env(TOP_GRT_HOLD_FLOOR)]
}

# Channel grid drop

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Clear the channel on this session's copy of the grid, as the floorplan stage does
if { $::env(DROP_CLEAR_CHANNEL) } {
  source $::env(TOP_DIR)/channel_grid.tcl
}
source $::env(TOP_DIR)/final_start.tcl

proc drop_run { label } {
  foreach {net voltage} [list VDD $::env(VOLTAGE) VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    puts "Channel drop: $label $net"
    analyze_power_grid -net $net -voltage_file $::env(REPORTS_DIR)/drop_${label}_$net.csv
  }
}

# Run with the flow's own current, from the cells' power
drop_run $::env(DROP_LABEL)_cells

# Run again with each partition at the power of its own sign-off run
foreach inst [get_cells u_slice_*] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $::env(DROP_SLICE_POWER)
}
drop_run $::env(DROP_LABEL)_partitions

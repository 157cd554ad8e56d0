# Unit views

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views
source [file join [file dirname [info script]] .. lib timing_view.tcl]

# Read one corner only, with the partition's own view at that corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
if { [$block getName] ne "fmu_top" } {
  utl::error FLW 120 "$::env(UNIT_ODB) holds [$block getName], not fmu_top."
}
puts "Unit views: $corner from $::env(UNIT_ODB)"

# Drop the clock ports' driving cells, the derates and the output loads
set view_sdc $views/fmu_top_views_$corner.sdc
lassign [view_constraints $::env(UNIT_SDC) $view_sdc {clk mgmt_clk} 1] dropped narrowed loads
if { $dropped < 2 || $loads == 0 } {
  utl::error FLW 121 "Dropped $dropped driver and derate lines and $loads loads from $::env(UNIT_SDC)."
}
puts "Unit views: dropped $dropped clock-driver and derate lines and $loads output loads, narrowed $narrowed, from $::env(UNIT_SDC)"
read_sdc $view_sdc

# Time the routed unit with its own trees
read_spef $::env(UNIT_SPEF)
set_propagated_clock [all_clocks]

# Write the timing view
set lib_name fmu_top_$corner
write_timing_model -library_name $lib_name -cell_name fmu_top $views/$lib_name.lib
puts "Unit views: wrote $views/$lib_name.lib"

if { !$::env(VIEW_WRITE_LEF) } {
  exit
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/fmu_top.lef
puts "Unit views: wrote $views/fmu_top.lef"

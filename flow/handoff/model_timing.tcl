# Unit timing on its own Liberty

source [file join [file dirname [info script]] .. .. scripts timing_record.tcl]

set start_time [clock seconds]
set record_file [open $::env(MODEL_RECORD) w]
set paths_report $::env(MODEL_PATHS)
close [open $paths_report w]
record corner $::env(MODEL_CORNER)
record mode $::env(MODEL_MODE)

# Read the corner's Liberty and the unit's view
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MODEL_UNIT_LIB)
read_verilog $::env(MODEL_NETLIST)
link_design fmu_top_model
step "linked fmu_top_model on $::env(MODEL_UNIT_LIB)"

# Check that the unit is its view
set channel [open $::env(MODEL_UNIT_LIB)]
regexp {library\s*\(\s*"?([^)"]+)"?\s*\)} [gets $channel] -> view
close $channel
set cell [get_cells u_model]
if {![$cell is_leaf] || [get_name [[$cell liberty_cell] liberty_library]] ne $view} {
    error "u_model is not bound to the view $view"
}

read_sdc $::env(MODEL_SDC)
step "read $::env(MODEL_SDC)"

unit_paths
record end
close $record_file
step "done"

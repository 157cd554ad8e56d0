# Unit timing on the partition's abstract

source [file join [file dirname [info script]] .. .. scripts timing_record.tcl]

set start_time [clock seconds]
set record_file [open $::env(ABSTRACT_RECORD) w]
set paths_report $::env(ABSTRACT_PATHS)
close [open $paths_report w]
set corner $::env(ABSTRACT_CORNER)
set instances {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
record corner $corner
record mode $::env(ABSTRACT_MODE)

# Read the corner's Liberty and the partition's view
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_liberty $::env(ABSTRACT_SLICE_LIB)
read_verilog $::env(ABSTRACT_NETLIST)
link_design fmu_top
step "linked fmu_top on $::env(ABSTRACT_SLICE_LIB)"

# Check that each instance is the partition's view
set channel [open $::env(ABSTRACT_SLICE_LIB)]
regexp {library\s*\(\s*"?([^)"]+)"?\s*\)} [gets $channel] -> view
close $channel
foreach instance $instances {
    set cell [get_cells $instance]
    if {![$cell is_leaf] || [get_name [[$cell liberty_cell] liberty_library]] ne $view} {
        error "$instance is not bound to the view $view"
    }
}

# Read the unit's parasitics and its hand-off constraints
read_spef $::env(ABSTRACT_SPEF)
read_sdc $::env(ABSTRACT_SDC)
step "read $::env(ABSTRACT_SPEF) and $::env(ABSTRACT_SDC)"

# Hold the scan flops' enables rather than the port in shift, as flat timing does
if {$::env(ABSTRACT_MODE) eq "shift"} {
    step "held [hold_scan_enables] scan flop SE pins at 1 in place of the scan_en port"
}

# Count drivers without parasitics
set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no unannotated-driver count in: $annotation"
}
record unannotated $unannotated

foreach instance $instances {
    port_paths $instance
    step "found the port paths of $instance"
}

record end
close $record_file
step "done"

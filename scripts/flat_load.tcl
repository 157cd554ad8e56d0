# Flat design load

source [file join [file dirname [info script]] timing_record.tcl]

set start_time [clock seconds]
set record_file [open $::env(FLAT_RECORD) w]
set instances {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
record corner $::env(FLAT_CORNER)
record mode $::env(FLAT_MODE)
record threads [sta::thread_count]

# Read the corner's Liberty
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
    record input liberty $lib
}
step "read [llength $::env(FLAT_LIBS)] Liberty files at $::env(FLAT_CORNER)"

# Link both levels
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design fmu_top
record input top_netlist $::env(FLAT_TOP_NETLIST)
record input slice_netlist $::env(FLAT_SLICE_NETLIST)
step "linked fmu_top"

# Check the partition instances
foreach instance $instances {
    set found [get_cells -quiet $instance]
    if {![llength $found]} { error "no instance $instance in the top netlist" }
    if {[$found is_leaf]} { error "$instance is a leaf cell ([get_name [$found cell]]), not the partition netlist rule_slice" }
    set module [get_name [$found cell]]
    if {$module ne "rule_slice"} { error "$instance is $module, not rule_slice" }
}

# Allow black boxes for physical-only cells alone
# Tap, fill and decap cells have no Liberty view and no signal pins, so they are counted and left out.
set physical {}
foreach cell [get_cells -hierarchical *] {
    if {![$cell is_leaf] || [[$cell cell] liberty_cell] ne "NULL"} continue
    set master [get_name [$cell cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        error "[get_full_name $cell] is $master, which has no Liberty view at $::env(FLAT_CORNER)"
    }
    dict incr physical $master
}
dict for {master count} $physical { record blackbox $master $count }

# Read the parasitics
read_spef $::env(FLAT_TOP_SPEF)
record input top_spef $::env(FLAT_TOP_SPEF)
step "read the top SPEF"
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
    record input slice_spef $instance $::env(FLAT_SLICE_SPEF)
    step "read the partition SPEF for $instance"
}

# Count unannotated drivers by level
# A driver whose net reaches no load (an unused macro output, a tree's dummy load) needs no parasitics.
set annotation_report $::env(FLAT_OUT)/annotation_$::env(FLAT_MODE)_$::env(FLAT_CORNER).txt
report_parasitic_annotation -report_unannotated > $annotation_report
set counts {}
foreach level [concat top $instances] {
    foreach kind {unannotated partial dangling} { dict set counts $level $kind 0 }
}
set section ""
set channel [open $annotation_report]
while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} { set section unannotated; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set section partial; continue }
    if {[regexp {^  } $line] || [string trim $line] eq ""} continue
    if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} { error "unread line in $annotation_report: $line" }
    set level top
    foreach instance $instances {
        if {[string match "$instance/*" $name]} { set level $instance }
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "annotation report names $name, which is no pin" }
    set kind $section
    if {$section eq "unannotated"} {
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_leaf] && [$other is_load]} { incr loads }
        }
        $connected finish
        if {!$loads} { set kind dangling }
    }
    dict set counts $level $kind [expr {[dict get $counts $level $kind] + 1}]
}
close $channel
dict for {level kinds} $counts {
    record annotation $level [dict get $kinds unannotated] [dict get $kinds partial] [dict get $kinds dangling]
}
step "counted parasitic annotation"

# Read the top constraints as sign-off does
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::env(SCAN_EN_HELD) [expr {$::env(FLAT_MODE) eq "shift" ? 1 : 0}]
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]
record input top_sdc $::env(FLAT_TOP_SDC)
step "read $::env(FLAT_TOP_SDC) in $::env(FLAT_MODE)"

# Hold the scan flops' enables rather than the port in shift
if {$::env(FLAT_MODE) eq "shift"} {
    set held [hold_scan_enables]
    record se_held $held
    step "held $held scan flop SE pins at 1 in place of the scan_en port"
}

# Check that the held scan_en reaches each partition
# In func, the loads of each instance's scan_en pin; in shift, the SE pins of its scan flops.
foreach instance $instances {
    set values {}
    if {$::env(FLAT_MODE) eq "shift"} {
        foreach cell [all_registers -cells] {
            if {![string match "$instance/*" [get_full_name $cell]]} continue
            set pin [get_pins -quiet [get_full_name $cell]/SE]
            if {[llength $pin] == 1} { lappend values [sta::pin_sim_logic_value $pin] }
        }
    } else {
        set connected [[get_pins $instance/scan_en] connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {[$pin is_leaf] && [$pin is_load] && [string match "$instance/*" [get_full_name $pin]]} {
                lappend values [sta::pin_sim_logic_value $pin]
            }
        }
        $connected finish
    }
    record scan_en $instance {*}[lsort -unique $values]
}

# Note where the port budgets count from
# In a flat session the SDC's mean arrival is taken over the partitions' registers too.
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    set level top
    foreach instance $instances {
        if {[string match "$instance/*" $pin]} { set level $instance }
    }
    record reference $clock $pin $level
}

# Map the partition exceptions to each instance
proc instance_pins {pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "the partition exception pattern $pattern matches no pin" }
    record exception_pins $pattern [llength $pins]
    return $pins
}
source $::env(FLAT_EXCEPTIONS)
step "mapped the partition exceptions"

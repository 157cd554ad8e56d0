# Flat timing across both levels

source [file join [file dirname [info script]] flat_load.tcl]

set paths_report $::env(FLAT_OUT)/paths_$::env(FLAT_MODE)_$::env(FLAT_CORNER).txt
close [open $paths_report w]

# Whole design
foreach side {max min} { worst all all $side }
step "found the worst paths of the whole design"

# Paths through each instance's ports
foreach instance $instances {
    port_paths $instance
    step "found the port paths of $instance"
}

# Arrival at a leaf pin, earliest or latest over its clk paths
proc pin_arrival {pin side {edges {rise fall}}} {
    set best ""
    set vertex [lindex [$pin vertices] end]
    foreach edge $edges {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) clk [v^]} [$path tag]]} continue
            set time [$path arrival]
            if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} { set best $time }
        }
        $paths finish
    }
    return $best
}

# Measure input arrivals against each instance's mean clock arrival
# The first cell behind each functional input pin stands for the pin, and the mean is that of the
# earliest and latest rising arrival at every register clock pin of the instance, as the SDC's reference uses.
set side [expr {$::env(FLAT_CORNER) eq "FF" ? "min" : "max"}]
foreach instance $instances {
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match "$instance/*" [get_full_name $pin]]} continue
        set early [pin_arrival $pin min rise]
        set late [pin_arrival $pin max rise]
        if {$early eq "" || $late eq ""} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} { error "no clocked register found in $instance" }
    set mean [expr {$sum / $count}]
    record mean $instance [ps $mean] $count
    foreach pin [get_pins $instance/*] {
        set port [get_name [$pin port]]
        if {$port eq "clk" || [string match scan_* $port] || [get_property $pin direction] ne "input"} continue
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {![$leaf is_leaf] || ![$leaf is_load] || ![string match "$instance/*" [get_full_name $leaf]]} continue
            set time [pin_arrival $leaf $side]
            if {$time ne ""} { record arrival $instance $port $side [ps [expr {$time - $mean}]] [get_full_name $leaf] }
        }
        $connected finish
    }
    step "measured the input arrivals of $instance"
}

# Paths inside each partition and inside the top
set top_cells {}
foreach cell [get_cells *] {
    if {[$cell is_leaf]} { lappend top_cells $cell }
}
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]
foreach side {max min} { worst top inside $side -from $top_from -to $top_to }
step "found the paths inside the top"
foreach instance $instances {
    set cells [get_cells $instance/*]
    foreach side {max min} { worst $instance inside $side -from $cells -to $cells }
    step "found the paths inside $instance"
}

record end
close $record_file
step "done"

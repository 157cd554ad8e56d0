# Flat timing of the unit's ports

source [file join [file dirname [info script]] flat_load.tcl]

set paths_report $::env(FLAT_OUT)/unit_paths_$::env(FLAT_MODE)_$::env(FLAT_CORNER).txt
close [open $paths_report w]

# Worst path of each port group
unit_paths
step "found the worst path of each unit port group"

# Rising clock arrival at a pin, earliest or latest
proc clock_arrival {pin side} {
    set best ""
    set paths [[lindex [$pin vertices] end] path_iterator rise $side]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} { set best $time }
    }
    $paths finish
    if {$best eq ""} { error "no clock arrives at [get_full_name $pin]" }
    return $best
}

# Record the clock arrival at each reference pin of the port delays
# A timing model has none of these pins, so its run counts each port delay from the arrival recorded here.
set channel [open $::env(FLAT_TOP_SDC)]
set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
foreach option $names {
    regexp {\{([^\}]+)\}} $option -> name
    set pin [get_pins $name]
    record refpin $name [ps [clock_arrival $pin min]] [ps [clock_arrival $pin max]]
}
step "recorded the clock arrival at [llength $names] reference pins"

record end
close $record_file
step "done"

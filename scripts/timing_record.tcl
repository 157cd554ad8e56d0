# Timing records and port paths

proc record {args} {
    puts $::record_file [join $args "\t"]
    flush $::record_file
}

proc step {text} {
    puts "flat: $text ([expr {[clock seconds] - $::start_time}] s)"
}

proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

# Record the worst path of one set
proc worst {scope kind side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set best ""
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
    }
    if {$best eq ""} {
        record nopath $scope $kind $name
        return
    }
    set start [get_full_name [[[$best path] start_path] pin]]
    record slack $scope $kind $name [ps [$best slack]] $start [get_full_name [$best pin]]
    set channel [open $::paths_report a]
    puts $channel "\n== $scope $kind $name"
    close $channel
    report_checks {*}$args -path_delay $side -fields {cap slew input_pin} -digits 2 >> $::paths_report
}

# Split an instance's pins, clock aside, into inputs and outputs, with and without the scan ports
proc instance_ports {instance} {
    set ports [dict create input {} output {} func_input {} func_output {}]
    foreach pin [get_pins $instance/*] {
        set port [get_name [$pin port]]
        if {$port eq "clk"} continue
        set side [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
        dict lappend ports $side $pin
        if {![string match scan_* $port]} { dict lappend ports func_$side $pin }
    }
    return $ports
}

# Record the worst setup and hold path through each group of an instance's ports
proc port_paths {instance} {
    set ports [instance_ports $instance]
    record ports $instance [llength [dict get $ports input]] [llength [dict get $ports output]]
    record func_ports $instance [llength [dict get $ports func_input]] [llength [dict get $ports func_output]]

    # Separate the scan ports, which carry no functional data in func
    foreach side {max min} {
        foreach kind {input output func_input func_output} {
            worst $instance $kind $side -through [dict get $ports $kind]
        }
    }
}

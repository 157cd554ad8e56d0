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

# Hold each scan flop's enable at 1 in shift, in place of the scan_en port
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so with the port held
# every register behind a gate, and every port path of the partitions, went untimed in shift.
# Holding each scan flop's SE pin at 1 times the shift paths, and leaves the gates' SE free,
# so that they pass the clock as they do in silicon while scan_en is high.
proc hold_scan_enables {} {
    unset_case_analysis [get_ports scan_en]
    set held 0
    foreach cell [all_registers -cells] {
        if {[string match ICG* [get_name [$cell liberty_cell]]]} continue
        set pin [get_pins -quiet [get_full_name $cell]/SE]
        if {[llength $pin] == 1} {
            set_case_analysis 1 $pin
            incr held
        }
    }
    if {!$held} { error "no scan flop SE pin found to hold in shift" }

    # scan_en is a constant of the mode, so the paths that start at the freed port do not exist in it
    set_false_path -from [get_ports scan_en]
    return $held
}

# Group the unit's ports by prefix and direction, clocks and scan_en aside
proc unit_port_groups {} {
    set groups [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        switch -glob -- $name {
            clk - mgmt_clk - scan_en { continue }
            rst_n - mgmt_rst_n { set group reset }
            key_* - res_* - reg_* - scan_* - lk_* - wr_* - rs_* { set group [lindex [split $name _] 0] }
            default { error "unit port $name fits no port group" }
        }
        set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
        dict lappend groups ${group}_$direction $port
    }
    return $groups
}

# Record the worst setup and hold path from or to each port group of the unit
proc unit_paths {} {
    dict for {group ports} [unit_port_groups] {
        record ports unit $group [llength $ports]
        set way [expr {[string match *_in $group] ? "-from" : "-to"}]
        foreach side {max min} {
            worst unit $group $side $way $ports
        }
    }
}

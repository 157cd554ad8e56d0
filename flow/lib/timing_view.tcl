# Timing view constraints

# Copy an SDC without its derates and without the driving cell of the clock ports
# The driving cell would count into every arc of the model, and the level above
# applies its own derate to the model's delay arcs. With drop_loads, the output
# loads go too, because write_timing_model keeps a set_load under every point of
# its load tables (the partition's 25 fF added about 84 ps to each output arc at SS).
proc view_constraints { source_sdc view_sdc clock_ports { drop_loads 0 } } {
  set source [open $source_sdc r]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source

  set clock_list [expr { [llength $clock_ports] == 1 ? $clock_ports : "{$clock_ports}" }]
  set kept {}
  set dropped 0
  set narrowed 0
  set loads 0
  foreach line [split $text "\n"] {
    if { $drop_loads && [regexp {^\s*set_load\M} $line] } {
      incr loads
      continue
    }
    if { [regexp {^\s*set_timing_derate\M} $line] } {
      incr dropped
      continue
    }
    if { [regexp {^\s*set_driving_cell\M.*\[get_ports \{?([^\s\}]+)\}?\]\s*$} $line -> port]
         && $port in $clock_ports } {
      incr dropped
      continue
    }
    if { [regexp {^\s*set_driving_cell\M.*\[all_inputs\]} $line] } {
      set line [string map [list {[all_inputs]} "\[delete_from_list \[all_inputs\] \[get_ports $clock_list\]\]"] $line]
      incr narrowed
    }
    lappend kept $line
  }

  set sink [open $view_sdc w]
  puts $sink [join $kept "\n"]
  close $sink
  return [list $dropped $narrowed $loads]
}

# Scan chain stitching by location

source $::env(PROJECT_DIR)/flow/lib/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr { round(10.0 * $dbu) }]

# Sort the top's scan flops by clock domain
set domains [dict create clk {} mgmt_clk {}]
foreach inst [scan_flops $block] {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set clock [get_name [lindex $clocks 0]]
  if { [llength $clocks] != 1 || ![dict exists $domains $clock] } {
    utl::error FLW 250 "Flop [$inst getName] has clocks {[get_name $clocks]}."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# Find the synchronizers' first stages, which no chain may end on
set first_stages {}
foreach inst [scan_flops $block] {
  if { [string match "*_sync.stage1*" [$inst getName]] } {
    lappend first_stages [$inst getName]
  }
}
if { [llength $first_stages] == 0 } {
  utl::error FLW 251 "No synchronizer first stage found by name."
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Make the RTL's chain heads scan flops of their own chains
# The RTL puts one clk register, scan_head[k], between port scan_in[k] and the
# partition's scan_in pin, since the unit's scan_in ports carry the key budget in
# func. Its scan input takes its data input's net, so that it passes the port in
# both modes and stays out of the top's own chains.
proc driven_from { net port_net } {
  # Follow the net back through buffers and inverters to the port
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net eq $port_net } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|INV)} [$master getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

proc drives_partition { net } {
  # Follow the net forward through buffers and inverters to a partition pin
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set loads [input_loads $net]
    if { [llength $loads] != 1 } {
      return ""
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if { [$master isBlock] } {
      return $load
    }
    if { ![regexp {^(BUF|INV)} [$master getName]] } {
      return ""
    }
    set net [[[$load getInst] findITerm Y] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

set head_flops {}
set free_flops {}
foreach flop [dict get $domains clk] {
  lassign $flop inst x y
  if { [regexp {^scan_head\\?\[([0-7])\\?\]} [$inst getName] -> chain] } {
    dict set head_flops $chain $inst
  } else {
    lappend free_flops $flop
  }
}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 256 "Port scan_in\[$chain\] is missing or open."
  }
  if { ![dict exists $head_flops $chain] } {
    utl::error FLW 258 "No clk scan flop named scan_head\[$chain\] heads chain $chain."
  }
  set head [dict get $head_flops $chain]
  set d_net [[$head findITerm D] getNet]
  if { $d_net eq "NULL" || ![driven_from $d_net [$port getNet]] } {
    utl::error FLW 257 "[$head getName] does not take scan_in\[$chain\] through buffers and inverters."
  }
  set qn_net [[$head findITerm QN] getNet]
  set partition_pin [expr { $qn_net eq "NULL" ? "" : [drives_partition $qn_net] }]
  if { $partition_pin eq "" || ![string match scan_in* [[$partition_pin getMTerm] getName]] } {
    utl::error FLW 262 "[$head getName] does not reach a partition's scan_in pin through buffers and inverters."
  }
  set si [$head findITerm SI]
  $si disconnect
  $si connect $d_net
  puts [format "Scan chain %d: headed by %s, which drives %s/%s" $chain [$head getName] \
    [[$partition_pin getInst] getName] [[$partition_pin getMTerm] getName]]
}

# Split the clk flops west and east into chains 8 and 9
set core_flops [lsort -integer -index 1 $free_flops]
set half [expr { [llength $core_flops] / 2 }]
if { $half == 0 } {
  utl::error FLW 254 "Too few clk scan flops for two chains."
}
stitch_chain $block 8 [snake_order [lrange $core_flops 0 [expr { $half - 1 }]] $strip] $first_stages
stitch_chain $block 9 [snake_order [lrange $core_flops $half end] $strip] $first_stages

# Give the mgmt_clk flops chain 10 of their own
set mgmt_flops [dict get $domains mgmt_clk]
if { [llength $mgmt_flops] < 2 } {
  utl::error FLW 255 "Too few mgmt_clk scan flops for chain 10."
}
stitch_chain $block 10 [snake_order $mgmt_flops $strip] $first_stages

set scan_en_net [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Gate each partition chain's scan_out with scan_en
# The specification has scan_out read 0 in functional use. The partition gates
# its own scan_out, but its timing views carry no case analysis, so the gate at
# this level is what holds the port constant in func.
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if { $port_net eq "NULL" } {
    utl::error FLW 259 "Port scan_out\[$chain\] is open."
  }
  set driver [$port_net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 260 "Port scan_out\[$chain\] has no driver."
  }

  # Keep the port buffer, or add one when the partition drives the port directly
  set buffer [$driver getInst]
  if { [[$buffer getMaster] isBlock] } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $port disconnect
    [$buffer findITerm A] connect $port_net
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
  } elseif { ![string match BUF* [[$buffer getMaster] getName]] } {
    utl::error FLW 261 "Port scan_out\[$chain\] is driven by [[$buffer getMaster] getName]."
  }
  set input [$buffer findITerm A]
  set source_net [$input getNet]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $input disconnect
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gated_net
  $input connect $gated_net
  puts "Scan chain $chain: scan_out gated by scan_en ahead of [$buffer getName]"
}

# Put every load of a scan port behind its port buffer
# Chains 8 to 10 start at ports that the RTL leaves unread, so the flow gave
# them no port buffer, and the scan_out gates load the scan_en port itself.
proc buffer_port_loads { block buffer_master name } {
  set port_net [[$block findBTerm $name] getNet]
  set buffer ""
  set others {}
  foreach iterm [input_loads $port_net] {
    if { $buffer eq "" && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffer [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if { [llength $others] == 0 } {
    return
  }
  if { $buffer eq "" } {
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $buffer_master "${label}_port_buffer"]
    set buffered_net [odb::dbNet_create $block "${label}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
    $buffer setLocation {*}[[[lindex $others 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  set buffered_net [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  puts "Scan ports: [llength $others] loads of $name moved behind [$buffer getName]"
}
for { set chain 0 } { $chain < 11 } { incr chain } {
  buffer_port_loads $block $buffer_master "scan_in\[$chain\]"
}
buffer_port_loads $block $buffer_master scan_en

# Connect supplies of the gates added here
global_connect

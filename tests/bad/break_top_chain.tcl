# Bad input: open scan input on a partition chain's head flop

read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]

# Find the flop that feeds a partition's first scan input
# Since run 15 the partition chains start at the unit's scan_head registers, whose QN reaches the
# partition pin through an inverter or a placement buffer, so the search walks back through
# single-input buffers and inverters to the first cell with a scan input.
proc scan_driver { net } {
  for { set hop 0 } { $hop < 8 && $net ne "NULL" } { incr hop } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst findITerm SI] ne "NULL" } {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set head ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm {scan_in[0]}]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set head [scan_driver [$iterm getNet]]
  if { $head ne "" } {
    puts "Bad input: [$head getName] heads the chain into [$inst getName]/scan_in\[0\]"
    break
  }
}
if { $head eq "" } {
  error "no scan flop drives a partition's scan_in\[0\]"
}

# Leave its scan input open
puts "Bad input: scan input of [$head getName] left open"
[$head findITerm SI] disconnect
write_db $::env(BAD_DB)

# Clock delay cells

# Add a delay cell ahead of a clock pin
# The net is named apart from the cell, because a SPEF that gives a net and a
# cell one name loses the net's parasitics when it is read back.
proc add_delay_cell { block master load_iterm index } {
  set feed [$load_iterm getNet]
  set cell [odb::dbInst_create $block $master clk_delay_$index]
  set net [odb::dbNet_create $block clk_delayed_$index]
  $net setSigType CLOCK
  $load_iterm disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  $load_iterm connect $net
  lassign [[$load_iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Take a delay cell out and join its loads to its input net
proc remove_delay_cell { block cell } {
  set feed [[$cell findITerm A] getNet]
  set net [[$cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbNet_destroy $net
}

# Find the delay cells in a chain right ahead of a clock pin, nearest first
# Both the tree stage's root cells (clk_delay_*) and the subtree balance's cells
# (clk_balance_*) count.
proc delay_chain { iterm } {
  set chain {}
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set name [[$driver getInst] getName]
    if { ![string match clk_delay_* $name] && ![string match clk_balance_* $name] } {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

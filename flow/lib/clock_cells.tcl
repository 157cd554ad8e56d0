# Clock delay cells

# Add a cell ahead of a clock pin, placed at the pin's instance
# The net is named apart from the cell, because a SPEF that gives a net and a
# cell one name loses the net's parasitics when it is read back.
proc insert_clock_cell { block master load_iterm cell_name net_name } {
  set feed [$load_iterm getNet]
  set cell [odb::dbInst_create $block $master $cell_name]
  set net [odb::dbNet_create $block $net_name]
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

# Take a clock cell out and join its loads to its input net
proc remove_clock_cell { block cell } {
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

# Output net of a clock tree cell, or NULL for a dummy load
proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

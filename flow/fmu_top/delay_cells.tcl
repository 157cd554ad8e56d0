# Clock delay cells

source $::env(PROJECT_DIR)/flow/lib/clock_cells.tcl

# Add a delay cell ahead of a clock pin
proc add_delay_cell { block master load_iterm index } {
  return [insert_clock_cell $block $master $load_iterm clk_delay_$index clk_delayed_$index]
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

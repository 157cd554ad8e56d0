# Global route: repair margins of its own
# Run 13's repair at global route left +11.4 ps of setup on the lane 11 SRAM address, which
# read -0.3 ps after detailed routing. With repeaters on the long tree nets (run 14), hold on a
# scan hop from lane group 0 into lane group 1's key registers went from +10.1 ps at global
# route to -2.8 ps after detailed routing. Repair here therefore aims further than after the tree.
set ::env(SETUP_SLACK_MARGIN) $::env(SLICE_ROUTE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(SLICE_ROUTE_HOLD_MARGIN)
puts "Global route: repair margins $::env(SETUP_SLACK_MARGIN) ps setup, $::env(HOLD_SLACK_MARGIN) ps hold"

# Clock nets at single spacing on M6
# The tree's root nets carry the tree builder's double-spacing rule, which no M6 track beside the
# reserved ones leaves room for. The rule's M6 spacing is set back to the layer's own, as signal
# wires have it, so that clock nets keep M4 to M6.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set relaxed 0
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  set layer_rule [$rule getLayerRule $m6]
  if { $layer_rule ne "NULL" && [$layer_rule getSpacing] > [$m6 getSpacing] } {
    $layer_rule setSpacing [$m6 getSpacing]
    incr relaxed
  }
}
puts "Global route: M6 spacing of $relaxed clock wire rules set to [$m6 getSpacing] nm"

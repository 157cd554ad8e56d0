# Global route: repair margins of its own
# Run 13's repair at global route left +11.4 ps of setup on the lane 11 SRAM address, which
# read -0.3 ps after detailed routing. With repeaters on the long tree nets (run 14), hold on a
# scan hop from lane group 0 into lane group 1's key registers went from +10.1 ps at global
# route to -2.8 ps after detailed routing. Repair here therefore aims further than after the tree.
set ::env(SETUP_SLACK_MARGIN) $::env(SLICE_ROUTE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(SLICE_ROUTE_HOLD_MARGIN)
puts "Global route: repair margins $::env(SETUP_SLACK_MARGIN) ps setup, $::env(HOLD_SLACK_MARGIN) ps hold"

# Keep the clock nets off M6
# The tree's root nets route at double spacing, which no M6 track beside the reserved ones leaves
# room for: in run 34 detailed routing kept 23 M6 spacing markers against the reservation on
# clknet_0_u_group0.or_clk and u_group1.u_cg_wd.gated_clk, from its 6th to its 16th iteration.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M5

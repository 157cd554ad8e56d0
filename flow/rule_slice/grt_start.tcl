# Global route: setup repair margin of its own
# Run 13's repair at global route left +11.4 ps on the lane 11 SRAM address, which
# read -0.3 ps after detailed routing, so repair here aims further than after the tree.
set ::env(SETUP_SLACK_MARGIN) $::env(SLICE_ROUTE_SETUP_MARGIN)
puts "Global route: setup repair margin $::env(SETUP_SLACK_MARGIN) ps"

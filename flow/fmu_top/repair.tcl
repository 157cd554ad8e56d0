# Setup and hold repair

# Repair setup with scan_en held at 0, as sign-off times func. Left free, its
# input delay counts from the tree's mean arrival, so its paths to mgmt_clk
# registers can never meet the crossing bound, and no sign-off mode times them.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# Repair hold with scan_en free, so that the shift paths are repaired too
# The SRAMs' clock pins take TOP_SRAM_HOLD_MARGIN more hold margin. Each SRAM's
# clock buffer stands at the macro, up to 51 um from its feed, and the address
# pins lost about 15 ps of hold at FF from global route to extraction.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    lappend sram_clock_pins [get_pins [$inst getName]/clk]
  }
}
if { [llength $sram_clock_pins] != 2 } {
  utl::error FLW 410 "Found [llength $sram_clock_pins] SRAM clock pins, expected 2."
}
set_clock_uncertainty -hold $::env(TOP_SRAM_HOLD_MARGIN) $sram_clock_pins
repair_timing_helper -hold
unset_clock_uncertainty -hold $sram_clock_pins

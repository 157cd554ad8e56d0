# Slice starting utilization

source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Sum cell and macro area, with flops at their scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set scan_name [scan_master_name [$master getName]]
  if { $scan_name ne "" } {
    set scan_master [$db findMaster $scan_name]
    set area [expr { [$scan_master getWidth] * [$scan_master getHeight] / 1e6 }]
  }
  set cell_area [expr { $cell_area + $area }]
}

# Count two end caps a row and one tap each 50 um of row, as tapcell staggers them
# 25 um apart on alternate rows
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { [$tap_master getWidth] * [$tap_master getHeight] / 1e6 }]
set rows [expr { floor($core_height / 0.27 + 1e-6) }]
set taps [expr { round($rows * (2 + $core_width / 50.0)) }]
set utilization [expr { ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height) }]

puts [format "Slice outline: cells %.1f um2 (scan size), macros %.1f um2, taps %.0f" \
  $cell_area $macro_area $taps]
puts [format "Slice outline: %.3f x %.3f um core at %.1f%% starting utilization" \
  $core_width $core_height [expr { 100.0 * $utilization }]]

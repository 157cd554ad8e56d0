# Floorplan with a smaller core

read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]

# Lower the core's top edge by 40 rows, which takes the starting utilization above 53%
set core [$block getCoreArea]
set lowered [expr { [$core yMax] - 40 * round(0.27 * [$block getDbUnitsPerMicron]) }]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $lowered]
puts "Bad input: core top edge lowered by 40 rows to [expr { $lowered / double([$block getDbUnitsPerMicron]) }] um"
write_db $::env(BAD_DB)

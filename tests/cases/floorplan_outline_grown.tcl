# Usage: openroad -exit tests/cases/floorplan_outline_grown.tcl
# Writes a copy of the partition's placed database with its die one height step taller, as a
# netlist past the fixed outline would give; the floorplan check must fail on the outline.
set source build/mcs_channel
set target build/cases/floorplan_outline_grown
file mkdir $target
file copy -force $source/3_scan.odb $target/3_scan.odb
read_db $source/5_global_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {round(4.32 * [$block getDefUnits])}]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $step}]
$block setDieArea $grown
write_db $target/5_global_place.odb

# Damage a routed database for the layout check

set source_path [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/ogu/final.odb"}]
set fault_path [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/checks/grow_die.odb"}]
set db [odb::dbDatabase_create]
odb::read_db $db $source_path
set block [[$db getChip] getBlock]

# Make the die eight rows taller, as a floorplan run on a larger netlist would
set die [$block getDieArea]
set rows [expr {8 * 270}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rows}]]
puts "fault: die raised by $rows nm to [expr {double([$die yMax] + $rows) / [$block getDbUnitsPerMicron]}] um"

file mkdir [file dirname $fault_path]
odb::write_db $db $fault_path
puts "fault: wrote $fault_path"

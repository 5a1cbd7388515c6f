# Damage a routed database for the layout check

set source_path [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/ogu/final.odb"}]
set fault_path [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/checks/swap_slvt.odb"}]
set db [odb::dbDatabase_create]
odb::read_db $db $source_path
set block [[$db getChip] getBlock]

# Swap every standard cell that has an SLVT twin for that twin
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(\w+_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "fault: $swapped cells swapped to SLVT"

file mkdir [file dirname $fault_path]
odb::write_db $db $fault_path
puts "fault: wrote $fault_path"

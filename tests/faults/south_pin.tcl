# Damage a routed database for the layout check

set source_path [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/ogu/final.odb"}]
set fault_path [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/checks/south_pin.odb"}]
set db [odb::dbDatabase_create]
odb::read_db $db $source_path
set block [[$db getChip] getBlock]

# Move inst_id[0] from the north edge to the south edge, on the same layer and x
set bterm [$block findBTerm {inst_id[0]}]
foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        set box [list [$shape xMin] 0 [$shape xMax] $height]
        odb::dbBox_destroy $shape
        odb::dbBox_create $pin $layer {*}$box
    }
}
puts "fault: inst_id\[0\] moved to the south edge"

file mkdir [file dirname $fault_path]
odb::write_db $db $fault_path
puts "fault: wrote $fault_path"

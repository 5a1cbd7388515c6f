# Damage a placed database for the floorplan check

# Move one east chain pin a track above its west twin
set grade [expr {[info exists ::env(OGU_GRADE)] ? $::env(OGU_GRADE) : "ogu"}]
set placed_path build/$grade/4_place.odb
set db [odb::dbDatabase_create]
odb::read_db $db $placed_path
set block [[$db getChip] getBlock]
set bterm [$block findBTerm {east_data[5]}]
foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set box [list [$shape xMin] [expr {[$shape yMin] + 64}] [$shape xMax] [expr {[$shape yMax] + 64}]]
        odb::dbBox_destroy $shape
        odb::dbBox_create $pin $layer {*}$box
    }
}
puts "fault: east_data\[5\] moved up by 64 nm"
odb::write_db $db $placed_path

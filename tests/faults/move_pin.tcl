# Damage a placed database for the floorplan check

# Move one east chain pin a track above its west twin
set db [odb::dbDatabase_create]
odb::read_db $db build/ogu/4_place.odb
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
odb::write_db $db build/ogu/4_place.odb

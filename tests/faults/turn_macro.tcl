# Damage a placed database for the floorplan check

# Turn the first tile-buffer SRAM upside down, which no floorplan allows
set grade [expr {[info exists ::env(OGU_GRADE)] ? $::env(OGU_GRADE) : "ogu"}]
set placed_path build/$grade/4_place.odb
set db [odb::dbDatabase_create]
odb::read_db $db $placed_path
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
    if {[string match "u_tile_buffer*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus $status
        puts "fault: [$inst getName] turned R180"
        break
    }
}
odb::write_db $db $placed_path

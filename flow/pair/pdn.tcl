# Pair power grid

source flow/pair/common.tcl
open_stage $build_dir/2_floorplan.odb
puts "pdn: building the grid"

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block M1 to M7 over the whole outline of each macro
# The macro's abstract leaves its southern 2.1 um free, where pdngen would otherwise leave stray straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_west u_east} {
    set box [[$block findInst $name] getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Top grid with M9 straps as the pair's supply pins
# The band and the side columns get rails and M5 to M7 straps of their own, and M8 crosses everything.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.6 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 1.6 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the cuts of the upper vias apart, because pdngen's default arrays break the deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_cut_pitch

# Drop M8 onto the M7 supply straps of each ogu
define_pdn_grid -name ogu -macro -cells ogu -voltage_domains CORE
add_pdn_connect -grid ogu -layers {M7 M8} -cut_pitch $m7_cut_pitch

# Keep M5 straps out of the strip above the macros' north pins, and free the strip again for the router
set strip [odb::dbObstruction_create $block [$tech findLayer M5] [expr {round($side_column * $dbu)}] \
    [expr {round($ogu_height * $dbu)}] [expr {round(($side_column + 2 * $ogu_width) * $dbu)}] \
    [expr {round(($ogu_height + $pin_access_strip) * $dbu)}]]
pdngen
odb::dbObstruction_destroy $strip

# Check that every supply pin reaches the grid
check_supply_pins pdn
foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "pdn: $net passes check_power_grid"
}

write_stage $build_dir/3_pdn.odb

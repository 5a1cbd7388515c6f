# Power grid

source flow/common.tcl
open_stage $build_dir/2_floorplan.odb
puts "pdn: building the grid"

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with M7 straps as the block's supply pins
# The chip's M8 straps land on the M7 pins, so nothing of the grid goes above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts apart, because pdngen's default array breaks the V6 spacing rule of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch

# SRAM grid from M5 down onto the M4 supply stripes
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Scatter bank grid
# Each bank gets an M7 pair of its own for its higher current density.
define_pdn_grid -name bank -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid bank -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid bank -layer M7 -width $m7_width -spacing 0.096 -pitch 4.0 -offset 2.0 -number_of_straps 1
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $via_cut_pitch

pdngen

# Check that every supply pin reaches the grid
check_supply_pins pdn
foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "pdn: $net passes check_power_grid"
}

write_stage $build_dir/3_pdn.odb

# Timing repair

source flow/common.tcl
open_stage $build_dir/4_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $resizer_dont_use]
estimate_parasitics -placement
puts "repair: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup with RVT and LVT cells
# Aim a little past zero, because legalisation takes back a few picoseconds.
puts "repair: setup repair without SLVT"
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
report_worst_slack -max -digits 1

# Repair setup with SLVT cells
puts "repair: setup repair with SLVT"
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max -digits 1
report_tns -digits 1

# Check the SLVT share
set shares [vt_shares]
puts "repair: cells by flavour $shares"
if {[dict get $shares SL] > $slvt_share_limit} {
    error "repair: SLVT share [dict get $shares SL] is above $slvt_share_limit"
}

# Check and write
check_supply_pins repair
write_stage $build_dir/5_repair.odb

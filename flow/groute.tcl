# Global routing and repair on routed estimates

source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $resizer_dont_use]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set reports $build_dir/reports

# Route clocks from M4 up
# Clock wires on M2 and M3 are three times as resistive as on M5, and the tree was sized for M5.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route
puts "groute: global routing"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/groute_slack_before.txt groute

# Repair on the routed estimates
# Setup first with RVT and LVT cells and then SLVT, and hold last, as after the tree.
puts "groute: repair"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 5
puts "groute: hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Check and write
check_placement -verbose
check_supply_pins groute
estimate_parasitics -global_routing
report_corner_slack $reports/groute_slack.txt groute
set shares [vt_shares]
puts "groute: cells by flavour $shares"
if {[dict get $shares SL] > $slvt_share_limit} {
    error "groute: SLVT share [dict get $shares SL] is above $slvt_share_limit"
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/groute_hold_paths.txt
write_stage $build_dir/9_groute.odb

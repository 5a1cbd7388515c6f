# Timing ECO on the routed block

source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
read_db $build_dir/10_route.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $resizer_dont_use]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set reports $build_dir/reports

# Extract, and read the result once for each corner
# One extraction read into both corners leaves the fast corner's hold a few picoseconds off.
proc read_extraction {path} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $path
    foreach corner {slow fast} {
        read_spef -corner $corner $path
    }
}
define_process_corner -ext_model_index 0 X
read_extraction $build_dir/eco_before.spef
report_corner_slack $reports/eco_slack_before.txt eco

# Note every instance before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Rebuild the global routes, since a new session has none
# Incremental routing from a fresh session left guides that miss pins on hundreds of untouched nets.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 50

# Repair setup, then hold at both corners
puts "eco: repair"
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 3

# Legalise only new and resized cells
# Unchanged cells are locked, so that their wires stay valid.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
check_supply_pins eco

# Drop every signal wire and route the block again on the repaired guides
# Routing only the changed nets among the old wires left the router with over a million markers to clear.
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "eco: $wires nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {$violations > 0} {
    write_stage $build_dir/10_eco_failed.odb
    error "eco: $violations routing violations"
}
write_stage $build_dir/10_eco.odb

# Time the result
read_extraction $build_dir/eco_after.spef
report_corner_slack $reports/eco_slack.txt eco
report_checks -path_delay max -group_path_count 10 -format end > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_hold_paths.txt

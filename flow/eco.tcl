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
set db [ord::get_db]
set dbu_per_um [$block getDbUnitsPerMicron]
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

# Buffer test_mode at its pin
# The placer's port buffering skips an input under case analysis, and the pin fed logic directly.
set port_net [[$block findBTerm test_mode] getNet]
set pin_box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$port_net getName]] \
    -location [list [expr {[$pin_box xMin] / $dbu_per_um}] [expr {[$pin_box yMin] / $dbu_per_um - 1.0}]] \
    -buffer_name test_mode_input_buffer
puts "eco: test_mode buffered"

# Upsize the drivers of clock leaves whose register pins see over 50 ps at SS
# The routed leaves read slower than the tree's estimate, and up to 81 ps at TT on eight pins.
set clock_drivers {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 50} continue
    set net [sta::sta_to_db_net [$pin net]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
}
set upsized 0
foreach {name inst} $clock_drivers {
    set master [[$inst getMaster] getName]
    set stronger {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
        ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R}
    if {[dict exists $stronger $master]} {
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        incr upsized
    }
}
puts "eco: [dict size $clock_drivers] clock leaf drivers over 50 ps, $upsized upsized"

# Repair slew and capacitance on the extracted layout
repair_design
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

# Buffer far sinks of slow clock leaves of the routed block

# The clock stage splits leaves over 40 ps of clock-pin slew at SS, and the ECO rounds upsize a leaf driver over
# 50 ps, but a leaf that is already a BUFx12f keeps sinks that later stages moved away. In r18 three registers of
# ogu_fast's lane 3 lay 18 to 20 um from the rest of their leaf, and their clock pins saw 75.6 ps at SS and
# 69.9 ps at TT, over sign-off's 60 ps at TT. This stage gives the sinks of a leaf that are over the limit a
# BUFx4 at their median, fed from the leaf, routes the leaf and the new net again, and times the result on a
# new extraction. A twin of the leaf driver on the parent net, as the clock stage splits, rerouted the parent
# too: its leaves moved, and the extraction read -20.4 ps of setup at SS and -4.5 ps of hold at FF.

source flow/common.tcl
source flow/corners.tcl
source flow/clock_adjust.tcl
read_corner_libraries

set leaf_input $::env(LEAF_INPUT)
set leaf_spef $::env(LEAF_SPEF)
set leaf_output $::env(LEAF_OUTPUT)
read_db $build_dir/$leaf_input.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$leaf_spef.spef
}
report_corner_slack $reports/leaf_slack_before.txt leaf

# Sinks over the limit, by leaf
# 60 ps at SS is about 48 ps at TT on this tree, where sign-off's limit is 60 ps.
set slew_limit 60.0
set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} continue
    set net [sta::sta_to_db_net [$pin net]]
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$net getName] $iterm
    puts [format "leaf: %s at %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}
if {![dict size $leaves]} {
    puts "leaf: no clock pin over $slew_limit ps at SS, so the routed block stands"
    write_stage $build_dir/$leaf_output.odb
    file copy -force $build_dir/$leaf_spef.spef $build_dir/leaf.spef
    file copy -force $reports/leaf_slack_before.txt $reports/leaf_slack.txt
    exit 0
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Give each leaf's slow sinks a buffer
set nets [dict create]
set buffers {}
set far_master [$db findMaster BUFx4_ASAP7_75t_$::clock_flavour]
dict for {name sinks} $leaves {
    set net [$block findNet $name]
    set buffer_name [clock_adjust::unique_name clock_far]
    set buffer [odb::dbInst_create $block $far_master $buffer_name]
    # The net takes a name of its own: STA reads a SPEF node of a net named like an instance as that instance's pin.
    set far_net [odb::dbNet_create $block ${buffer_name}_net]
    $far_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $far_net setNonDefaultRule [$net getNonDefaultRule] }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $far_net
    }
    set xs [lsort -integer [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]]
    set ys [lsort -integer [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]]
    $buffer setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    foreach changed [list $net $far_net] { dict set nets [$changed getName] $changed }
    puts "leaf: [llength $sinks] sinks of $name to $buffer_name"
}

# Legalise the buffers alone
foreach inst [$block getInsts] {
    if {$inst ni $buffers} { $inst setPlacementStatus LOCKED }
}
set_placement_padding -instances [lmap buffer $buffers { get_cells [$buffer getName] }] -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
check_supply_pins leaf

# Route the changed nets again
set wires 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "leaf: [dict size $nets] nets to route again, $wires of them routed before"
global_route -end_incremental -congestion_report_file $reports/congestion_leaf.rpt
detailed_route -output_drc $reports/leaf_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "leaf: $violations routing violations"
if {$violations > 0} {
    write_stage $build_dir/${leaf_output}_failed.odb
    error "leaf: $violations routing violations"
}
write_stage $build_dir/$leaf_output.odb

# Time the result on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/leaf.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/leaf.spef
}
report_corner_slack $reports/leaf_slack.txt leaf
set over 0
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $slew_limit} {
        incr over
        puts [format "leaf: %s still at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
}
puts "leaf: $over clock pins over $slew_limit ps at SS"
report_checks -path_delay max -group_path_count 10 -format end > $reports/leaf_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/leaf_hold_paths.txt

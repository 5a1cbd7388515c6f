# Pair placement, clock buffers and repair

source flow/pair/common.tcl

# Read the slow and the fast corner, each with its constraints
read_corners $build_dir/3_pdn.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set_dont_use [get_lib_cells $resizer_dont_use]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Buffer every port that is not a clock
# Free the test inputs first, in both corners' modes, because buffer_ports skips an input under case analysis.
puts "place: buffering the ports"
in_each_mode {
    unset_case_analysis [get_ports {scan_en test_mode}]
}
buffer_ports -inputs -outputs

# Place for wire length
puts "place: global placement"
global_placement -density $place_density -skip_io
detailed_placement

# Put a root buffer under each clock port and a leaf buffer above each macro's clock pin
# The ports sit midway between the two macro pins, so both branches of a clock are equally long. The leaves
# make the trunk a clock net without registers, which the global router keeps on the clock layers.
set clock_buffers {}

proc snap_down {value step} {
    expr {int(floor($value / $step)) * $step}
}

proc add_clock_buffer {master_name name x y input output} {
    global block db clock_buffers dbu site_width row_height
    set master [$db findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    set half_width [expr {[$master getWidth] / 2.0 / $dbu}]
    $buffer setLocation [expr {round([snap_down [expr {$x - $half_width}] $site_width] * $dbu)}] \
        [expr {round([snap_down $y $row_height] * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend clock_buffers $buffer
}

foreach clock {core_clk ctrl_clk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set trunk [odb::dbNet_create $block ${clock}_trunk]
    $trunk setSigType CLOCK
    $port_net setSigType CLOCK
    foreach macro {u_west u_east} {
        set pin [[$block findInst $macro] findITerm $clock]
        lassign [pin_centre $pin] x y
        $pin disconnect
        set branch [odb::dbNet_create $block ${clock}_$macro]
        $branch setSigType CLOCK
        $pin connect $branch
        add_clock_buffer $clock_leaf_buffer ${clock}_leaf_$macro $x [expr {$ogu_height + $pin_access_strip}] $trunk $branch
    }
    set port_box [$port getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    add_clock_buffer $clock_root_buffer ${clock}_root $x [expr {$ogu_height + $north_band - 2 * $row_height}] $port_net $trunk
    puts "place: $clock has a root buffer under its port and a leaf above each macro"
}
detailed_placement
foreach buffer $clock_buffers {
    $buffer setPlacementStatus FIRM
}

# Repair slew, capacitance, fanout and long wires
# Hold waits for global routing, because the placement estimate takes the clock branches for signal wires.
in_each_mode {
    set_propagated_clock [all_clocks]
}
set_dont_touch [get_nets {core_clk_trunk ctrl_clk_trunk}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

# Report the clock arrival at each macro pin
foreach pin [get_pins {u_west/core_clk u_east/core_clk u_west/ctrl_clk u_east/ctrl_clk}] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
            puts [format "place: %s arrives at %s at %.1f ps, %s" $clock [get_full_name $pin] [expr {$time * 1e12}] $corner]
        }
    }
}
report_design_area

check_supply_pins place
write_stage $build_dir/4_place.odb

# Pair routing and timing repair

source flow/pair/common.tcl

# Read the slow and the fast corner, each with its constraints, on the built tree
set ::clock_tree_built 1
read_corners $build_dir/4_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use [get_lib_cells $resizer_dont_use]
set block [ord::get_db_block]

# Route the clock trunks wide on M6 and M7
# Each trunk runs 121 um from the root to the leaf above a macro, and a minimum M4 wire there adds about 60 ps
# at SS.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
foreach clock {core_clk ctrl_clk} {
    assign_ndr -ndr clock_trunk -net ${clock}_trunk
}

# Route globally
file mkdir $build_dir/reports
puts "route: global route"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt

# Repair hold at both corners, then setup, on the global routes
estimate_parasitics -global_routing
puts "route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
puts "route: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
global_route -end_incremental -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route: %s setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Pad hold at the macros' inputs where repair leaves a miss
# repair_timing can stop short of the margin at a macro pin (RSZ-0064). A chain of buffers ahead of each such
# pin takes the rest, about 25 ps a buffer at SS, pass by pass on the global routes, until hold at the pin
# meets the margin at both corners.
set pad_cell BUFx2_ASAP7_75t_R
set padded 0
for {set pass 1} {$pass <= 10} {incr pass} {
    set short {}
    foreach macro {u_west u_east} {
        foreach iterm [[$block findInst $macro] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins $macro/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {$slack < $hold_margin} { lappend short $pin $slack }
        }
    }
    if {![llength $short]} break
    global_route -start_incremental
    foreach {pin slack} $short {
        set count [expr {min(4, int(ceil(($hold_margin - $slack) / 25.0)))}]
        puts [format "route: pass %d, hold %.1f ps at %s, %d buffers" $pass $slack [get_full_name $pin] $count]
        for {set i 0} {$i < $count} {incr i} {
            incr padded
            insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
if {[llength $short]} { puts "route: hold still misses at [llength [lmap {pin slack} $short { set pin }]] macro pins after padding" }
puts "route: $padded hold buffers ahead of macro pins"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route: %s setup %.1f ps, hold %.1f ps after padding" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
check_supply_pins route

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter 64
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
    error "route: the router leaves $violations violations"
}

# Give each abutted chain net a wire across the abutment, inside the two pins
# The pins touch, so the router adds nothing, and extraction would leave the 137 nets without parasitics.
set dbu [$block getDbUnitsPerMicron]
set bridged 0
foreach iterm [[$block findInst u_west] getITerms] {
    if {![string match east_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set twin [[$block findInst u_east] findITerm [regsub {^east} [[$iterm getMTerm] getName] west]]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set out [$iterm getBBox]
    set in [$twin getBBox]
    set half_width [expr {[$layer getWidth] / 2}]
    set y [expr {([$out yMin] + [$out yMax]) / 2}]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {[$out xMin] + $half_width}] $y
    $encoder addPoint [expr {[$in xMax] - $half_width}] $y
    $encoder end
    incr bridged
}
puts "route: $bridged abutted chain nets bridged"

write_stage $build_dir/5_route.odb

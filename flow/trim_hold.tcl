# Trim hold buffers on chain inputs of the routed block

# The pair times a chain input from a neighbour whose registers are clocked as late as the pair allows, which
# leaves the macro's west inputs about 28 ps less than the macro's own budget: in r18, west_data[88] had +7.6 ps
# of setup at SS in ogu_fast and -20.4 ps in ogu_fast_pair, where 27 west_data inputs missed. Each of them
# carried a chain of up to six hold buffers and 36 to 48 ps of hold at FF in the pair. This stage takes one hold
# buffer out of each west input with less than 30 ps of setup at SS and more than 30 ps of hold at FF, about
# 31 ps at SS and 13 ps at FF a buffer, routes the joined net again and times the result on a new extraction.

source flow/common.tcl
source flow/corners.tcl
source flow/clock_adjust.tcl
read_corner_libraries

set trim_input $::env(TRIM_INPUT)
set trim_spef $::env(TRIM_SPEF)
set trim_output $::env(TRIM_OUTPUT)
read_db $build_dir/$trim_input.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set reports $build_dir/reports
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$trim_spef.spef
}
report_corner_slack $reports/trim_slack_before.txt trim
set setup_goal 30.0
set hold_floor 30.0

# The hold buffer of an input's chain whose driver and load lie closest, so that the joined net is shortest
proc chain_buffer {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set best ""
    set best_length 0
    set driver_point [lindex [[$block findBTerm $port] getBPins] 0]
    set driver_box [$driver_point getBBox]
    set from [list [$driver_box xMin] [$driver_box yMin]]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set out [[$inst findITerm Y] getNet]
        set next [lmap iterm [$out getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $next] != 1} break
        set to [[lindex $next 0] getInst]
        if {[string match hold* [$inst getName]]} {
            lassign [$to getLocation] x y
            set length [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$best eq "" || $length < $best_length} { set best $inst; set best_length $length }
        }
        set from [$inst getLocation]
        set net $out
    }
    return $best
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

set nets [dict create]
set trimmed 0
foreach port [get_ports west_*] {
    set name [get_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![string is double -strict $setup] || $setup >= $setup_goal || $hold <= $hold_floor} continue
    set buffer [chain_buffer $name]
    if {$buffer eq ""} {
        puts [format "trim: %s has %.1f ps of setup and %.1f ps of hold, and no hold buffer in a chain" $name $setup $hold]
        continue
    }
    set input [[$buffer findITerm A] getNet]
    puts [format "trim: %s, %.1f ps of setup and %.1f ps of hold, loses %s" $name $setup $hold [$buffer getName]]
    clock_adjust::remove_buffer $buffer
    dict set nets [$input getName] $input
    incr trimmed
}
puts "trim: $trimmed hold buffers taken out"

# Route the joined nets again
set wires 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "trim: [dict size $nets] nets to route again, $wires of them routed before"
global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
detailed_route -output_drc $reports/trim_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "trim: $violations routing violations"
if {$violations > 0} {
    write_stage $build_dir/${trim_output}_failed.odb
    error "trim: $violations routing violations"
}
write_stage $build_dir/$trim_output.odb

# Time the result on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/trim.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/trim.spef
}
report_corner_slack $reports/trim_slack.txt trim
foreach port [get_ports west_*] {
    set setup [get_property $port slack_max]
    if {[string is double -strict $setup] && $setup < $setup_goal} {
        puts [format "trim: %s now %.1f ps of setup and %.1f ps of hold" [get_name $port] $setup [get_property $port slack_min]]
    }
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/trim_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/trim_hold_paths.txt

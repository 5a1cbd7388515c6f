# Timing ECO on the routed block

source flow/common.tcl
source flow/corners.tcl
source flow/clock_adjust.tcl
read_corner_libraries

# Open the round's input
# The first round reads the routed block and its extraction, and each further round reads the previous round's.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "10_route"}]
set eco_spef_input [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "10_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "10_eco"}]
read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $resizer_dont_use]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Limit repairs to used masters
# Every changed cell then has a pin access pattern that the routed block has already used.
set used_masters [dict create]
foreach inst [$block getInsts] { dict set used_masters [[$inst getMaster] getName] 1 }
set_dont_use [lmap cell [get_lib_cells */*] { if {[dict exists $used_masters [get_name $cell]]} continue; set cell }]
set reports $build_dir/reports

# Rename nets named like instances
# The clock stage names a new buffer and its output net alike. STA reads a SPEF node 'name:N' of such a net
# as pin N of the instance, drops it (STA-1652), and times the net with part of its parasitics missing.
proc rename_clashing_nets {spef_in spef_out} {
    set block [ord::get_db_block]
    set renamed [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        $net rename ${name}_net
        dict set renamed $name ${name}_net
    }
    set in [open $spef_in r]
    set text [read $in]
    close $in
    # A name held by an instance and by a net has two map entries, and the net's is the one with a D_NET.
    set dnets [dict create]
    foreach {- index} [regexp -all -inline {\n\*D_NET (\*[0-9]+) } $text] { dict set dnets $index 1 }
    set start [string first "\n*NAME_MAP\n" $text]
    set end [string first "\n\n" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} { error "eco: no name map in $spef_in" }
    set lines {}
    set mapped 0
    foreach line [split [string range $text [expr {$start + 11}] [expr {$end - 1}]] "\n"] {
        if {[scan $line {%s %s} index name] == 2 && [dict exists $renamed $name] && [dict exists $dnets $index]} {
            set line "$index [dict get $renamed $name]"
            incr mapped
        }
        lappend lines $line
    }
    set out [open $spef_out w]
    puts -nonewline $out [string range $text 0 [expr {$start + 10}]]
    puts -nonewline $out [join $lines "\n"]
    puts -nonewline $out [string range $text $end end]
    close $out
    puts "eco: [dict size $renamed] nets renamed apart from instances, $mapped of them in the extraction"
    if {$mapped != [dict size $renamed]} { error "eco: [dict size $renamed] nets renamed, $mapped found in $spef_in" }
}
rename_clashing_nets $build_dir/$eco_spef_input.spef $build_dir/${eco_name}_input.spef

# Read the extraction per corner
# This session extracts nothing before it routes, because extraction drops the router's patches from the
# database, and every kept wire then breaks the minimum area rule again.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${eco_name}_input.spef
}
report_corner_slack $reports/${eco_name}_slack_before.txt $eco_name

# Judge the routed block
set misses {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$slack < 0} { lappend misses "$side slack $slack ps at $corner" }
    }
}
set electrical [sta::max_slew_violation_count]
if {$electrical > 0} { lappend misses "$electrical slew limits" }
set capacitance [sta::max_capacitance_violation_count]
if {$capacitance > 0} { lappend misses "$capacitance capacitance limits" }
set clock_drivers {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 50} continue
    set net [sta::sta_to_db_net [$pin net]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
}
if {[dict size $clock_drivers]} { lappend misses "[dict size $clock_drivers] clock leaves over 50 ps at SS" }

# Report the clock figures on the extraction
# r7's rounds each moved the tree once, judged on timing before the change had an extraction, and skew
# widened from 87.5 to 113.7 ps. The rounds now change the tree only at the port registers, judged on the
# extraction that they read.
set west_registers [lmap name [clock_adjust::port_registers [lmap port [get_ports west_*] { get_name $port }] forward] { string cat $name /CLK }]
set east_registers [lmap name [clock_adjust::port_registers [lmap port [get_ports east_*] { get_name $port }] backward] { string cat $name /CLK }]
set clock_report $reports/${eco_name}_clock.txt
file delete $clock_report
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Judge the port registers on the extraction
# Detailed routing moves them a few picoseconds from the global routes that the tree was balanced on, and the
# chain link allows 25 ps between them. Over 20 ps apart, a round balances them and the next round's
# extraction judges the result. The last round leaves the tree alone, because in r11 its hold repair, timed
# before the new clock nets had an extraction, left -3.5 ps at FF behind its own port balance.
set last_round [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
set port_registers [concat $west_registers $east_registers]
set port_span [clock_adjust::span [clock_adjust::latencies core_clk] $port_registers]
set port_spread [expr {[lindex $port_span 1] - [lindex $port_span 0]}]
set balance_ports [expr {!$last_round && $port_spread > 20.0}]
if {$balance_ports} { lappend misses [format "port registers %.1f ps apart" $port_spread] }

# Find inputs short of hold at the fast corner's own reference register
# Port delays count from the register nearest the mean clock arrival. With both corners loaded that register is
# chosen over both, and at FF it can lie later than the one that sign-off, timing FF alone, chooses, so input
# hold reads better here than there (9.4 ps at scan_in[1] in run r14). The ogu_fast grade gives each input
# whose hold falls short of the margin by that offset a buffer at its pin. Release 1.0 was signed off without
# this step and keeps its databases.
set hold_margin 5
set input_pads {}
if {$grade eq "ogu_fast"} {
    foreach clock {core_clk ctrl_clk} {
        lassign [::clock_arrival::measure $clock] - - means
        set references [array names ::clock_arrival::chosen $clock,*]
        if {[llength $references] != 1} { error "eco: [llength $references] reference registers for $clock" }
        set reference $::clock_arrival::chosen([lindex $references 0])
        set arrival [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
        dict set reference_offset $clock [expr {([dict get $arrival $clock fast] - [dict get $means fast]) * 1e12}]
        puts [format "eco: %s reference register %.1f ps from the mean at FF" $clock [dict get $reference_offset $clock]]
    }
    foreach port [get_ports -filter "direction == input" {west_* s_axi_* scan_in*}] {
        set name [get_name $port]
        set clock [expr {[string match s_axi_* $name] || $name eq "scan_in\[7\]" ? "ctrl_clk" : "core_clk"}]
        # find_timing_paths -path_delay max crashed here after the judge above, so the pin's slacks are read instead.
        set hold [get_property $port slack_min]
        set setup [get_property $port slack_max]
        if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
        if {$hold >= $hold_margin + max(0.0, [dict get $reference_offset $clock])} continue
        if {$setup < 40.0} {
            puts [format "eco: %s holds %.1f ps at FF but has only %.1f ps of setup, so it gets no buffer" $name $hold $setup]
            continue
        }
        lappend input_pads $name
    }
    if {[llength $input_pads]} { lappend misses "[llength $input_pads] inputs short of hold at the FF reference" }
}

# Keep the block when nothing misses
if {![llength $misses]} {
    puts "eco: nothing misses on the extracted layout, so the routed block stands"
    write_stage $build_dir/$eco_output.odb
    file copy -force $build_dir/${eco_name}_input.spef $build_dir/$eco_name.spef
    file copy -force $reports/${eco_name}_slack_before.txt $reports/${eco_name}_slack.txt
    exit 0
}
puts "eco: repairing [join $misses {, }]"

# Note every instance and its nets before the repair
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    set names {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
    dict set before_nets [$inst getName] $names
}

# Choose larger slew drivers
# repair_design finds no estimate on a routed block and falls back to wire load models (EST-0027), which
# hid r7's 21 slew misses. With the routed parasitics set as the source, repair stops on the global routes
# instead (RSZ-0074, also after a fresh global route). A driver's new size changes only pin loads, which
# the extraction's wires still time.
# The sizes are chosen here, before incremental global routing starts, and set back until it has started,
# so that the router sees the change and routes the drivers' nets to their new pins before a repair reads
# them. A repair that reads a route which misses a pin stops with RSZ-0074.
proc upsize_slew_drivers {passes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set upsized 0
    set sizes [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        tee -variable report -quiet {report_check_types -max_slew -violators}
        set drivers [dict create]
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
            set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
            }
        }
        if {![dict size $drivers]} break
        set changed 0
        dict for {name inst} $drivers {
            set master [$inst getMaster]
            regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
            set next ""
            set current [lindex [get_lib_cells */[$master getName]] 0]
            if {![regexp {^([A-Z0-9]+)x} [$master getName] -> base]} continue
            foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
                if {![sta::equiv_cells $current $cell]} continue
                set candidate [$db findMaster [get_name $cell]]
                if {$candidate eq "NULL" || ![string match *_ASAP7_75t_$flavour [$candidate getName]]} continue
                if {[string match *xp* [$candidate getName]] || [string match *x1p* [$candidate getName]]} continue
                if {[$candidate getWidth] <= [$master getWidth]} continue
                if {![dict exists $::used_masters [$candidate getName]]} continue
                if {$next eq "" || [$candidate getWidth] < [$next getWidth]} { set next $candidate }
            }
            if {$next eq ""} {
                puts "eco: slew pass $pass, $name [$master getName] has no larger size"
                continue
            }
            if {![dict exists $sizes $name]} { dict set sizes $name [list $inst [$master getName] ""] }
            $inst swapMaster $next
            dict set sizes $name [lreplace [dict get $sizes $name] 2 2 [$next getName]]
            incr changed
            incr upsized
        }
        puts "eco: slew pass $pass, [dict size $drivers] drivers over the limit, $changed upsized"
        if {!$changed} break
    }
    puts "eco: [sta::max_slew_violation_count] slew limits left after $upsized upsizes"
    # Set every upsized driver back for now
    dict for {name entry} $sizes {
        lassign $entry inst original
        $inst swapMaster [$db findMaster $original]
    }
    return $sizes
}

# Apply the chosen sizes
proc apply_slew_sizes {sizes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set applied 0
    dict for {name entry} $sizes {
        lassign $entry - original chosen
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $original} continue
        $inst swapMaster [$db findMaster $chosen]
        incr applied
    }
    puts "eco: [dict size $sizes] slew drivers chosen, $applied of them upsized"
}

# Size the leaves of the port registers
# At 800 ps a delay buffer moves a leaf by 20 to 35 ps at SS, more than the spread it must close, so the ogu_fast
# grade closes up its port registers by the sizes of the buffers that drive their leaves, and of a delay buffer
# ahead of such a leaf. The wires stay, so the extraction still times every try. A size is kept where it narrows
# the spread without a later latest sink or a clock pin slew over the bound.
proc worst_cone_slew {inst} {
    set worst 0.0
    foreach sink [clock_adjust::cone $inst] {
        set slew [get_property [get_pins $sink] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

proc size_port_leaves {clock ports spread_goal slew_bound} {
    set db [ord::get_db]
    set sizes [lmap size {4 8 12f} { string cat BUFx${size}_ASAP7_75t_$::clock_flavour }]
    set drivers [dict create]
    foreach name $ports {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ni $sizes} continue
            dict set drivers [$driver getName] $driver
            set above [[$driver findITerm A] getNet]
            if {[llength [$above getITerms]] != 2} continue
            foreach upper [$above getITerms] {
                if {[$upper isOutputSignal] && [[[$upper getInst] getMaster] getName] in $sizes} {
                    dict set drivers [[$upper getInst] getName] [$upper getInst]
                }
            }
        }
    }
    set latency [clock_adjust::latencies $clock]
    set latest [tcl::mathfunc::max {*}[dict values $latency]]
    lassign [clock_adjust::span $latency $ports] low high
    set best [expr {$high - $low}]
    set start $best
    set resized 0
    for {set pass 1} {$pass <= 8 && $best > $spread_goal} {incr pass} {
        set move {}
        dict for {name inst} $drivers {
            set original [[$inst getMaster] getName]
            foreach master $sizes {
                if {$master eq $original} continue
                $inst swapMaster [$db findMaster $master]
                set latency [clock_adjust::latencies $clock]
                lassign [clock_adjust::span $latency $ports] low high
                if {$high - $low < $best - 0.2 && [tcl::mathfunc::max {*}[dict values $latency]] <= $latest + 0.5} {
                    if {[worst_cone_slew $inst] <= $slew_bound} {
                        set best [expr {$high - $low}]
                        set move [list $inst $master]
                    }
                }
                $inst swapMaster [$db findMaster $original]
            }
        }
        if {![llength $move]} break
        lassign $move inst master
        puts [format "eco: port leaf pass %d, %s from %s to %s, port registers %.1f ps apart" $pass [$inst getName] \
            [[$inst getMaster] getName] $master $best]
        $inst swapMaster [$db findMaster $master]
        incr resized
    }
    puts [format "eco: port registers from %.1f to %.1f ps apart, %d of %d leaf buffers resized" $start $best $resized \
        [dict size $drivers]]
    return $resized
}

# Choose the slew sizes
set slew_sizes [upsize_slew_drivers 4]

# Start incremental global routing
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Apply and route the slew sizes
apply_slew_sizes $slew_sizes
global_route -end_incremental
global_route -start_incremental

# Upsize clock leaves over 50 ps
# Sign-off's limit is 60 ps at TT, which is about 75 ps at SS.
set stronger {}
foreach {weaker next} {BUFx4 BUFx12f BUFx8 BUFx12f ICGx1 ICGx3 ICGx2 ICGx3} {
    dict set stronger ${weaker}_ASAP7_75t_$clock_flavour ${next}_ASAP7_75t_$clock_flavour
}
set upsized 0
foreach {name inst} $clock_drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $stronger $master]} {
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        incr upsized
    }
}
puts "eco: [dict size $clock_drivers] clock leaf drivers over 50 ps, $upsized upsized"

# Delay the leaves of early port registers
if {$balance_ports && $grade eq "ogu_fast"} {
    size_port_leaves core_clk $port_registers 20.0 45.0
} elseif {$balance_ports} {
    clock_adjust::balance_ports core_clk $port_registers 14.0 25.0
}

# Repair slew, setup and hold
# After repair_design, the repairs time the block on wire load models (EST-0027) rather than on the
# extraction, as in r7, whose setup then passed sign-off; the new extraction at the end judges the result.
repair_design
repair_timing -setup -setup_margin 3 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Buffer the inputs short of hold
foreach name $input_pads {
    set net [get_nets [[[$block findBTerm $name] getNet] getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name [clock_adjust::unique_name input_hold] \
        -net_name [clock_adjust::unique_name input_hold_net]
}
puts "eco: [llength $input_pads] inputs buffered for hold at the FF reference"

# Legalise only new and resized cells
# Unchanged cells are locked, so that their wires stay valid.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

# Keep a site free on each side of the new cells
# A new cell then covers no access point of a neighbour's pin.
set new_cells [lmap inst $changed {
    if {[dict exists $before [$inst getName]] || ![regexp {^\w+$} [$inst getName]]} continue
    get_cells [$inst getName]
}]
if {[llength $new_cells]} { set_placement_padding -instances $new_cells -left 1 -right 1 }
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
check_supply_pins eco

# Collect the nets to reroute
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
set after [dict create]
foreach inst [$block getInsts] { dict set after [$inst getName] 1 }
set removed 0
dict for {name names} $before_nets {
    if {[dict exists $after $name]} continue
    incr removed
    foreach net_name $names {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net_name $net }
    }
}
puts "eco: $removed cells removed"

# Route the nets of swapped pins when no cell changed
# repair_timing can swap the nets on two inputs of a cell without changing any cell. Their old wires still end
# on the other pin, which left four nets open in r17's last round of ogu_fast; with other cells changed, the
# round's routing takes the swapped nets along.
if {![llength $changed] && !$removed} {
    foreach inst [$block getInsts] {
        set names {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
        }
        if {$names eq [dict get $before_nets [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
        puts "eco: pins of [$inst getName] swapped"
    }
}

# Keep the block when nothing changed
if {![llength $changed] && !$removed && ![dict size $nets]} {
    puts "eco: the repairs changed no cell, so the routed block stands"
    write_stage $build_dir/$eco_output.odb
    file copy -force $build_dir/${eco_name}_input.spef $build_dir/$eco_name.spef
    file copy -force $reports/${eco_name}_slack_before.txt $reports/${eco_name}_slack.txt
    exit 0
}

# Remove the old wires and reroute
set wires 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "eco: [dict size $nets] nets to route again, $wires of them routed before"
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_name.rpt

# Clear the nets of earlier stops
# detailed_route can stop with DRT-1231 at a scan pin of an unchanged flop whose net the round has changed
# (runs r10 and r11). A second detailed_route in the same session then left 314 shorts in r11, so flow/eco.sh
# starts the round again in a new session, which routes every net of each flop named so far from scratch.
set clear_path $build_dir/${eco_name}_clear.txt
set cleared 0
if {[file exists $clear_path]} {
    set input [open $clear_path]
    foreach inst_name [split [string trim [read $input]] "\n"] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    close $input
    puts "eco: $cleared nets of earlier stops cleared"
}

# Route in detail
# A stop at a pin without an access point names its flop for the next session.
set route_log $reports/${eco_name}_route.log
if {[catch { tee -file $route_log [list detailed_route -output_drc $reports/${eco_name}_drc.rpt -verbose 1] } message]} {
    set input [open $route_log]
    set text [read $input]
    close $input
    if {![regexp {Pin (\S+)/(\w+) does not have access point} $text -> inst_name pin_name]} { error $message }
    set output [open $clear_path a]
    puts $output $inst_name
    close $output
    puts "eco: detailed routing stopped at $inst_name/$pin_name without an access point, so the round starts again"
    exit 3
}
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {$violations > 0} {
    write_stage $build_dir/${eco_output}_failed.odb
    error "eco: $violations routing violations"
}
write_stage $build_dir/$eco_output.odb

# Time the result on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_name.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_name.spef
}
report_corner_slack $reports/${eco_name}_slack.txt $eco_name
clock_adjust::report $clock_report core_clk $west_registers $east_registers
report_checks -path_delay max -group_path_count 10 -format end > $reports/${eco_name}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${eco_name}_hold_paths.txt

# Clock tree reports

set reports $build_dir/reports

# Find the chain port registers
proc port_registers {ports direction} {
    set found {}
    set visited {}
    set nets [lmap port $ports { [[ord::get_db_block] findBTerm $port] getNet }]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] in {D QN}} { dict set found [string map {\\ ""} [$inst getName]] 1 }
                continue
            }
            if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DFF)} $master]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets $next }
            }
        }
    }
    dict keys $found
}
set west_names [port_registers [lmap port [get_ports west_*] { get_name $port }] forward]
set east_names [port_registers [lmap port [get_ports east_*] { get_name $port }] backward]

# Report clock latencies at both corners
# Each latency is the mean of the early and late arrival at the pin, as the port budgets use it.
set all_latencies [::clock_arrival::latencies]
set report [open $reports/cts_clock.txt w]
puts $report [format "%-8s %-6s %6s %9s %9s %9s %9s %9s %9s" clock corner sinks min_ps max_ps skew_ps west_ps east_ps sram_ps]
foreach clock {core_clk ctrl_clk} {
    foreach corner {slow fast} {
        set registers {}
        set west {}
        set east {}
        set srams {}
        dict for {pin corners} [dict get $all_latencies $clock] {
            if {![dict exists $corners $corner]} continue
            set latency [expr {[dict get $corners $corner] * 1e12}]
            set cell [$pin instance]
            if {[[$cell cell] name] in $macro_masters} continue
            lappend registers $latency
            set name [string map {\\ ""} [get_full_name $cell]]
            if {$name in $west_names} { lappend west $latency }
            if {$name in $east_names} { lappend east $latency }
        }
        foreach name $sram_clock_pins {
            set pin [get_pins $name]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $times $clock $corner]} { lappend srams [expr {[dict get $times $clock $corner] * 1e12}] }
        }
        set mean {{values} { expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"} }}
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set line [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9s %9s %9s" $clock $corner [llength $registers] \
            $low $high [expr {$high - $low}] [apply $mean $west] [apply $mean $east] [apply $mean $srams]]
        puts $report $line
        puts "cts: $line"
        if {$clock eq "core_clk" && $corner eq "slow"} {
            set port_spread [list [tcl::mathfunc::min {*}$west {*}$east] [tcl::mathfunc::max {*}$west {*}$east]]
            set sram_spread [list [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
            set sram_count [llength $srams]
        }
    }
}
puts $report ""
puts $report [format "core_clk slow: %d west and %d east port registers between %.1f and %.1f ps, %d SRAM clock pins between %.1f and %.1f ps" \
    [llength $west_names] [llength $east_names] {*}$port_spread $sram_count {*}$sram_spread]

# Report clock pin slew
# The flow loads no typical libraries, so the slow corner's slew stands as an upper bound for the 60 ps limit at TT.
set slews [lmap pin [sta::all_registers -clock_pins] { list [get_property $pin slew_max] [get_full_name $pin] }]
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > 60} { incr over }
}
puts $report [format "clock pin slew at SS: worst %.1f ps at %s, %d of %d pins above 60 ps" \
    [lindex $slews 0 0] [lindex $slews 0 1] $over [llength $slews]]
close $report
puts "cts: [exec tail -2 $reports/cts_clock.txt]"
tee -file $reports/cts_skew.txt [list report_clock_skew -digits 1]

# Report slack at each corner
set report [open $reports/cts_slack.txt w]
puts $report [format "%-6s %10s %10s %10s" corner setup_wns setup_tns hold_wns]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-6s %10.1f %10.1f %10.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $report $line
    puts "cts: $line"
}
puts $report "hold_cells $hold_buffers"
close $report

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -format end > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/cts_hold_paths.txt

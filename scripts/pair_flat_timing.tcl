# Flat timing of the abutted pair

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

source flow/views/libraries.tcl
set pair_level ${grade}_pair
set pair_netlist [setting PAIR_NETLIST build/signoff/$pair_level/layout/final.v]
set pair_parasitics [setting PAIR_PARASITICS build/signoff/$pair_level/parasitics]
set ogu_netlist [setting OGU_NETLIST build/signoff/$grade/layout/final.v]
set ogu_parasitics [setting OGU_PARASITICS build/signoff/$grade/parasitics]
set pair_sdc [setting PAIR_SDC constraints/${pair_level}_func.sdc]
set out_dir [setting PFT_OUT build/checks/pair_flat_timing]
set threads [setting PFT_THREADS 2]
set instances {u_west u_east}

# Checks of each corner: SS for setup and hold, FF for hold
set corner_checks {SS {setup hold} FF {hold}}

# Read a SPEF with the divider that it states
# A flat layout with a slash in a name has its SPEF written with another divider, which the reader must be told.
proc read_parasitics {path args} {
    set input [open $path]
    set divider /
    while {[gets $input line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $input
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}

# Time the pair flat at one corner and write its figures
proc time_corner {corner} {
    global pair_netlist pair_parasitics ogu_netlist ogu_parasitics pair_sdc out_dir threads instances corner_checks
    sta::set_thread_count $threads
    suppress_msg 1212

    read_corner_libraries $corner

    # Link both levels' netlists, with each macro as its own netlist
    puts "pair_flat_timing: $corner reading $ogu_netlist and $pair_netlist"
    read_verilog $ogu_netlist
    read_verilog $pair_netlist
    link_design ogu_pair
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || ![get_property $cell is_hierarchical]} {
            error "pair_flat_timing: $instance is not an ogu netlist in the linked pair"
        }
    }

    # Read the pair's constraints, with its port budgets counted from the clock pins
    # The pair has no registers of its own, so its budgets count from its clock pins and add the macros' latency
    # themselves. In the flat netlist at_mean_arrival would find the macros' registers and count it twice.
    # The corner's role picks the pair's least input delays for this corner.
    set ::clock_tree_built 0
    set ::pair_role [dict get {SS slow TT typical FF fast} $corner]
    read_sdc $pair_sdc
    set_propagated_clock [all_clocks]

    # Add what the macro's own constraints state about its inside
    # The pair's constraints are written for the models, which hold no SRAM and no crossing between the clocks.
    set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    set crossing_bound [expr {min([get_property [get_clocks core_clk] period], [get_property [get_clocks ctrl_clk] period])}]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
    set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

    # Read the parasitics of the top and of each macro, after the loads of the constraints
    read_parasitics $pair_parasitics/$corner.spef
    foreach instance $instances {
        read_parasitics $ogu_parasitics/$corner.spef -path $instance
    }
    report_parasitic_annotation > $out_dir/${corner}_annotation.txt

    # Write the slack figures and the paths behind them
    set figures [open $out_dir/${corner}_figures.txt w]
    foreach check [dict get $corner_checks $corner] {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        foreach {figure value} [list wns [worst_slack -$side] tns [total_negative_slack -$side]] {
            if {[string is double -strict $value] && abs($value) < 1e20} {
                puts $figures [format "%s_%s %.2f" $check $figure $value]
            } else {
                puts $figures "${check}_$figure none"
            }
        }
        report_checks -path_delay $side -group_path_count 20 -format end > $out_dir/${corner}_${check}_ends.txt
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
            > $out_dir/${corner}_${check}_worst.txt

        # Find the worst path from u_west's east register to u_east's west register
        set links [find_timing_paths -path_delay $side -through [get_pins [lindex $instances 0]/east_*] \
            -group_path_count 1 -sort_by_slack]
        if {[llength $links]} {
            puts $figures [format "%s_link %.2f" $check [sta::time_sta_ui [[lindex $links 0] slack]]]
            report_checks -path_delay $side -through [get_pins [lindex $instances 0]/east_*] \
                -format full_clock_expanded -fields {slew cap} -digits 2 > $out_dir/${corner}_${check}_link.txt
        } else {
            puts $figures "${check}_link none"
        }
    }
    close $figures
    puts "pair_flat_timing: $corner [join [split [exec cat $out_dir/${corner}_figures.txt] "\n"] {, }]"
}

if {[info exists ::env(PFT_CORNER)]} {
    time_corner $::env(PFT_CORNER)
    exit 0
}

# Check the inputs
file mkdir $out_dir
set missing {}
set inputs [list $pair_netlist $ogu_netlist $pair_sdc]
foreach corner [dict keys $corner_checks] {
    lappend inputs $pair_parasitics/$corner.spef $ogu_parasitics/$corner.spef
}
foreach path $inputs {
    if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} {
    puts "pair_flat_timing: FAIL missing inputs: [join $missing {, }]"
    exit 1
}

# Time every corner in its own session, both at once
set script [info script]
set sessions {}
foreach corner [dict keys $corner_checks] {
    puts "pair_flat_timing: timing $corner"
    file delete $out_dir/${corner}_figures.txt
    lappend sessions $corner [open "|env PFT_CORNER=$corner sta -no_init -no_splash -exit $script >& $out_dir/$corner.log" w]
}
set report [open $out_dir/report.txt w]
set failed {}
foreach {corner channel} $sessions {
    if {[catch {close $channel}]} {
        set line "FAIL $corner, the session failed (see $out_dir/$corner.log)"
        puts "pair_flat_timing: $line"
        puts $report $line
        lappend failed $corner
        continue
    }

    # Judge the corner: no negative slack, and a timed path across the abutment
    set figures [dict create]
    set input [open $out_dir/${corner}_figures.txt]
    foreach line [split [read $input] "\n"] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $input
    set problems {}
    foreach check [dict get $corner_checks $corner] {
        set wns [dict get $figures ${check}_wns]
        if {$wns eq "none"} {
            lappend problems "no $check path"
        } elseif {$wns < 0} {
            lappend problems "$check WNS $wns ps"
        }
        if {[dict get $figures ${check}_link] eq "none"} {
            lappend problems "no $check path across the abutment"
        } elseif {[dict get $figures ${check}_link] < 0} {
            lappend problems "$check across the abutment [dict get $figures ${check}_link] ps"
        }
    }
    set summary [join [lmap {key value} $figures { string cat "$key $value" }] {, }]
    set line [expr {[llength $problems] ? "FAIL $corner: [join $problems {, }] ($summary)" : "PASS $corner: $summary"}]
    puts "pair_flat_timing: $line"
    puts $report $line
    if {[llength $problems]} { lappend failed $corner }
}
close $report

if {[llength $failed]} {
    puts "pair_flat_timing: FAIL at [join $failed {, }]"
    exit 1
}
puts "pair_flat_timing: PASS at [join [dict keys $corner_checks] {, }]"

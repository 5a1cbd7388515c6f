# Global routing and repair on routed estimates

source flow/common.tcl
source flow/corners.tcl
source flow/clock_adjust.tcl

# Open the balanced tree, or the rerouted first round of an earlier session (flow/groute.sh)
set resumed [info exists ::env(GROUTE_RESUMED)]
read_corner_libraries
if {$resumed} {
    read_db $build_dir/9_groute_rerouted.odb
} else {
    read_db $build_dir/8_clock.odb
}
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $resizer_dont_use]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set clock_report $reports/groute_clock.txt
file delete $clock_report

# Find the port registers
set west_registers [lmap name [clock_adjust::port_registers [lmap port [get_ports west_*] { get_name $port }] forward] { string cat $name /CLK }]
set east_registers [lmap name [clock_adjust::port_registers [lmap port [get_ports east_*] { get_name $port }] backward] { string cat $name /CLK }]

# Route clocks from M4 up
# Clock wires on M2 and M3 are three times as resistive as on M5, and the tree was sized for M5.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route and time
puts "groute: global routing"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/groute_slack_[expr {$resumed ? "rerouted" : "before"}].txt groute
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Repair in two rounds
# The first round's buffers and moves reroute their nets, which moved hold by up to 28 ps on SRAM address
# pins in r6; the second round repairs on those routes with margins for extraction: 15% on slew and
# capacitance, because r5's extraction read 125 pins over the slew limit that global routing had passed.
proc repair_round {round slew_margin setup_margin hold_margin} {
    global reports
    puts "groute: repair round $round"
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    repair_timing -setup -setup_margin $setup_margin
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set cells_before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $hold_margin
    puts "groute: hold repair round $round added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
    detailed_placement

    # Route every net again where the first round's repaired nets overflow, and stop the session
    # The incremental router reroutes only the nets that the repair touched, and in r17 the 608 hold buffers of
    # ogu_fast's first round overflowed there, on a placement whose full route had none. An incremental route
    # after a full one in the same session then read edge usage 65535 (GRT-0229), so the second round runs in a
    # new session from the rerouted database.
    if {[catch { global_route -end_incremental -congestion_report_file $reports/congestion_repair_$round.rpt } message]} {
        if {$round != 1} { error $message }
        puts "groute: incremental route of repair round $round overflowed ($message), routing every net again"
        global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair_$round.rpt -verbose
        estimate_parasitics -global_routing
        report_corner_slack $reports/groute_slack_$round.txt groute
        return 0
    }
    estimate_parasitics -global_routing
    report_corner_slack $reports/groute_slack_$round.txt groute
    return 1
}
if {!$resumed && ![repair_round 1 0 $setup_margin 5]} {
    write_db $build_dir/9_groute_rerouted.odb
    puts "groute: wrote $build_dir/9_groute_rerouted.odb for a second session"
    exit 3
}
if {[catch { repair_round 2 15 $setup_margin 8 } message]} {
    # The second round is a refinement; a stop in it leaves the first round's result, said in the log and report.
    puts "groute: WARNING repair round 2 stopped: $message"
    set file [open $reports/groute_slack_2.txt w]
    puts $file "repair round 2 stopped: $message"
    close $file
    catch { global_route -end_incremental }
    estimate_parasitics -global_routing
}

# Balance the clock again
# A new global route moves the clock wires that the clock stage balanced, and r8 read the latest sinks 22 ps
# later here than on the clock stage's routes. The same rounds as in the clock stage run on these routes, after
# the repairs, because a repair command after these edits stops with EST-0104.
set port_registers [concat $west_registers $east_registers]
for {set round 1} {$round <= 3} {incr round} {
    if {![clock_adjust::round { clock_adjust::trim core_clk 40.0 20.0 }]} break
}
clock_adjust::report $clock_report core_clk $west_registers $east_registers
for {set round 1} {$round <= 3} {incr round} {
    if {![clock_adjust::round { clock_adjust::pad_early core_clk 60.0 30.0 }]} break
}
clock_adjust::report $clock_report core_clk $west_registers $east_registers
for {set round 1} {$round <= 2} {incr round} {
    if {![clock_adjust::round { clock_adjust::balance_ports core_clk $port_registers 14.0 25.0 }]} break
}

# Check and write
# An incremental route with no edits ends with the router's overflow check, so that no stop above leaves
# overflowed routes behind.
global_route -start_incremental
global_route -end_incremental
check_placement -verbose
check_supply_pins groute
estimate_parasitics -global_routing
report_corner_slack $reports/groute_slack.txt groute
clock_adjust::report $clock_report core_clk $west_registers $east_registers
set shares [vt_shares]
puts "groute: cells by flavour $shares"
if {[dict get $shares SL] > $slvt_share_limit} {
    error "groute: SLVT share [dict get $shares SL] is above $slvt_share_limit"
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/groute_electrical.txt
write_stage $build_dir/9_groute.odb

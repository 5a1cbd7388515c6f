# Clock tree balance on global-routing parasitics

source flow/common.tcl
source flow/corners.tcl
source flow/clock_adjust.tcl

# Open the built tree
read_corner_libraries
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set reports $build_dir/reports
set clock_report $reports/clock_balance.txt
file delete $clock_report

# Route as the routing stages do
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
puts "clock: global routing"
pin_access
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/clock_slack_before.txt clock

# Find the port registers
set west_registers [lmap name [clock_adjust::port_registers [lmap port [get_ports west_*] { get_name $port }] forward] { string cat $name /CLK }]
set east_registers [lmap name [clock_adjust::port_registers [lmap port [get_ports east_*] { get_name $port }] backward] { string cat $name /CLK }]
set port_registers [concat $west_registers $east_registers]
puts "clock: [llength $west_registers] west and [llength $east_registers] east port registers"
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Buffer the clock port
clock_adjust::round { clock_adjust::buffer_port core_clk BUFx12f_ASAP7_75t_$clock_flavour }
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Upsize or split slow leaves
# Leaves whose far pins see over 40 ps at SS are repaired, which keeps them under the 60 ps limit at TT after
# extraction (r6 read 62.8 ps at TT where the tree's estimate was 56.8 ps at SS).
clock_adjust::round { clock_adjust::split_slow_leaves 40.0 }
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Trim the late branches
# Every round is rerouted before the next one is judged, here and in the padding below.
for {set round 1} {$round <= 4} {incr round} {
    if {![clock_adjust::round { clock_adjust::trim core_clk 40.0 20.0 }]} break
}
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Pad the early branches
# An added BUFx4 delays its branch by 15 to 30 ps, as its own delay adds to the slower input edge of the next
# cell, so a branch gains one only where 30 ps more keeps it under the latest sink.
for {set round 1} {$round <= 3} {incr round} {
    if {![clock_adjust::round { clock_adjust::pad_early core_clk 60.0 30.0 }]} break
}
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Close up the port registers
# Leaves with early port registers get a delay buffer, so that the west and east port registers close up within
# the 25 ps that the chain link allows.
for {set round 1} {$round <= 2} {incr round} {
    if {![clock_adjust::round { clock_adjust::balance_ports core_clk $port_registers 14.0 25.0 }]} break
}
clock_adjust::report $clock_report core_clk $west_registers $east_registers

# Time the adjusted tree
read_constraints
estimate_parasitics -global_routing
report_corner_slack $reports/clock_slack.txt clock

# Buffer test_mode at its pin
# The placer's port buffering skips an input under case analysis, and the pin fed logic directly.
clock_adjust::round { clock_adjust::buffer_input test_mode BUFx2_ASAP7_75t_R test_mode_input_buffer }

# Write the database
# The timing repair runs in a session of its own: these edits leave the estimator's list of changed nets
# non-empty, and every repair command in this session would then stop with EST-0104.
check_placement -verbose
check_supply_pins clock
write_stage $build_dir/8_clock.odb

# Pair fill, final views and extracted timing

source flow/pair/common.tcl

# Read the slow and the fast corner, each with its constraints, on the built tree
set ::clock_tree_built 1
read_corners $build_dir/5_route.odb
set block [ord::get_db_block]

# Fill the empty sites of the band and the side columns
puts "final: filler cells"
filler_placement $fill_cells
check_placement -verbose
check_supply_pins final

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote final.odb, final.def and final.v"

# Time the extracted layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set reports $build_dir/reports
file mkdir $reports
write_spef $reports/final.spef
# Each corner reads the parasitics under its own name. So read, ogu_fast_pair's setup and hold at SS and FF
# equalled sign-off's to 0.1 ps in run r15.
foreach corner {slow fast} {
    read_spef -corner $corner $reports/final.spef
}
set report [open $reports/final_slack.txt w]
puts $report [format "%-6s %10s %10s" corner setup_ps hold_ps]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-6s %10.1f %10.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $report $line
    puts "final: $line"
}

# Report the clock arrival at each macro pin
foreach pin [get_pins {u_west/core_clk u_east/core_clk u_west/ctrl_clk u_east/ctrl_clk}] {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
            set line [format "%s at %s: %.1f ps %s" $clock [get_full_name $pin] [expr {$time * 1e12}] $corner]
            puts $report $line
            puts "final: $line"
        }
    }
}
close $report
report_checks -path_delay max -group_path_count 10 -format end > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold.txt
report_checks -path_delay max -through [get_pins u_east/west_*] -format full_clock_expanded > $reports/final_link.txt

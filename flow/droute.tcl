# Detailed routing

source flow/common.tcl
source flow/corners.tcl

# Open the global routes
read_corner_libraries
read_db $build_dir/9_groute.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set reports $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route
puts "droute: detailed routing"
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Stop on violations and open nets
# ASAP7 has no antenna rules, so no antenna repair follows.
set violations [detailed_route_num_drvs]
puts "droute: $violations violations"
if {$violations > 0} {
    write_stage $build_dir/10_route_failed.odb
    error "droute: $violations routing violations"
}
write_stage $build_dir/10_route.odb

# Extract the routed block for the ECO stage
# Extraction drops the router's patches from the database in memory, so it comes after the database is written,
# and the ECO reads this file instead of extracting in its own session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/10_route.spef
}
report_corner_slack $reports/route_slack.txt route

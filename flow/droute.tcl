# Detailed routing

source flow/common.tcl
read_libraries
read_db $build_dir/9_groute.odb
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

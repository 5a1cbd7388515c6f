# Global placement

source flow/common.tcl
open_stage $build_dir/3_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Stop on any endpoint that the functional constraints leave unconstrained
# Hold scan_en as the mode does for this check, because its own paths have no clock.
# Asynchronous inputs have no input delay by design, so that check is left out.
set_case_analysis 0 [get_ports scan_en]
tee -variable findings [list check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks]

# Count an endpoint timed by a set_max_delay alone as constrained, as sign-off does
set open {}
set bounded 0
set section ""
foreach line [split $findings "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {![string match "*unconstrained endpoints*" $section]} {
        lappend open $name
        continue
    }
    set endpoint [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    if {$path_end ne "" && [$path_end is_path_delay]} {
        incr bounded
    } else {
        lappend open $name
    }
}
unset_case_analysis [get_ports scan_en]
puts "place: $bounded endpoints timed by set_max_delay alone"
if {[llength $open]} {
    error "place: check_setup leaves [llength $open] items open: [lrange $open 0 9]"
}
puts "place: check_setup is clean"

# Keep the resizer off cells without a scan twin and off the fastest flavour
set_dont_use [get_lib_cells $resizer_dont_use]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Place for timing and routability
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Buffer the ports and repair slew, capacitance and fanout
puts "place: buffering ports and repairing the design"
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$tie_flavour/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_flavour/H] 0]

# Report timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

check_supply_pins place

write_stage $build_dir/4_place.odb

# Fill and final files

source flow/common.tcl
source flow/corners.tcl

# Open the last ECO round
read_corner_libraries
read_db $build_dir/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : {10_eco3}}].odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set reports $build_dir/reports

# Fill every row
# Plain fillers only, because decap cells added after routing can break spacing to wires. Each flavour
# gets its own, since the placer matches the implant of the neighbours.
set fillers [concat {*}[lmap flavour $vt_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
filler_placement $fillers
check_placement -verbose
check_supply_pins finish

# Rename nets that share a name with an instance
# The clock stage names a new buffer and its output net alike, and a Verilog reader rejects the netlist then.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# Write the final files
# They are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fillers $build_dir/final.v
puts "finish: wrote final.odb, final.def and final.v"

# Time the extracted layout at both corners
# The extraction is read once for each corner, as sign-off reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
report_corner_slack $reports/final_slack.txt finish
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_hold_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/final_worst_setup.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $reports/final_worst_hold.txt

# Save the layout picture
save_image -width 2000 $build_dir/final.png

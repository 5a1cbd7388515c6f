# Liberty model of the macro at one corner

source flow/views/libraries.tcl
set views_dir $::env(VIEWS_DIR)
set source_db $::env(VIEWS_DB)
set corner [string toupper $::env(VIEWS_CORNER)]
set lib_name ogu_[string tolower $corner]
set_thread_count $::env(VIEWS_THREADS)

# Read this corner alone
# With several corners loaded every model gets the slow corner's clock-to-output.
puts "views: $lib_name from $source_db"
suppress_message STA 1212
read_corner_libraries $corner
read_db $source_db

# Time the built tree with ideal ports at the slews of the functional drivers
set ::views_ideal_ports 1
read_sdc constraints/ogu_views.sdc
source $views_dir/work/input_slews_[string tolower $corner].sdc
read_spef $views_dir/ogu.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Keep the constraints of the model, and check that no port has a driving cell or a load
set model_sdc $views_dir/work/${lib_name}_model.sdc
write_sdc -no_timestamp -digits 3 $model_sdc
set input [open $model_sdc]
foreach line [split [read $input] "\n"] {
    set loaded [expr {[string match set_load* $line] && ![string match "set_load -pin_load 0.000 *" $line]}]
    if {$loaded || [string match set_driving_cell* $line]} {
        error "views: the model would count a port's driver or load twice: $line"
    }
}
close $input

write_timing_model -library_name $lib_name -cell_name ogu $views_dir/$lib_name.lib.new
file rename -force $views_dir/$lib_name.lib.new $views_dir/$lib_name.lib
puts "views: wrote $views_dir/$lib_name.lib"

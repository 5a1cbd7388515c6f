# Input slews for a Liberty model

source flow/views/libraries.tcl
set views_dir $::env(VIEWS_DIR)
set source_db $::env(VIEWS_DB)
set corner [string toupper $::env(VIEWS_CORNER)]
set slews_path $views_dir/work/input_slews_[string tolower $corner].sdc
set_thread_count $::env(VIEWS_THREADS)
file mkdir $views_dir/work

puts "views: input slews at $corner from $source_db"
suppress_message STA 1212
read_corner_libraries $corner
read_db $source_db

# Time the ports with their functional driving cells and loads
read_sdc constraints/ogu_views.sdc
read_spef $views_dir/ogu.spef

# Write the slew that each input's driving cell gives at its own net
# write_timing_model takes its check arcs at this slew, which is one point of each row of the tables.
set output [open $slews_path.new w]
set count 0
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {core_clk ctrl_clk}} continue
    foreach side {min max} {
        foreach edge {rise fall} {
            puts $output [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" \
                $edge $side [get_property $port slew_${side}_$edge] $name]
        }
    }
    incr count
}
close $output
file rename -force $slews_path.new $slews_path
puts "views: wrote the slews of $count inputs to $slews_path"

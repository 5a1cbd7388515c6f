# Detailed placement and reports

source flow/common.tcl
open_stage $build_dir/5_repair.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Legalise and check
puts "detail: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Write the timing reports
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/worst_slack.txt
report_tns -digits 1 > $reports/tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/worst_paths.txt

# Summarise the 20 worst paths with their logic depth
proc launches {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "Reg Clk to Q"} { set found 1 }
    }
    $edges finish
    return $found
}

set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0 19]
set summary [open $reports/worst_paths_summary.txt w]
puts $summary [format "%8s %5s  %-70s %s" slack depth startpoint endpoint]
foreach path_end $path_ends {
    set pins [lreverse [[$path_end path] pins]]
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[launches [lindex $pins $index]]} { set first $index }
    }
    set data [lrange $pins $first end]
    set start [lindex $data 0]
    set end [lindex $data end]
    set cells {}
    foreach pin $data {
        if {![$pin is_top_level_port] && $pin ne $start && $pin ne $end} { lappend cells [get_full_name [$pin instance]] }
    }
    set ends_at [list [get_full_name [$start instance]] [get_full_name [$end instance]]]
    set depth [llength [lmap cell [lsort -unique $cells] { if {$cell in $ends_at} continue; set cell }]]
    puts $summary [format "%8.1f %5d  %-70s %s" [sta::time_sta_ui [$path_end slack]] $depth \
        [get_full_name $start] [get_full_name $end]]
}
close $summary
puts [exec cat $reports/worst_paths_summary.txt]

# Report area, utilisation and cells by flavour
tee -file $reports/area.txt [list report_design_area]
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
}
puts "detail: instances by type $counts"
set shares [vt_shares]
puts "detail: cells by flavour $shares"
set report [open $reports/vt_shares.txt w]
dict for {flavour share} $shares {
    puts $report "$flavour $share"
}
close $report

check_supply_pins detail

write_stage $build_dir/6_detail.odb

# Estimate congestion
# Global routing runs after the checkpoint, so that the database keeps no guides.
puts "detail: global route for the congestion estimate"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -file $reports/congestion.txt [list global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt]

# Save a picture of the layout
save_image -width 2000 $build_dir/layout.png
puts "detail: wrote $build_dir/layout.png"

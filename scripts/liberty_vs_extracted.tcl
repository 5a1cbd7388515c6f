# Liberty models against the extracted macro

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

source flow/views/libraries.tcl
set views_dir [setting VIEWS_DIR $build_dir/views]
set netlist [setting LVE_NETLIST $views_dir/ogu.v]
set spef [setting LVE_SPEF $views_dir/ogu.spef]
set out_dir [setting LVE_OUT build/checks/liberty_vs_extracted]
set corners [setting LVE_CORNERS {ss tt ff}]
set threads [setting LVE_THREADS 2]
set limit_ps 10.0

# Time one side at one corner and write its port table
# Both sides read the views' constraints with budgets counted from the clock ports, because a model has no
# registers to refer them to. The netlist is timed as sign-off times it, with OCV on the macro's cells and nets
# and the SRAM derate. The model is timed as the next level times it, with the same OCV on the model's arcs,
# its late view for setup and its early view for hold. The fast drive takes the wire load off the inputs, so
# that their driver gives a fast edge as the pair's input buffers do, and gives the clocks a 12 ps edge as the
# pair's tree does, which judges the models' slew tables away from the functional slews and the ideal edge.
proc time_side {side corner drive} {
    global views_dir netlist spef out_dir threads
    sta::set_thread_count $threads
    suppress_msg 1212
    read_corner_libraries $corner
    if {$side eq "liberty"} {
        set model $views_dir/ogu_$corner.lib
        set early_model $views_dir/ogu_${corner}_early.lib
        puts "liberty_vs_extracted: $corner models $model and $early_model"
        read_liberty -max $model
        read_liberty -min $early_model
        read_verilog $out_dir/ogu_wrapper.v
        link_design ogu_wrapper
    } else {
        puts "liberty_vs_extracted: $corner netlist $netlist with $spef"
        read_verilog $netlist
        link_design ogu
    }
    set ::clock_tree_built 0
    read_sdc constraints/ogu_views.sdc
    set_propagated_clock [all_clocks]
    if {$side eq "extracted"} { read_spef $spef }
    set suffix [expr {$drive eq "fast" ? "_fast" : ""}]
    if {$drive eq "fast"} {
        set_load 0 [all_inputs]
        set_input_transition 12 [get_ports {core_clk ctrl_clk}]
    }

    # Find the ports with a clocked budget from the constraints as read
    write_sdc -no_timestamp $out_dir/${corner}_$side$suffix.sdc
    set budgeted {}
    set input [open $out_dir/${corner}_$side$suffix.sdc]
    foreach line [split [read $input] "\n"] {
        if {[regexp {^set_(input|output)_delay .*\[get_ports \{(\S+)\}\]$} $line -> direction port]} {
            dict set budgeted $port $direction
        }
    }
    close $input

    # Write the worst setup and hold slack through each budgeted port
    # A port that the netlist leaves unconnected has no timing, as in the model.
    set table [open $out_dir/${corner}_$side$suffix.txt w]
    foreach port [lsort [dict keys $budgeted]] {
        set connected [llength [get_pins -quiet -of_objects [get_nets -quiet $port]]]
        foreach {check property} {setup slack_max hold slack_min} {
            set check [dict get $budgeted $port]_$check$suffix
            set slack [get_property [get_ports $port] $property]
            if {$connected && [string is double -strict $slack] && abs($slack) < 1e20} {
                puts $table [format "%-22s %-12s %.2f" $port $check $slack]
            } else {
                puts $table [format "%-22s %-12s none" $port $check]
            }
        }
    }

    # Write each clock's earliest and latest arrival at its sinks
    # The model states them as its clock tree paths, without derates, and the netlist gives them at the register
    # and SRAM clock pins, timed without derates to match.
    unset_timing_derate
    foreach clock [expr {$drive eq "fast" ? {} : {core_clk ctrl_clk}}] {
        if {$side eq "liberty"} {
            set arrivals [clock_tree_paths $model $clock]
        } else {
            set early {}
            set late {}
            foreach pin [all_registers -clock_pins -clock $clock] {
                lappend early [get_property $pin arrival_min_rise]
                lappend late [get_property $pin arrival_max_rise]
            }
            set arrivals [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        }
        puts $table [format "%-22s %-12s %.2f" $clock latency_min [lindex $arrivals 0]]
        puts $table [format "%-22s %-12s %.2f" $clock latency_max [lindex $arrivals 1]]
    }
    close $table
    puts "liberty_vs_extracted: $corner $side $drive drive wrote [dict size $budgeted] ports"
}

# Read a clock pin's rising clock tree paths from a model
proc clock_tree_paths {model clock} {
    set input [open $model]
    set text [read $input]
    close $input
    set start [string first "pin(\"$clock\")" $text]
    set body [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    set found {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)}]
        if {$start < 0 || ![regexp $pattern $body -> value]} {
            error "liberty_vs_extracted: $model has no ${kind}_clock_tree_path on $clock"
        }
        lappend found $value
    }
    return $found
}

# Read a port table into a dictionary
proc read_table {path} {
    set values [dict create]
    set input [open $path]
    foreach line [split [read $input] "\n"] {
        if {[llength $line] == 3} { dict set values [lrange $line 0 1] [lindex $line 2] }
    }
    close $input
    return $values
}

if {[info exists ::env(LVE_SIDE)]} {
    time_side $::env(LVE_SIDE) $::env(LVE_CORNER) $::env(LVE_DRIVE)
    exit 0
}

# Check the inputs
file mkdir $out_dir
set missing {}
set inputs [list $netlist $spef]
foreach corner $corners {
    lappend inputs $views_dir/ogu_$corner.lib $views_dir/ogu_${corner}_early.lib
}
foreach path $inputs {
    if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} {
    puts "liberty_vs_extracted: FAIL missing inputs: [join $missing {, }]"
    exit 1
}

# Write the wrapper that holds the model as one cell
set input [open $netlist]
set declarations {}
set names {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction [string trim $range] $name;"
        lappend names $name
    }
    if {[regexp {^\s*endmodule} $line]} break
}
close $input
set wrapper [open $out_dir/ogu_wrapper.v w]
puts $wrapper "module ogu_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  ogu u_ogu ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "liberty_vs_extracted: wrapper with [llength $names] ports"

# Time both sides of every corner at both drives, each in its own session, four at a time
set script [info script]
set failed_corners {}
set report [open $out_dir/report.txt w]
foreach corner $corners {
    set sessions {}
    foreach drive {functional fast} {
        set suffix [expr {$drive eq "fast" ? "_fast" : ""}]
        foreach side {liberty extracted} {
            set log $out_dir/${corner}_$side$suffix.log
            file delete $out_dir/${corner}_$side$suffix.txt
            lappend sessions "$side $drive" [open "|env LVE_SIDE=$side LVE_CORNER=$corner LVE_DRIVE=$drive sta -no_init -no_splash -exit $script >& $log" w]
        }
    }
    set broken {}
    foreach {side channel} $sessions {
        if {[catch {close $channel}]} { lappend broken $side }
    }
    if {[llength $broken]} {
        puts "liberty_vs_extracted: FAIL $corner, the [join $broken { and }] session failed (see $out_dir/${corner}_*.log)"
        puts $report "$corner FAIL session [join $broken { and }] failed"
        lappend failed_corners $corner
        continue
    }

    # Compare the two tables
    set model [dict merge [read_table $out_dir/${corner}_liberty.txt] [read_table $out_dir/${corner}_liberty_fast.txt]]
    set flat [dict merge [read_table $out_dir/${corner}_extracted.txt] [read_table $out_dir/${corner}_extracted_fast.txt]]
    set rows {}
    set compared 0
    set worst 0.0
    set worst_key ""
    set over {}
    set classes [dict create]
    dict for {key value} $flat {
        set other [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
        if {$value eq "none" && $other eq "none"} continue
        incr compared
        if {![string is double -strict $value] || ![string is double -strict $other]} {
            lappend over [list $key "model $other, netlist $value"]
            continue
        }
        set difference [expr {$other - $value}]
        lappend rows [format "%-22s %-14s %10.2f %10.2f %8.2f" {*}$key $other $value $difference]
        set class [lindex $key 1]
        if {![dict exists $classes $class] || abs($difference) > abs([lindex [dict get $classes $class] 0])} {
            dict set classes $class [list $difference [lindex $key 0]]
        }
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_key $key
        }
        if {abs($difference) > $limit_ps} {
            lappend over [list $key [format "%+.2f ps (model %.2f, netlist %.2f)" $difference $other $value]]
        }
    }
    set table [open $out_dir/$corner.txt w]
    puts $table [format "%-22s %-14s %10s %10s %8s" port check model_ps netlist_ps diff_ps]
    puts $table [join $rows "\n"]
    close $table

    # Print the verdict of the corner
    foreach item $over {
        puts "liberty_vs_extracted: $corner [join [lindex $item 0]] [lindex $item 1]"
        puts $report "$corner over [join [lindex $item 0]] [lindex $item 1]"
    }
    set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
    set line [format "%s %s worst %+.2f ps at %s, %d of %d figures over %.0f ps" \
        $verdict $corner $worst [join $worst_key] [llength $over] $compared $limit_ps]
    puts "liberty_vs_extracted: $line"
    puts $report $line
    foreach class [lsort [dict keys $classes]] {
        set line [format "%s %-14s worst %+.2f ps at %s" $corner $class {*}[dict get $classes $class]]
        puts "liberty_vs_extracted: $line"
        puts $report $line
    }
    if {$verdict eq "FAIL"} { lappend failed_corners $corner }
}
close $report

if {[llength $failed_corners]} {
    puts "liberty_vs_extracted: FAIL at [join $failed_corners {, }]"
    exit 1
}
puts "liberty_vs_extracted: PASS at [join $corners {, }]"

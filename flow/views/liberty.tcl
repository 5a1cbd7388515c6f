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
# The budgets count from the clock ports, as the next level sees the model, and the clocks are propagated. With
# budgets on the mean clock arrival the OCV measured below would count the derate of that arrival a second time.
set ::views_ideal_ports 1
set ::clock_tree_built 0
read_sdc constraints/ogu_views.sdc
set_propagated_clock [all_clocks]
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

# Measure the OCV that the macro adds to each input's setup and hold
# write_timing_model leaves every derate out, so the check arcs hold the nominal requirement, while the next
# level derates only the arcs of the model and the wires outside it. Each check arc therefore gets the
# difference between the port's slack without and with the derates, for its own edge. This is the 5% OCV on the
# macro's clock and data paths to the first register, and the 10% SRAM derate where an input reaches an SRAM.
proc port_slacks {} {
    set slacks [dict create]
    foreach port [all_inputs] {
        foreach {check side} {setup max hold min} {
            foreach edge {rise fall} {
                set slack [get_property $port slack_${side}_$edge]
                if {[string is double -strict $slack] && abs($slack) < 1e20} {
                    dict set slacks [list [get_name $port] $check $edge] $slack
                }
            }
        }
    }
    return $slacks
}
set derated [port_slacks]

# Measure each input's slack over a range of clock and data slews
# write_timing_model gives scalar check arcs at an ideal clock edge and at the functional driver's slew, which is
# about 40 ps on a chain input with its 4 fF of wire. A next level that drives the pin harder gets less delay
# inside the macro, and a slower clock edge delays the macro's tree, so both need more hold. Each check arc
# therefore becomes a table over the clock pin's slew and the data pin's slew. A step in the table is the change
# in the port's slack, with the derates, from the ideal edge and the functional slew.
set clock_ports [get_ports {core_clk ctrl_clk}]
set data_ports [all_inputs -no_clocks]
set clock_slews {0 10 20 40 80}
set check_slews {5 10 20 40 80 160}
set slews_sdc $views_dir/work/input_slews_[string tolower $corner].sdc
set base_slews [dict create]
foreach port $data_ports {
    foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
            dict set base_slews [list [get_name $port] $check $edge] [get_property $port slew_${side}_$edge]
        }
    }
}
set slew_slacks [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    source $slews_sdc
    dict set slew_slacks $clock_slew base [port_slacks]
    foreach slew $check_slews {
        set_input_transition $slew $data_ports
        dict set slew_slacks $clock_slew $slew [port_slacks]
    }
}
set_input_transition 0 $clock_ports
source $slews_sdc
set restored [port_slacks]
if {![dict size $restored]} { error "views: no input slack after the slews were restored" }
dict for {key slack} $restored {
    if {![dict exists $derated $key] || abs([dict get $derated $key] - $slack) > 0.01} {
        error "views: the input slews were not restored at [join $key]"
    }
}
puts "views: input slacks measured at [llength $clock_slews] clock slews and [llength $check_slews] data slews"

# Measure the nominal slacks
unset_timing_derate
set nominal [port_slacks]
set ocv [dict create]
dict for {key slack} $derated {
    dict set ocv $key [expr {[dict get $nominal $key] - $slack}]
}

# Measure each output's latest and earliest arrival at each clock slew
# A clock-to-output arc holds the latest path. The earliest is shorter by the pin capacitance ranges of the
# clock tree and the data path, about 5%, and more where an output is built from several registers. The early
# model holds the earliest path in its output arcs, for the next level to read with read_liberty -min. Both
# models index their output arcs by the clock pin's slew as well as by the load.
proc path_arrival {port side edge} {
    set path_end [lindex [find_timing_paths -path_delay $side -${edge}_to $port] 0]
    if {$path_end eq ""} { return "" }
    get_property [lindex [get_property $path_end points] end] arrival
}
set arrivals [dict create]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            foreach side {max min} {
                set arrival [path_arrival $port $side $edge]
                if {$arrival ne ""} { dict set arrivals [list [get_name $port] $edge $side] $clock_slew $arrival }
            }
        }
    }
}
set_input_transition 0 $clock_ports

# Build the table of one check arc from its value at the ideal edge and the functional slew
# The functional slew is one of each row's points, so the model gives the measured value there exactly.
proc check_table {key value} {
    global clock_slews check_slews base_slews derated slew_slacks
    set base [dict get $base_slews $key]
    set slews [list $base]
    foreach slew $check_slews {
        if {abs($slew - $base) >= 0.5} { lappend slews $slew }
    }
    set slews [lsort -real $slews]
    set rows {}
    foreach clock_slew $clock_slews {
        set row {}
        foreach slew $slews {
            set point [expr {abs($slew - $base) < 0.5 ? "base" : $slew}]
            if {![dict exists $slew_slacks $clock_slew $point $key]} {
                error "views: no slack at [join $key] at $clock_slew and $slew ps"
            }
            set step [expr {[dict get $derated $key] - [dict get $slew_slacks $clock_slew $point $key]}]
            lappend row [format %.5f [expr {$value + $step}]]
        }
        lappend rows "\"[join $row {, }]\""
    }
    list [join [lmap slew $slews { format %.5f $slew }] ", "] [join $rows ", "]
}

# Build the rows of one output arc at each clock slew from its values at the ideal edge
proc output_rows {pin edge side values shift} {
    global clock_slews arrivals
    set key [list $pin $edge $side]
    if {![dict exists $arrivals $key 0]} { error "views: no path to $pin for its $edge arc" }
    set rows {}
    foreach clock_slew $clock_slews {
        set step [expr {[dict get $arrivals $key $clock_slew] - [dict get $arrivals $key 0] + $shift}]
        lappend rows "\"[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $step}] }] {, }]\""
    }
    join $rows ", "
}

# Write the late and the early model
# Both carry the same check arcs. The early model's output arcs are moved to the earliest path.
set input [open $views_dir/$lib_name.lib.new]
set lines [split [read $input] "\n"]
close $input
set pin ""
set direction ""
set check ""
set table ""
set edge ""
set checks_changed 0
set outputs_changed 0
set worst 0.0
set widest 0.0
set earliest 0.0
set late_lines {}
set early_lines {}
foreach line $lines {
    set early_line $line
    if {[regexp {^(\s*)lu_table_template\(} $line -> indent] && ![info exists templates_added]} {
        set templates [list "${indent}lu_table_template(ogu_check_slew) \{" \
            "${indent}  variable_1 : related_pin_transition;" \
            "${indent}  variable_2 : constrained_pin_transition;" \
            "${indent}  index_1(\"[join $clock_slews {, }]\");" \
            "${indent}  index_2(\"[join $check_slews {, }]\");" "${indent}\}" \
            "${indent}lu_table_template(ogu_output_slew) \{" \
            "${indent}  variable_1 : input_net_transition;" \
            "${indent}  variable_2 : total_output_net_capacitance;" \
            "${indent}  index_1(\"[join $clock_slews {, }]\");" \
            "${indent}  index_2(\"1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16\");" "${indent}\}"]
        lappend late_lines {*}$templates
        lappend early_lines {*}$templates
        set templates_added 1
    }
    if {[regexp {^library \(} $line]} {
        set early_line "library (${lib_name}_early) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set direction ""
        set check ""
        set table ""
    } elseif {[regexp {^\s*direction : (\w+)} $line -> direction]} {
        set table ""
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        set check [expr {[regexp {^(setup|hold)_} $type -> kind] ? $kind : ""}]
        set table ""
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge] && $check ne ""} {
        if {![regsub {_constraint\(scalar\)} $line {_constraint(ogu_check_slew)} line]} {
            error "views: the $check arc of $pin is not scalar: $line"
        }
        set early_line $line
        set table constraint
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(template_\d+\)} $line -> name] && $direction eq "output"} {
        regsub {\(template_\d+\)} $line {(ogu_output_slew)} line
        set early_line $line
        set table $name
        set edge [expr {$name eq "cell_rise" ? "rise" : "fall"}]
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line]} {
        set table ""
    } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*)index_1\(} $line -> indent]} {
        set line [string map {index_1 index_2} $line]
        set early_line $line
        lappend late_lines "${indent}index_1(\"[join $clock_slews {, }]\");"
        lappend early_lines "${indent}index_1(\"[join $clock_slews {, }]\");"
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"(\);.*)$} $line -> indent values tail]} {
        if {$table eq "constraint"} {
            set key [list $pin $check $edge]
            if {![dict exists $ocv $key]} { error "views: no slack at $pin for its $check $edge arc" }
            set added [dict get $ocv $key]
            lassign [check_table $key [expr {$values + $added}]] index rows
            lappend late_lines "${indent}index_2(\"$index\");"
            lappend early_lines "${indent}index_2(\"$index\");"
            set line "${indent}values($rows$tail"
            set early_line $line
            set numbers [regexp -all -inline {[-0-9.]+} $rows]
            set span [expr {[tcl::mathfunc::max {*}$numbers] - [tcl::mathfunc::min {*}$numbers]}]
            set worst [expr {max($worst, $added)}]
            set widest [expr {max($widest, $span)}]
            incr checks_changed
        } else {
            set late [dict get $arrivals [list $pin $edge max] 0]
            if {![dict exists $arrivals [list $pin $edge min] 0]} { error "views: no early path to $pin for its $table arc" }
            set shift [expr {[dict get $arrivals [list $pin $edge min] 0] - $late}]
            set line "${indent}values([output_rows $pin $edge max $values 0.0]$tail"
            set early_line "${indent}values([output_rows $pin $edge min $values $shift]$tail"
            set earliest [expr {max($earliest, -$shift)}]
            incr outputs_changed
        }
        set table ""
    }
    lappend late_lines $line
    lappend early_lines $early_line
}
if {![info exists templates_added]} { error "views: no table template in the model" }
if {!$checks_changed} { error "views: no check arc found in the model" }
if {!$outputs_changed} { error "views: no output arc found in the model" }
puts [format "views: %d check arcs carry the macro's OCV, at most %.2f ps" $checks_changed $worst]
puts [format "views: the check arcs span up to %.2f ps over %s ps at the clock and %s ps at the data pin" \
    $widest [join $clock_slews {, }] [join $check_slews {, }]]
puts [format "views: %d output arcs indexed by the clock slew, the early model's moved by up to %.2f ps" \
    $outputs_changed $earliest]

file delete $views_dir/$lib_name.lib.new
foreach {path lines} [list $views_dir/${lib_name}_early.lib $early_lines $views_dir/$lib_name.lib $late_lines] {
    set output [open $path.part w]
    puts -nonewline $output [join $lines "\n"]
    close $output
    file rename -force $path.part $path
}
puts "views: wrote $views_dir/$lib_name.lib and $views_dir/${lib_name}_early.lib"

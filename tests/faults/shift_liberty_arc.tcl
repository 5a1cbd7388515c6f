# Damage the slow Liberty model for the model check

set grade [expr {[info exists ::env(OGU_GRADE)] ? $::env(OGU_GRADE) : "ogu"}]
set path build/$grade/views/ogu_ss.lib
set pin {east_data[5]}
set shift_ps 30.0

# Delay the clock-to-output arc of one chain output by 30 ps, rise and fall
set input [open $path]
set text [read $input]
close $input
set start [string first "pin(\"$pin\")" $text]
set end [string first "pin(" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} { error "fault: $pin not found in $path" }
set body [string range $text $start [expr {$end - 1}]]
set shifted 0
foreach table {cell_rise cell_fall} {
    set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{\s*index_1\("[^"]*"\);\s*(?:index_2\("[^"]*"\);\s*)?values\(([^)]*)\)}]
    if {![regexp -indices $pattern $body -> values]} {
        error "fault: no $table table on $pin"
    }
    lassign $values first last
    set rows [regexp -all -inline {"[^"]*"} [string range $body $first $last]]
    set moved [join [lmap row $rows {
        set numbers [split [string trim $row {"}] ,]
        string cat {"} [join [lmap number $numbers { format %.5f [expr {$number + $shift_ps}] }] ,] {"}
    }] {, }]
    set body [string replace $body $first $last $moved]
    incr shifted
}
set text [string replace $text $start [expr {$end - 1}] $body]
set output [open $path w]
puts -nonewline $output $text
close $output
puts "fault: $shifted clock-to-output tables of $pin in $path moved by $shift_ps ps"

# Damaged copy of the package's slow model

set source_path [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/handoff/ogu/ogu_ss.lib"}]
set copy_path [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/faults/shifted_setup_arc/ogu_ss.lib"}]
set pin s_axi_wvalid
set shift_ps 50.0

set input [open $source_path]
set text [read $input]
close $input

# Find the setup arc of one AXI input
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} { error "fault: $pin not found in $source_path" }
set end [string first "pin(" $text [expr {$start + 1}]]
if {$end < 0} { set end [string length $text] }
set setup [string first "timing_type : setup_rising;" $text $start]
if {$setup < 0 || $setup > $end} { error "fault: $pin has no setup arc in $source_path" }
set first [string last "timing()" $text $setup]
set last [string first "timing()" $text $setup]
if {$last < 0 || $last > $end} { set last $end }
set arc [string range $text $first [expr {$last - 1}]]

# Ask 50 ps more setup, rise and fall
set tables [regexp -all -inline -indices {_constraint\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?(?:index_2\("[^"]*"\);\s*)?values\(([^)]*)\)} $arc]
if {![llength $tables]} { error "fault: no constraint table in the setup arc of $pin" }
for {set index [expr {[llength $tables] - 1}]} {$index > 0} {incr index -2} {
    lassign [lindex $tables $index] from to
    set rows [regexp -all -inline {"[^"]*"} [string range $arc $from $to]]
    set moved [join [lmap row $rows {
        set numbers [split [string trim $row {"}] ,]
        string cat {"} [join [lmap number $numbers { format %.5f [expr {$number + $shift_ps}] }] ,] {"}
    }] {, }]
    set arc [string replace $arc $from $to $moved]
}
set text [string replace $text $first [expr {$last - 1}] $arc]

# Write the damaged copy
file mkdir [file dirname $copy_path]
set output [open $copy_path w]
puts -nonewline $output $text
close $output
puts "fault: wrote $copy_path with [expr {[llength $tables] / 2}] setup tables of $pin moved by $shift_ps ps"

# Put the early model beside the damaged copy, as the comparison reads both from one folder
set early_path [file rootname $source_path]_early.lib
if {[file exists $early_path]} {
    file copy -force $early_path [file join [file dirname $copy_path] [file tail $early_path]]
    puts "fault: copied $early_path beside it"
}

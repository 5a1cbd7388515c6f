# Damage an abstract LEF for its checks

set grade [expr {[info exists ::env(OGU_GRADE)] ? $::env(OGU_GRADE) : "ogu"}]
set path [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/$grade/views/ogu.lef"}]
set pin {east_data[5]}
set shift_um 0.064

# Move the pin's shapes a track up
set input [open $path]
set lines [split [read $input] "\n"]
close $input
set inside 0
set moved 0
set output {}
foreach line $lines {
    if {[string trim $line] eq "PIN $pin"} { set inside 1 }
    if {$inside && [string trim $line] eq "END $pin"} { set inside 0 }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set line "$head$x0 [expr {$y0 + $shift_um}] $x1 [expr {$y1 + $shift_um}]$tail"
        incr moved
    }
    lappend output $line
}
if {!$moved} { error "fault: no shape of $pin in $path" }
set channel [open $path w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "fault: $moved shapes of $pin in $path moved up by $shift_um um"

# Damage a pin-order file

set path [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/handoff/ogu_fast/ogu.pins"}]
set pin {east_data[5]}
set shift_um 0.064

# Move the pin's line a track up the east edge
set input [open $path]
set lines [split [read $input] "\n"]
close $input
set moved 0
set output {}
foreach line $lines {
    if {[regexp {^(\w+\s+\d+\s+(\S+)\s+\w+\s+\w+\s+)(\S+)$} $line -> head name offset] && $name eq $pin} {
        set line $head[format %.3f [expr {$offset + $shift_um}]]
        incr moved
    }
    lappend output $line
}
if {$moved != 1} { error "fault: found $moved lines of $pin in $path" }
set channel [open $path w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "fault: $pin moved up by $shift_um um in $path"

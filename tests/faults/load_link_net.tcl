# Damage the macro's slow parasitics for the flat timing of the pair

set path build/signoff/ogu/parasitics/SS.spef
set net {east_data[5]}
set added_ff 3000.0

# Find the net's name in the file, through the name map where there is one
set input [open $path]
set text [read $input]
close $input
set escaped [string map {[ \\[ ] \\]} $net]
set name $net
foreach line [split [string range $text 0 [string first "*D_NET" $text]] "\n"] {
    if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index mapped] && $mapped in [list $net $escaped]} { set name $index }
}
regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit
set farads [dict get {FF 1e-15 PF 1e-12 NF 1e-9} [string toupper $unit]]
set added [expr {$added_ff * 1e-15 / ($farads * $scale)}]

# Load every capacitance node of the net's section alike, so that its driver sees 3 pF more
set start -1
foreach candidate [list $name $net $escaped] {
    set start [string first "*D_NET $candidate " $text]
    if {$start >= 0} break
}
if {$start < 0} { error "fault: no *D_NET for $net in $path" }
set end [expr {[string first "*END" $text $start] + 3}]
set lines [split [string range $text $start $end] "\n"]
set nodes [llength [lsearch -all -regexp $lines {^\d+\s+\S+\s+[-0-9.eE+]+$}]]
if {!$nodes} { error "fault: $net has no grounded capacitance in $path" }
set section {}
set in_caps 0
foreach line $lines {
    if {[regexp {^(\*D_NET\s+\S+\s+)([-0-9.eE+]+)$} $line -> head total]} {
        set line "$head[expr {$total + $added}]"
    } elseif {$line eq "*CAP"} {
        set in_caps 1
    } elseif {[string match {\**} $line]} {
        set in_caps 0
    } elseif {$in_caps && [regexp {^(\d+\s+\S+\s+)([-0-9.eE+]+)$} $line -> head value]} {
        set line "$head[expr {$value + $added / $nodes}]"
    }
    lappend section $line
}
set text [string replace $text $start $end [join $section "\n"]]
set output [open $path w]
puts -nonewline $output $text
close $output
puts "fault: $net in $path loaded with $added_ff fF more on $nodes nodes"

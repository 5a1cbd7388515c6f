# Abstract LEF of the macro

set views_dir $::env(VIEWS_DIR)
set source_db $::env(VIEWS_DB)
set lef_path $views_dir/ogu.lef.new
file mkdir $views_dir

puts "views: abstract LEF of $source_db"
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Write the abstract with every used layer blocked over the whole macro
write_abstract_lef -bloat_occupied_layers $views_dir/ogu_bloated.lef

# Collect each pin shape grown by its layer's spacing, clipped to the die
set cuts [dict create]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            set space [$layer getSpacing]
            dict lappend cuts [$layer getName] [list \
                [expr {max([$shape xMin] - $space, [lindex $die_box 0])}] \
                [expr {max([$shape yMin] - $space, [lindex $die_box 1])}] \
                [expr {min([$shape xMax] + $space, [lindex $die_box 2])}] \
                [expr {min([$shape yMax] + $space, [lindex $die_box 3])}]]
        }
    }
}

# Cut rectangles out of one rectangle, on the grid of all their edges
proc cut_out {outer cuts} {
    lassign $outer left bottom right top
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
        lappend xs [expr {max($x0, $left)}] [expr {min($x1, $right)}]
        lappend ys [expr {max($y0, $bottom)}] [expr {min($y1, $top)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]

    # Find the covered spans of each band
    set bands {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set middle_y [expr {($y0 + $y1) / 2.0}]
        set here [lmap cut $cuts {
            if {[lindex $cut 1] < $middle_y && $middle_y < [lindex $cut 3]} { set cut } else continue
        }]
        set spans {}
        set start ""
        foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
            set middle_x [expr {($x0 + $x1) / 2.0}]
            set open 0
            foreach cut $here {
                if {[lindex $cut 0] < $middle_x && $middle_x < [lindex $cut 2]} { set open 1; break }
            }
            if {!$open && $start eq ""} { set start $x0 }
            if {$open && $start ne ""} { lappend spans [list $start $x0]; set start "" }
        }
        if {$start ne ""} { lappend spans [list $start [lindex $xs end]] }
        lappend bands [list $y0 $y1 $spans]
    }

    # Join bands with the same spans
    set rects {}
    set previous {}
    foreach band $bands {
        lassign $band y0 y1 spans
        if {[llength $previous] && [lindex $previous 2] eq $spans && [lindex $previous 1] == $y0} {
            lset previous 1 $y1
            continue
        }
        if {[llength $previous]} { lappend rects $previous }
        set previous $band
    }
    if {[llength $previous]} { lappend rects $previous }
    set boxes {}
    foreach rect $rects {
        lassign $rect y0 y1 spans
        foreach span $spans { lappend boxes [list [lindex $span 0] $y0 [lindex $span 1] $y1] }
    }
    return $boxes
}

# Rewrite the obstructions with a gap of one spacing around every pin
# A pin inside a full-layer obstruction can be unreachable to the router and to the grid's vias at the next level.
# Only the pin's own wiring lies within one spacing of it, so the gap hides nothing of another net.
set input [open $views_dir/ogu_bloated.lef]
set lines [split [read $input] "\n"]
close $input
set output [open $lef_path w]
set in_obstruction 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        puts $output $line
        continue
    }
    if {$in_obstruction && [dict exists $cuts $layer] && \
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set outer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        set pieces [cut_out $outer [dict get $cuts $layer]]
        puts "views: $layer obstruction cut into [llength $pieces] rectangles around [llength [dict get $cuts $layer]] pin shapes"
        foreach piece $pieces {
            puts $output "$indent[format {RECT  %s %s %s %s ;} {*}[lmap value $piece { expr {double($value) / $dbu} }]]"
        }
        continue
    }
    puts $output $line
}
close $output
file delete $views_dir/ogu_bloated.lef
puts "views: wrote $lef_path"

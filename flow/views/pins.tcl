# Pin-order file of the macro

set views_dir $::env(VIEWS_DIR)
set source_db $::env(VIEWS_DB)
set pins_path $views_dir/ogu.pins
file mkdir $views_dir

puts "views: pin order of $source_db"
set db [odb::dbDatabase_create]
odb::read_db $db $source_db
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Sort every pin shape onto its edge
# Supply straps lie inside the outline and are listed on the top face, one line a strap.
set rows {}
foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set x [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu - [$die xMin] / double($dbu)}]
            set y [expr {double([$shape yMin] + [$shape yMax]) / 2 / $dbu - [$die yMin] / double($dbu)}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set edge top
                set offset $x
            } elseif {[$shape xMin] <= [$die xMin]} {
                set edge west
                set offset $y
            } elseif {[$shape xMax] >= [$die xMax]} {
                set edge east
                set offset $y
            } elseif {[$shape yMax] >= [$die yMax]} {
                set edge north
                set offset $x
            } elseif {[$shape yMin] <= [$die yMin]} {
                set edge south
                set offset $x
            } else {
                error "views: [$bterm getName] is neither on an edge nor a supply strap"
            }
            lappend rows [list $edge [format %.3f $offset] [$bterm getName] $direction [[$shape getTechLayer] getName]]
        }
    }
}
set rows [lsort -unique $rows]

# Write the edges in order, each from its lower end
set output [open $pins_path.new w]
puts $output "# ogu pin order"
puts $output "#"
puts $output [format "# Outline %.3f x %.3f um. One line a pin: edge, position on the edge, pin, direction, layer, offset." $width $height]
puts $output "# The offset is the centre of the pin in um, from the west end of the north and south edges and from the"
puts $output "# south end of the west and east edges. The top face lists the supply straps by the x of their centre,"
puts $output "# one line a strap even where the strap is cut into pieces."
set counts {}
foreach edge {north east south west top} {
    set here [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]]
    puts $output ""
    set position 0
    foreach row $here {
        lassign $row edge offset name direction layer
        incr position
        puts $output [format "%-6s %4d  %-20s %-7s %-3s %9s" $edge $position $name $direction $layer $offset]
    }
    lappend counts "$edge [llength $here]"
}
close $output
file rename -force $pins_path.new $pins_path
puts "views: wrote $pins_path ([join $counts {, }])"

# Pair floorplan

source flow/pair/common.tcl
puts "floorplan: reading the netlist with ogu from $ogu_views"

# Read cells, the macro and the netlist
foreach lef [lef_files] {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die around the two macros, the side columns and the north band
set width [expr {2 * $side_column + 2 * $ogu_width}]
set height [expr {$ogu_height + $north_band}]
puts [format "floorplan: die %.3f x %.3f um" $width $height]
# Leave one row between the core and the die at the south and the north, so that no rail or strap crosses the die edge.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
# Add M5 tracks half a pitch over, for the north pins of u_east
# The macro is 243.0 um wide, 5062.5 M5 pitches, so its pins leave the stock tracks when it abuts u_west.
make_tracks M5 -x_offset 0.036 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
suppress_message PPL 70

# Abut the macros, both R0, with u_east's west edge on u_west's east edge
# Set them by odb, because the macro placer would keep them inside the core and move u_east by 0.024 um to put
# its M5 pins on tracks. They stand on the die's south edge.
set west_x $side_column
set east_x [expr {$side_column + $ogu_width}]
foreach name {u_west u_east} x [list $west_x $east_x] {
    set macro [$block findInst $name]
    $macro setOrient R0
    $macro setLocation [expr {round($x * $dbu)}] 0
    $macro setPlacementStatus FIRM
}
puts "floorplan: u_west at x $west_x, u_east at x $east_x, both R0"

# Check that every chain output of u_west meets its twin on the same layer
proc pin_layer {iterm} {
    [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer
}

set west_macro [$block findInst u_west]
set east_macro [$block findInst u_east]
set twins 0
foreach iterm [$west_macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match east_* $name]} continue
    set twin [$east_macro findITerm [regsub {^east} $name west]]
    set out [$iterm getBBox]
    set in [$twin getBBox]
    if {[$out xMax] != [$in xMin] || [$out yMin] != [$in yMin] || [$out yMax] != [$in yMax]
        || [[pin_layer $iterm] getName] ne [[pin_layer $twin] getName]} {
        error "floorplan: u_west/$name does not meet its twin on u_east"
    }
    incr twins
}
puts "floorplan: $twins chain pins of u_west meet their twins on u_east"

# Keep rows in the side columns only beside the chain pins, up to the band
# Port buffers are the only cells there, and rows further south would hold nothing but taps.
set chain_ys {}
foreach iterm [$west_macro getITerms] {
    if {[string match west_* [[$iterm getMTerm] getName]]} { lappend chain_ys [lindex [pin_centre $iterm] 1] }
}
set lowest_pin [tcl::mathfunc::min {*}$chain_ys]
set column_bottom [expr {floor(($lowest_pin - 5.0) / $row_height) * $row_height}]
set removed 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < round($column_bottom * $dbu)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "floorplan: side columns from y %.2f um, %d rows removed below" $column_bottom $removed]

# Keep the rows of the band clear of the macros' north edge
# The router reaches each north pin of a macro on M5 from above, so the strip above the pins holds no cell,
# rail or M5 strap.
set strip_bottom [expr {round($ogu_height * $dbu)}]
set strip_top [expr {round(($ogu_height + $pin_access_strip) * $dbu)}]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $strip_bottom && $y < $strip_top} {
        odb::dbRow_destroy $row
    }
}

# Insert tap cells in the side columns and the band
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place each chain port on its macro pin's track and layer, at the pair's edge
proc place_at_edge {port macro_pin x} {
    lassign [pin_centre $macro_pin] pin_x pin_y
    place_pin -pin_name $port -layer [[pin_layer $macro_pin] getName] -location [list $x $pin_y] -force_to_die_boundary
}

set chain_ports 0
foreach port [get_ports {west_* east_*}] {
    set name [get_name $port]
    if {[string match west_* $name]} {
        place_at_edge $name [$west_macro findITerm $name] 0
    } else {
        place_at_edge $name [$east_macro findITerm $name] $width
    }
    incr chain_ports
}
puts "floorplan: $chain_ports chain ports on the tracks of the macro pins"

# Place a north port above a macro pin, or at a given x, on the nearest M5 track
proc on_m5_track {x} {
    expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc place_north {port x} {
    global height
    place_pin -pin_name $port -layer M5 -location [list [on_m5_track $x] $height] -force_to_die_boundary
}

proc macro_pin_x {macro pin} {
    lindex [pin_centre [[[ord::get_db_block] findInst $macro] findITerm $pin]] 0
}

# Place each AXI and scan port above the pin that it serves
set north_ports 0
foreach port [get_ports {s0_axi_* s1_axi_* scan_in* scan_out*}] {
    set name [get_name $port]
    switch -glob $name {
        s0_axi_* { place_north $name [macro_pin_x u_west [regsub {^s0} $name s]] }
        s1_axi_* { place_north $name [macro_pin_x u_east [regsub {^s1} $name s]] }
        scan_in* { place_north $name [macro_pin_x u_west $name] }
        scan_out* { place_north $name [macro_pin_x u_east $name] }
    }
    incr north_ports
}

# Place the shared ports midway between the pins that they serve, so that both branches are equally long
foreach {first second} {core_clk core_rst_n ctrl_clk ctrl_rst_n scan_en test_mode} {
    set middle [expr {([macro_pin_x u_west $first] + [macro_pin_x u_east $first]) / 2}]
    place_north $first $middle
    place_north $second [expr {$middle + $north_pin_step}]
    incr north_ports 2
}
puts "floorplan: $north_ports ports on the north edge"

# Save the floorplan
set report [open $build_dir/floorplan.txt w]
puts $report [format "width_um %.3f" $width]
puts $report [format "height_um %.3f" $height]
puts $report [format "west_macro_x %.3f" $west_x]
puts $report [format "east_macro_x %.3f" $east_x]
puts $report "chain_twins $twins"
close $report
write_stage $build_dir/2_floorplan.odb

# Floorplan

source flow/common.tcl
puts "floorplan: reading the netlist"

# Read cells, macros and the netlist
foreach lef [lef_files] {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap every flop for its scan twin
# SI follows the flop's own QN until the chains are stitched, so that it carries about its final load and needs no tie cells.
set scan_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> flop flavour]} continue
    set twin [$db findMaster [dict get $flop_scan_twins $flop]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline, twice as wide as tall, on whole rows
# The core is the outline less the margin on every side, and it holds the macros.
set core_area [expr {($cell_area + $macro_area) / $start_utilisation}]
set ratio $width_over_height
set margin $core_margin
set height [expr {(2 * ($ratio + 1) * $margin + sqrt(4 * ($ratio - 1) ** 2 * $margin ** 2 + 4 * $ratio * $core_area)) / (2 * $ratio)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {$height * $ratio}]
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: outline %.3f x %.3f um, core %.3f x %.3f um, utilisation %.2f%%" \
    $width $height $core_width $core_height [expr {100 * $utilisation}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# Find the macros by master and name
proc find_macros {master pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

set particle_srams [find_macros fakeram_256x128 $particle_sram_pattern]
set tile_srams [find_macros fakeram_256x128 $tile_sram_pattern]
set bank_srams [find_macros fakeregfile_128x64 $bank_sram_pattern]
if {[llength $particle_srams] != 4 || [llength $tile_srams] != 2 || [llength $bank_srams] != 4} {
    error "floorplan: found [llength $particle_srams] particle, [llength $tile_srams] tile and [llength $bank_srams] bank SRAMs"
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Place the six large SRAMs on the south edge, pins towards the centre
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pitch [expr {$sram_width + $sram_channel}]
set west_row [list [lindex $particle_srams 0] [lindex $particle_srams 1] [lindex $tile_srams 0]]
set east_row [list [lindex $tile_srams 1] [lindex $particle_srams 2] [lindex $particle_srams 3]]
foreach name $west_row slot {0 1 2} {
    set x [snap [expr {$margin + $slot * $pitch}] 0.001]
    place_macro -macro_name $name -location [list $x $margin] -orientation MY
    puts "floorplan: $name at x $x, MY"
}
foreach name $east_row slot {2 1 0} {
    set x [snap [expr {$width - $margin - $sram_width - $slot * $pitch}] 0.001]
    place_macro -macro_name $name -location [list $x $margin] -orientation R0
    puts "floorplan: $name at x $x, R0"
}

# Place the scatter banks in the centre, two columns with their pins facing each other
# Keep each bank on a multiple of 2.16 um, so that its M4 pins sit on tracks and its edges on rows.
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bottom [snap [expr {$margin + ($sram_height - 2 * $bank_height - $bank_gap) / 2}] 2.16]
set top [expr {ceil(($bottom + $bank_height + $bank_gap) / 2.16) * 2.16}]
set west_x [snap [expr {$width / 2 - $bank_channel - $bank_width}] $site_width]
set east_x [snap [expr {$width / 2 + $bank_channel}] $site_width]
foreach name $bank_srams x [list $west_x $west_x $east_x $east_x] y [list $top $bottom $top $bottom] \
    orientation {MY MY R0 R0} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "floorplan: $name at ($x, $y), $orientation"
}

# Fix the macros and give each a halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Insert tap cells, cutting the rows around the halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the chain pins in the band above the SRAMs, each east pin on its west twin's track
proc on_track {y layer} {
    set offset [dict get {M4 0.012 M6 0.016} $layer]
    set pitch [dict get {M4 0.048 M6 0.064} $layer]
    expr {$offset + round(($y - $offset) / $pitch) * $pitch}
}

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

set chain_bits [concat west_valid [port_names west_tag*] [port_names west_data*]]
set band_bottom [expr {$margin + $sram_height + $chain_band_margin}]
set band_top [expr {$height - $margin - $chain_band_margin}]
set band_span [expr {([llength $chain_bits] - 1) * $chain_pin_step}]
if {$band_span > $band_top - $band_bottom} {
    error "floorplan: the chain needs $band_span um but the band above the SRAMs has [expr {$band_top - $band_bottom}] um"
}
set first_y [expr {($band_bottom + $band_top - $band_span) / 2}]
for {set index 0} {$index < [llength $chain_bits]} {incr index} {
    set west [lindex $chain_bits $index]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [on_track [expr {$first_y + $index * $chain_pin_step}] $layer]
    set east [regsub {^west} $west east]
    place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer $layer -location [list $width $y] -force_to_die_boundary
}
puts "floorplan: [llength $chain_bits] chain pin pairs between y $first_y and [expr {$first_y + $band_span}]"

# Place the other pins on the north edge, in groups around their anchors
proc place_north_group {ports anchor} {
    global north_pin_step height
    set first_x [expr {$anchor - ([llength $ports] - 1) * $north_pin_step / 2}]
    foreach port $ports {
        set x [expr {0.012 + round(($first_x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $port -layer M5 -location [list $x $height] -force_to_die_boundary
        set first_x [expr {$first_x + $north_pin_step}]
    }
}

set scan_ports [concat {scan_en test_mode} [port_names scan_in*] [port_names scan_out*]]
set control_ports [concat {ctrl_clk ctrl_rst_n} [port_names s_axi_*]]
place_north_group $scan_ports [expr {0.15 * $width}]
place_north_group $control_ports [expr {0.33 * $width}]
place_north_group {core_clk core_rst_n} [expr {0.5 * $width}]
place_north_group [port_names inst_id*] [expr {0.58 * $width}]

# Save the floorplan
set report [open $build_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "width_um %.3f" $width]
puts $report [format "height_um %.3f" $height]
puts $report [format "start_utilisation %.4f" $utilisation]
puts $report "scan_flops $swapped"
close $report
write_stage $build_dir/2_floorplan.odb

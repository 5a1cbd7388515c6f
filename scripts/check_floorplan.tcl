# Floorplan and scan check

source flow/settings.tcl
set_thread_count $threads
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/4_place.odb"}]
set start_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set channel_minimum 10.0
set failures 0

proc listed {names} {
    expr {[llength $names] ? [lrange $names 0 9] : "none"}
}

proc result {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc open_database {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

puts "check: $placed_path against $start_path"
set db [open_database $placed_path]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top

# Starting utilisation, from the floorplan before taps
set start_db [open_database $start_path]
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
lassign [box [$start_block getCoreArea]] left bottom right top
set utilisation [expr {$used / (double($right - $left) * ($top - $bottom))}]
result utilisation [expr {abs($utilisation - $start_utilisation) <= 0.01}] \
    [format "%.2f%% at start, target %.0f%%" [expr {100 * $utilisation}] [expr {100 * $start_utilisation}]]

# Outline twice as wide as tall
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
result outline [expr {abs($width - $width_over_height * $height) <= 1}] \
    [format "%.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Macros: count, orientation, core, grid, overlap, halo
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set expected [tcl::mathop::+ {*}[dict values $macro_counts]]
result macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected expected"

set problems [dict create]
foreach check {orientation inside_core on_grid fixed no_overlap keep_out pins_face_channel} {
    dict set problems $check {}
}
set least [expr {round($macro_halo * $dbu)}]
set reach [expr {round($channel_minimum * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set bounds [box [$inst getBBox]]
    lassign $bounds left bottom right top

    # Orientation, core, grid and status
    if {[$inst getOrient] ni {R0 MY}} { dict lappend problems orientation "$name:[$inst getOrient]" }
    if {$left < [lindex $core 0] || $bottom < [lindex $core 1] || $right > [lindex $core 2] || $top > [lindex $core 3]} {
        dict lappend problems inside_core $name
    }
    if {$left % $grid || $bottom % $grid} { dict lappend problems on_grid $name }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { dict lappend problems fixed $name }
    foreach other $macros {
        if {$other ne $inst && [overlaps $bounds [box [$other getBBox]]]} { dict lappend problems no_overlap $name }
    }

    # Halo on every side, with no row inside it
    # Cells are only held out of it once they are legalised, so rows are what the check can count here.
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        dict lappend problems keep_out "$name:none"
    } else {
        set widths [box $halo]
        set halo_box [list [expr {$left - [lindex $widths 0]}] [expr {$bottom - [lindex $widths 1]}] \
            [expr {$right + [lindex $widths 2]}] [expr {$top + [lindex $widths 3]}]]
        set rows 0
        foreach row [$block getRows] {
            if {[overlaps $halo_box [box [$row getBBox]]]} { incr rows }
        }
        if {[tcl::mathfunc::min {*}$widths] < $least || $rows} { dict lappend problems keep_out "$name:$rows" }
    }

    # Signal pins on one vertical edge, facing a clear channel inside the core
    set pin_left 0
    set pin_right 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= $left} { incr pin_left }
        if {[$pin xMax] >= $right} { incr pin_right }
    }
    if {$pin_left && !$pin_right} {
        set channel [list [expr {$left - $reach}] $bottom $left $top]
    } elseif {$pin_right && !$pin_left} {
        set channel [list $right $bottom [expr {$right + $reach}] $top]
    } else {
        dict lappend problems pins_face_channel "$name:edges"
        continue
    }
    set clear [expr {[lindex $channel 0] >= [lindex $core 0] && [lindex $channel 2] <= [lindex $core 2]}]
    foreach other $macros {
        if {$other ne $inst && [overlaps $channel [box [$other getBBox]]]} { set clear 0 }
    }
    if {!$clear} { dict lappend problems pins_face_channel $name }
}
dict for {check names} $problems {
    result $check [expr {[llength $names] == 0}] "[llength $macros] macros, failing: [listed $names]"
}

# Pin sides and chain tracks
set sram_top 0
foreach inst $macros {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }]
    if {[llength $shapes] != 1} {
        result pin_placed 0 "[$bterm getName] has [llength $shapes] pin shapes"
        continue
    }
    set shape [lindex $shapes 0]
    lassign [box $shape] left bottom right top
    set side [expr {$left <= $die_left ? "west" : $right >= $die_right ? "east" :
                    $top >= $die_top ? "north" : $bottom <= $die_bottom ? "south" : "inside"}]
    dict set pins [$bterm getName] [list $side [$shape getTechLayer] [expr {($bottom + $top) / 2}]]
}
set misplaced {}
dict for {name pin} $pins {
    lassign $pin side layer y
    set wanted [expr {[string match west_* $name] ? "west" : [string match east_* $name] ? "east" : "north"}]
    if {$side ne $wanted} { lappend misplaced "$name:$side" }
    if {$wanted ne "north" && ([$layer getName] ni {M4 M6} || $y <= $sram_top)} { lappend misplaced "$name:[$layer getName]:$y" }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    "[dict size $pins] signal pins, misplaced: [listed $misplaced]"

set south [llength [lsearch -all -index 0 [dict values $pins] south]]
result south_empty [expr {$south == 0}] "$south pins on the south edge"

set mismatched {}
set pairs 0
dict for {name pin} $pins {
    if {![string match west_* $name]} continue
    set twin [regsub {^west_} $name east_]
    incr pairs
    if {![dict exists $pins $twin]} {
        lappend mismatched "$twin:missing"
        continue
    }
    lassign $pin side layer y
    lassign [dict get $pins $twin] twin_side twin_layer twin_y
    if {$layer ne $twin_layer || $y != $twin_y} { lappend mismatched $twin }
}
result chain_tracks [expr {[llength $mismatched] == 0 && $pairs > 0}] \
    "$pairs west and east pairs, off track: [listed $mismatched]"

# Routing layers: settings, pins and supply wires
# Signal nets have no wires before routing, so the setting stands for them.
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
result routing_setting [expr {$max_routing_layer eq "M7"}] "signal routing up to $max_routing_layer"
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
set high [lsort -unique $high]
result routing_layers [expr {[llength $high] == 0}] "above $max_routing_layer: [listed $high]"

# Supply pins on M7
set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend supply_layers "$name:none"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { lappend supply_layers "$name:[[$shape getTechLayer] getName]" }
    }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq {VDD:M7 VSS:M7}}] "$supply_layers"

# Scan flops, with SE on the scan_en tree
proc buffer_tree {port} {
    set nets [dict create]
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $nets
}

set scan_nets [buffer_tree scan_en]
set reset_nets [dict merge [buffer_tree core_rst_n] [buffer_tree ctrl_rst_n]]
set scan_flops 0
set other_flops {}
set off_tree {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name]} {
        set enable [$inst findITerm SE]
    } elseif {[string match SDFH* $name]} {
        incr scan_flops
        set enable [$inst findITerm SE]
    } elseif {[string match DFFASRHQN* $name]} {
        # Reset synchroniser stages, whose asynchronous clear comes straight from a reset pin
        set clear [[$inst findITerm RESETN] getNet]
        if {$clear eq "NULL" || ![dict exists $reset_nets [$clear getName]]} { lappend other_flops [$inst getName] }
        continue
    } else {
        lappend other_flops "[$inst getName]:$name"
        continue
    }
    set net [$enable getNet]
    if {$net eq "NULL" || ![dict exists $scan_nets [$net getName]]} { lappend off_tree [$inst getName] }
}
result scan_flops [expr {[llength $other_flops] == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, other flops: [listed $other_flops]"
result scan_enable [expr {[llength $off_tree] == 0}] \
    "SE of every scan flop and clock gate on scan_en, off it: [listed $off_tree]"

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all checks passed"

# Routed layout check

source flow/settings.tcl
set final_path [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
set start_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set failures 0

proc listed {names} {
    expr {[llength $names] ? [lrange $names 0 9] : "none"}
}

proc result {name ok detail} {
    global failures
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc open_database {path} {
    if {![file exists $path]} { error "layout: $path does not exist" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc box {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc microns {values} {
    lmap value $values { format %.3f [expr {double($value) / $::dbu}] }
}

# Sum the placed area without taps and fill
# Decap cells are spacers in the ASAP7 LEF, so they drop out with the fill.
proc used_area {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return $used
}

proc core_area {block} {
    lassign [box [$block getCoreArea]] left bottom right top
    expr {double($right - $left) * ($top - $bottom)}
}

puts "layout: $final_path against $start_path"
set db [open_database $final_path]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [box [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set start_db [open_database $start_path]
set start_block [[$start_db getChip] getBlock]

# Compare the outline with the floorplan's
set frozen [box [$start_block getDieArea]]
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
set same_core [expr {[box [$block getCoreArea]] eq [box [$start_block getCoreArea]]}]
set ok [expr {$die eq $frozen && $same_core && abs($width - $width_over_height * $height) <= 1}]
result outline $ok [format "%s x %s um from (%s, %s), floorplan %s x %s um, width over height %.3f, core %s" \
    {*}[microns [list $width $height $die_left $die_bottom]] \
    {*}[microns [list [expr {[lindex $frozen 2] - [lindex $frozen 0]}] [expr {[lindex $frozen 3] - [lindex $frozen 1]}]]] \
    [expr {double($width) / $height}] [expr {$same_core ? "as at the floorplan" : "changed"}]]

# Measure utilisation at the start and the end
set start [expr {[used_area $start_block] / [core_area $start_block]}]
result utilisation [expr {abs($start - $start_utilisation) <= 0.01}] \
    [format "%.2f%% at the floorplan, target %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilisation}]]
puts [format "     %-18s %.2f%% of the core in cells and macros, taps, decap and fill left out" final_utilisation \
    [expr {100 * [used_area $block] / [core_area $block]}]]

# Find the edge of every signal pin
set pins {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
    }
    if {[llength $shapes] != 1} {
        lappend unplaced "[$bterm getName]:[llength $shapes]"
        continue
    }
    set shape [lindex $shapes 0]
    lassign [box $shape] left bottom right top
    set side [expr {$left <= $die_left ? "west" : $right >= $die_right ? "east" :
                    $top >= $die_top ? "north" : $bottom <= $die_bottom ? "south" : "inside"}]
    dict set pins [$bterm getName] [list $side [[$shape getTechLayer] getName] [expr {($bottom + $top) / 2}]]
}

# Check the side of every pin
set misplaced $unplaced
dict for {name pin} $pins {
    set wanted [expr {[string match west_* $name] ? "west" : [string match east_* $name] ? "east" : "north"}]
    if {[lindex $pin 0] ne $wanted} { lappend misplaced "$name:[lindex $pin 0]" }
}
result pin_sides [expr {[llength $misplaced] == 0 && [dict size $pins] > 0}] \
    "[dict size $pins] signal pins, misplaced: [listed $misplaced]"

set south [llength [lsearch -all -index 0 [dict values $pins] south]]
result south_empty [expr {$south == 0}] "$south pins on the south edge"

# Match each east pin to its west twin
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
    if {$layer ne $twin_layer || $y != $twin_y} { lappend mismatched "$twin:$twin_layer:[microns $twin_y]" }
}
result chain_tracks [expr {[llength $mismatched] == 0 && $pairs > 0}] \
    "$pairs west and east pairs, off track: [listed $mismatched]"

# Check the supply pins
set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend supply_layers "$name:none"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { lappend supply_layers "$name:[[$shape getTechLayer] getName]" }
    }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq {VDD:M7 VSS:M7}}] $supply_layers

# Count the cells by flavour
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set flavour other
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr total
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {$total ? double($slvt) / $total : 1.0}]
result slvt_share [expr {$total > 0 && $share <= $slvt_share_limit}] \
    [format "%.2f%% of %d cells, limit %.0f%%, by flavour %s" [expr {100 * $share}] $total \
        [expr {100 * $slvt_share_limit}] [lsort -stride 2 $counts]]

# Compare the grade's abstract and pin order with release 1.0's package
# A chip takes either grade in the same slot, so the outline and every pin and supply strap must keep their
# layers and shapes.
proc abstract_pins {path} {
    set input [open $path]
    set lines [split [read $input] "\n"]
    close $input
    set pins [dict create]
    set pin ""
    set layer ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            dict set pins outline [list $width $height]
        } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
            set pin $name
            dict set pins $pin {}
        } elseif {$pin eq ""} {
            continue
        } elseif {$line eq "END $pin"} {
            set pin ""
        } elseif {[regexp {^(DIRECTION|USE) (\w+) ;} $line -> key value]} {
            dict lappend pins $pin "$key $value"
        } elseif {[regexp {^LAYER (\S+) ;} $line -> name]} {
            set layer $name
        } elseif {[regexp {^RECT\s+(.+) ;} $line -> corners]} {
            dict lappend pins $pin "$layer [lmap value $corners { format %.4f $value }]"
        }
    }
    dict map {pin entries} $pins { lsort $entries }
}

proc read_lines {path} {
    set input [open $path]
    set lines [split [string trimright [read $input] "\n"] "\n"]
    close $input
    return $lines
}

proc missing {paths} {
    lmap path $paths {
        if {[file exists $path]} continue
        set path
    }
}

if {$grade ne "ogu"} {
    set package [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff/$grade"}]
    set release [expr {[info exists ::env(RELEASE_HANDOFF)] ? $::env(RELEASE_HANDOFF) : "build/handoff/ogu"}]

    set absent [missing [list $package/ogu.lef $release/ogu.lef]]
    if {[llength $absent]} {
        result abstract_pins 0 "cannot compare, missing [join $absent {, }]"
    } else {
        set ours [abstract_pins $package/ogu.lef]
        set theirs [abstract_pins $release/ogu.lef]
        set differing {}
        foreach name [lsort -unique [concat outline [dict keys $ours] [dict keys $theirs]]] {
            if {![dict exists $ours $name] || ![dict exists $theirs $name]} {
                lappend differing "$name:missing"
            } elseif {[dict get $ours $name] ne [dict get $theirs $name]} {
                lappend differing $name
            }
        }
        result abstract_pins [expr {[llength $differing] == 0}] [format "outline and %d pins of %s against %s, differing: %s" \
            [expr {[dict size $ours] - 1}] $package/ogu.lef $release/ogu.lef [join [listed $differing] {, }]]
    }

    set absent [missing [list $package/ogu.pins $release/ogu.pins]]
    if {[llength $absent]} {
        result pin_order 0 "cannot compare, missing [join $absent {, }]"
    } else {
        set ours [read_lines $package/ogu.pins]
        set theirs [read_lines $release/ogu.pins]
        set first none
        for {set index 0} {$index < max([llength $ours], [llength $theirs])} {incr index} {
            if {[lindex $ours $index] ne [lindex $theirs $index]} {
                set first "line [expr {$index + 1}] '[string trim [lindex $ours $index]]', release 1.0 '[string trim [lindex $theirs $index]]'"
                break
            }
        }
        result pin_order [expr {$first eq "none" && [llength $ours] > 0}] \
            "[llength $ours] lines of $package/ogu.pins against $release/ogu.pins, first difference: $first"
    }
}

if {$failures} {
    puts "layout: $failures checks failed"
    exit 1
}
puts "layout: all checks passed"

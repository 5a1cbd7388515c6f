# Vt swap on the extraction of the routed block

# The ECO rounds time the cells and nets that they change without parasitics (EST-0027), and each round's new
# extraction reads worse than its repair did. In r17 the third and fourth rounds of ogu_fast met the same paths
# by swapping the pins of two cells, and their extractions read -9.0 and -3.0 ps at SS. This stage changes no
# net, pin or wire: it swaps cells on the paths that still miss the margin to a faster flavour with the same
# footprint and pins, RVT to LVT and LVT to SLVT, so that the extraction of the input times every try exactly.
# A swap is kept where the worst setup slack at SS rises, hold at FF keeps its margin and no slew or capacitance
# limit is broken. Only the GDS changes, through the implant layers.

source flow/common.tcl
source flow/corners.tcl
read_corner_libraries

set vt_input $::env(VT_INPUT)
set vt_spef $::env(VT_SPEF)
set vt_output $::env(VT_OUTPUT)
read_db $build_dir/$vt_input.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports

# A net named like an instance would lose part of its parasitics (STA-1652), and the ECO rounds rename them
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { error "vt: net [$net getName] is named like an instance" }
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$vt_spef.spef
}
report_corner_slack $reports/vt_slack_before.txt vt
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Margins
# Setup gets the margin of the ECO rounds' repair. Hold at FF keeps the rounds' margin, or its input's worst
# slack where that is already less.
set setup_margin 3.0
set hold_floor [expr {min(5.0, [sta::time_sta_ui [sta::worst_slack_scene $fast min]])}]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]

# The faster flavour of a master with the same footprint, or nothing
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc faster_master {master} {
    global db
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} { return "" }
    set next [$db findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]]
    if {$next eq "NULL"} { return "" }
    if {[$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} { return "" }
    if {[pin_shapes $next] ne [pin_shapes $master]} { return "" }
    return $next
}

# Cells on the paths short of the margin at SS
# Registers, clock gates and the clock tree are left alone, so that no clock arrival moves.
proc candidates {margin} {
    set insts [dict create]
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [string match ICG* [$master getName]]} continue
            if {[faster_master $master] eq ""} continue
            dict set insts [$inst getName] $inst
        }
    }
    return [list [llength $ends] $insts]
}

proc setup_score {} {
    global slow
    list [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
}

# Swap one cell a pass, the one that raises the worst slack most, and total negative slack on a tie
set swaps {}
lassign [setup_score] worst tns
puts [format "vt: start %.2f ps worst, %.2f ps total at SS, hold floor %.2f ps at FF" $worst $tns $hold_floor]
for {set pass 1} {$pass <= 60 && $worst < $setup_margin} {incr pass} {
    lassign [candidates $setup_margin] ends insts
    set best ""
    set best_score [list $worst $tns]
    dict for {name inst} $insts {
        set master [$inst getMaster]
        $inst swapMaster [faster_master $master]
        lassign [setup_score] try_worst try_tns
        set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
        set kept [expr {$hold >= $hold_floor && [sta::max_slew_violation_count] <= $slews
            && [sta::max_capacitance_violation_count] <= $capacitances}]
        lassign $best_score best_worst best_tns
        if {$kept && ($try_worst > $best_worst + 0.05 || ($try_worst > $best_worst - 0.05 && $try_tns > $best_tns + 0.05))} {
            set best $inst
            set best_score [list $try_worst $try_tns]
        }
        $inst swapMaster $master
    }
    if {$best eq ""} {
        puts [format "vt: pass %d, %d endpoints under the margin, %d cells tried, none gains" $pass $ends [dict size $insts]]
        break
    }
    set from [[$best getMaster] getName]
    $best swapMaster [faster_master [$best getMaster]]
    lassign $best_score worst tns
    lappend swaps [list [$best getName] $from [[$best getMaster] getName] $worst $tns]
    puts [format "vt: pass %d, %s from %s to %s, %.2f ps worst, %.2f ps total at SS" $pass [$best getName] $from \
        [[$best getMaster] getName] $worst $tns]
}

# Keep the swaps, with the figures after each
set output [open $reports/vt_swaps.txt w]
puts $output [format "%-40s %-24s %-24s %10s %10s" cell from to worst_ss tns_ss]
foreach swap $swaps { puts $output [format "%-40s %-24s %-24s %10.2f %10.2f" {*}$swap] }
close $output
puts "vt: [llength $swaps] cells swapped"
if {$worst < 0} { puts [format "vt: setup still misses by %.2f ps at SS" $worst] }

write_stage $build_dir/$vt_output.odb
report_corner_slack $reports/vt_slack.txt vt
report_checks -path_delay max -group_path_count 10 -format end > $reports/vt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/vt_hold_paths.txt

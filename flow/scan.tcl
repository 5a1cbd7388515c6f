# Scan stitching

source flow/common.tcl
open_stage $build_dir/6_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock to its port
proc clock_source {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort the scan flops by clock
set flops [dict create core_clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', not from core_clk or ctrl_clk"
    }
    dict lappend flops $clock $inst
}
puts "scan: [llength [dict get $flops core_clk]] core_clk flops, [llength [dict get $flops ctrl_clk]] ctrl_clk flops"

# Keep each synchroniser's first stage directly ahead of its second
# Its QN then drives only its own second stage, so no chain ends on it and the crossing check sees no extra fan-out.
set first_stage_pattern {*_sync.meta$*}
set second_stage_of {}
foreach clock {core_clk ctrl_clk} {
    set names [lmap inst [dict get $flops $clock] { $inst getName }]
    foreach inst [dict get $flops $clock] {
        set name [$inst getName]
        if {![string match $first_stage_pattern $name]} continue
        set partner [lsearch -inline -glob $names "[regsub {\.meta\$.*$} $name .q]\$*"]
        if {$partner eq ""} { error "scan: no second stage in $clock for $name" }
        dict set second_stage_of $name [$block findInst $partner]
    }
}
puts "scan: [dict size $second_stage_of] synchronisers kept in order"

# Centre of an instance in microns
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Group flops into units, each placed at its first flop
proc units_of {insts} {
    global second_stage_of
    set followers [dict values $second_stage_of]
    set units {}
    foreach inst $insts {
        if {$inst in $followers} continue
        set unit [list $inst]
        if {[dict exists $second_stage_of [$inst getName]]} { lappend unit [dict get $second_stage_of [$inst getName]] }
        lappend units [list {*}[centre $inst] $unit]
    }
    return $units
}

# Order units in a serpentine of horizontal bands
set band_height 2.16
proc serpentine {units downwards} {
    global band_height
    if {![llength $units]} { return {} }
    set top [tcl::mathfunc::max {*}[lmap unit $units { lindex $unit 1 }]]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {int(($top - $y) / $band_height)}]
        if {!$downwards} { set band [expr {-$band}] }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Run down the west half of a slab and back up the east half
# Both ends of the chain then lie near the north edge, where the scan ports are.
proc u_shape {units} {
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    concat [serpentine [lrange $units 0 [expr {$half - 1}]] 1] [serpentine [lrange $units $half end] 0]
}

# Keep the flops of one clock gate together, and visit the gates in a U
# Neighbours in a chain then share a clock branch, so the shift path from QN to SI needs fewer hold buffers.
proc chain_order {units} {
    set groups {}
    foreach unit $units {
        set net [[[lindex $unit 2 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $unit
    }
    set centres {}
    dict for {name members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 1 }]] / [llength $members]}]
        lappend centres [list $x $y $name]
    }
    set ordered {}
    foreach centre [u_shape $centres] {
        lappend ordered {*}[serpentine [dict get $groups [lindex $centre 2]] 1]
    }
    return $ordered
}

# Split the core_clk flops into seven slabs of equal count, west to east
set core_chains 7
set core_units [lsort -real -index 0 [units_of [dict get $flops core_clk]]]
set core_count [llength [dict get $flops core_clk]]
set chains {}
set slab {}
set filled 0
set chain 0
foreach unit $core_units {
    lappend slab $unit
    incr filled [llength [lindex $unit 2]]
    if {$chain < $core_chains - 1 && $filled >= round(double($core_count) * ($chain + 1) / $core_chains)} {
        lappend chains [list core_clk [chain_order $slab]]
        set slab {}
        incr chain
    }
}
lappend chains [list core_clk [chain_order $slab]]
lappend chains [list ctrl_clk [chain_order [units_of [dict get $flops ctrl_clk]]]]

# Find or make the input buffer of a scan_in port
proc input_buffer {port} {
    global block db
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
    set index [regsub -all {\D} $port ""]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$index]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$box xMin] [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block scan_in_net_$index]
    [$buffer findITerm Y] connect $output
    return $output
}

# Stitch each chain from scan_in to scan_out
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s  %-60s %s" chain clock length first last]
set index 0
foreach entry $chains {
    lassign $entry clock units
    set chain_flops [concat {*}[lmap unit $units { lindex $unit 2 }]]
    set previous [input_buffer scan_in\[$index\]]
    foreach inst $chain_flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$qn getNet]
    }

    # Drive the output buffer from the last flop, in place of its tie cell
    set out_buffer [[lindex [[[$block findBTerm scan_out\[$index\]] getNet] getITerms] 0] getInst]
    set input [$out_buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $tie_net
    }

    set first [[lindex $chain_flops 0] getName]
    set last [[lindex $chain_flops end] getName]
    puts $report [format "%-5d %-8s %6d  %-60s %s" $index $clock [llength $chain_flops] $first $last]
    puts "scan: chain $index on $clock, [llength $chain_flops] flops"
    incr index
}
close $report

# Check every chain
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    return ""
}

set index 0
set stitched 0
foreach entry $chains {
    lassign $entry clock units
    set expected [llength [concat {*}[lmap unit $units { lindex $unit 2 }]]]
    set net [input_buffer scan_in\[$index\]]
    set count 0
    set last ""
    set wire 0.0
    set position {}
    while {[set inst [next_flop $net]] ne ""} {
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock} { error "scan: chain $index leaves $clock at [$inst getName]" }
        set here [centre $inst]
        if {[llength $position]} {
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $position 0]) + abs([lindex $here 1] - [lindex $position 1])}]
        }
        set position $here
        set last $inst
        set net [[$inst findITerm QN] getNet]
        incr count
        if {$count > $expected} { error "scan: chain $index loops" }
    }
    set out_buffer [[lindex [[[$block findBTerm scan_out\[$index\]] getNet] getITerms] 0] getInst]
    if {$count != $expected || [[$out_buffer findITerm A] getNet] ne $net} {
        error "scan: chain $index has $count of $expected flops or does not reach scan_out\[$index\]"
    }
    if {[string match $first_stage_pattern [$last getName]]} { error "scan: chain $index ends on [$last getName]" }
    puts [format "scan: chain %d checked, %d flops, %.0f um between flops" $index $count $wire]
    incr stitched $count
    incr index
}
if {$stitched != [llength [dict get $flops core_clk]] + [llength [dict get $flops ctrl_clk]]} {
    error "scan: $stitched flops stitched"
}

# Check that no flop still feeds its own SI
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { error "scan: [$inst getName] still feeds itself" }
}

# Legalise the new buffers and write the stage
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1

check_supply_pins scan

write_stage $build_dir/7_scan.odb

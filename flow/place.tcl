# Global placement

source flow/common.tcl
open_stage $build_dir/3_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Check for unconstrained endpoints
# Hold scan_en as the mode does for this check, because its own paths have no clock.
# Asynchronous inputs have no input delay by design, so that check is left out.
set_case_analysis 0 [get_ports scan_en]
tee -variable findings [list check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks]

# Accept max-delay endpoints
# An endpoint timed by a set_max_delay alone counts as constrained, as in sign-off.
set open {}
set bounded 0
set section ""
foreach line [split $findings "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {![string match "*unconstrained endpoints*" $section]} {
        lappend open $name
        continue
    }
    set endpoint [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    if {$path_end ne "" && [$path_end is_path_delay]} {
        incr bounded
    } else {
        lappend open $name
    }
}
unset_case_analysis [get_ports scan_en]
puts "place: $bounded endpoints timed by set_max_delay alone"
if {[llength $open]} {
    error "place: check_setup leaves [llength $open] items open: [lrange $open 0 9]"
}
puts "place: check_setup is clean"

# Restrict the resizer
set_dont_use [get_lib_cells $resizer_dont_use]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Place for timing and routability
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Buffer ports and repair
puts "place: buffering ports and repairing the design"
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design

# Rebuild scan_en as a balanced tree
# repair_design buffers a high-fanout net as a chain, and scan_en reached its last scan flop through 40 buffers
# in 1,938 ps at SS, against its bound of 2,000 ps. The chain's buffers go, and the SE pins are split in turn
# along the wider side of their box into eight groups a level, down to leaves of at most 16 pins, each group
# driven by a buffer at its centre.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_en_sinks {}
set chain_buffers {}
set pending [list [[$scan_en_buffer findITerm Y] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend chain_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend scan_en_sinks $iterm
        }
    }
}
foreach iterm $scan_en_sinks {
    $iterm disconnect
}
foreach inst $chain_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc pin_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}

proc split_group {iterms} {
    set xs [lmap iterm $iterms { lindex [pin_location $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_location $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [pin_location $iterm] $axis] }]]
    set half [expr {[llength $ordered] / 2}]
    list [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 0 }] \
        [lmap entry [lrange $ordered $half end] { lindex $entry 0 }]
}

proc tree_buffer {iterms master} {
    global block db
    set name scan_en_tree_[incr ::scan_en_tree_count]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    set xs [lmap iterm $iterms { lindex [pin_location $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_location $iterm] 1 }]
    $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc build_tree {iterms} {
    if {[llength $iterms] <= 16} {
        return [tree_buffer $iterms BUFx4_ASAP7_75t_R]
    }
    set groups [list $iterms]
    for {set level 0} {$level < 3} {incr level} {
        set groups [concat {*}[lmap group $groups { if {[llength $group] > 16} { split_group $group } else { list $group } }]]
    }
    tree_buffer [lmap group $groups { build_tree $group }] BUFx12f_ASAP7_75t_R
}
set ::scan_en_tree_count 0
set tree_root [build_tree $scan_en_sinks]
$tree_root connect [[$scan_en_buffer findITerm Y] getNet]
puts "place: scan_en rebuilt from [llength $chain_buffers] chain buffers into a tree of $::scan_en_tree_count for [llength $scan_en_sinks] pins"

repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$tie_flavour/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_flavour/H] 0]

# Report timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

check_supply_pins place

write_stage $build_dir/4_place.odb

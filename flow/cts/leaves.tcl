# Clock leaf moves and splits

# Move leaf buffers to their registers
# Behind a clock gate with a few registers the tree builder leaves one buffer beside the gate, up to 60 um from
# its registers, and the leaf wire then gives up to 140 ps of slew at SS. Each such buffer moves to its
# registers' median with its dummy loads, and registers still over 30 um away get a twin buffer of their own
# on the same parent net, so their depth and latency stay as before.
set leaf_reach [expr {30 * $dbu_per_um}]
set moved_buffers 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set dummies {}
    set register_leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
            lappend sinks $iterm
        } else {
            set register_leaf 0
        }
    }
    if {$driver eq "" || !$register_leaf || ![llength $sinks] || ![string match clkbuf_* [$driver getName]]} continue
    set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
    set x [median $xs]
    set y [median $ys]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) >= 20 * $dbu_per_um} {
        foreach inst [concat [list $driver] $dummies] {
            $inst setLocation $x $y
        }
        incr moved_buffers
    }
    set far {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > $leaf_reach} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    $twin setLocation [median [lmap iterm $far { lindex [[$iterm getInst] getLocation] 0 }]] \
        [median [lmap iterm $far { lindex [[$iterm getInst] getLocation] 1 }]]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block [$net getName]_split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $twin_net
    }
    incr split_buffers
}
puts "cts: $moved_buffers leaf buffers moved to their registers, $split_buffers leaves split"

# Legalise and repair the clock nets
detailed_placement
repair_clock_nets
detailed_placement

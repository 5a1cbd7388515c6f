# Clock leaf slew repair

namespace eval clock_adjust {
    # Upsize or split slow leaves
    # A BUFx4 or BUFx8 leaf driver becomes a BUFx12f. A BUFx12f leaf, or any leaf over one and a half times the
    # limit, also gives its far half to a twin BUFx12f on the same parent net at that half's median, so the depth
    # stays.
    proc split_slow_leaves {limit} {
        set block [ord::get_db_block]
        set db [ord::get_db]
        set leaves [dict create]
        foreach pin [sta::all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= $limit} continue
            set net [sta::sta_to_db_net [$pin net]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    dict set leaves [$net getName] [list $net [$iterm getInst]]
                }
            }
        }
        set split 0
        set upsized 0
        set strongest [$db findMaster BUFx12f_ASAP7_75t_$::clock_flavour]
        dict for {name entry} $leaves {
            lassign $entry net driver
            set master [[$driver getMaster] getName]
            set worst 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [sta::find_pin [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                if {$pin ne "NULL" && $pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
            }
            if {$master ne [$strongest getName]} {
                $driver swapMaster $strongest
                incr upsized
                if {$worst <= 1.5 * $limit} continue
            }
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend sinks $iterm }
            }
            if {[llength $sinks] < 4} continue
            set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
            set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            # Cut at the widest gap between neighbouring sinks along that axis, at least a quarter from either end.
            # The twin takes the part away from the driver.
            lassign [$driver getLocation] driver_x driver_y
            set here [expr {$axis ? $driver_y : $driver_x}]
            set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
            set count [llength $ordered]
            set first [expr {max(1, $count / 4)}]
            set cut [expr {$count / 2}]
            set widest -1
            for {set index $first} {$index <= $count - $first} {incr index} {
                set gap [expr {[lindex $ordered $index 1] - [lindex $ordered [expr {$index - 1}] 1]}]
                if {$gap > $widest} { set widest $gap; set cut $index }
            }
            set low_part [lmap entry [lrange $ordered 0 [expr {$cut - 1}]] { lindex $entry 0 }]
            set high_part [lmap entry [lrange $ordered $cut end] { lindex $entry 0 }]
            set boundary [expr {([lindex $ordered [expr {$cut - 1}] 1] + [lindex $ordered $cut 1]) / 2.0}]
            if {$here <= $boundary} { set far $high_part } else { set far $low_part }
            set name [unique_name clock_half]
            set twin [odb::dbInst_create $block $strongest $name]
            set twin_net [odb::dbNet_create $block $name]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect [[$driver findITerm A] getNet]
            [$twin findITerm Y] connect $twin_net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $twin_net
            }
            set gx [lsort -integer [lmap iterm $far { lindex [[$iterm getInst] getLocation] 0 }]]
            set gy [lsort -integer [lmap iterm $far { lindex [[$iterm getInst] getLocation] 1 }]]
            $twin setLocation [lindex $gx [expr {[llength $gx] / 2}]] [lindex $gy [expr {[llength $gy] / 2}]]
            $twin setPlacementStatus PLACED
            incr split
        }
        puts "clock_adjust: [dict size $leaves] leaves over $limit ps of clock pin slew at SS, $upsized upsized, $split split"
        return [expr {$upsized + $split}]
    }
}

# Clock latency balance

namespace eval clock_adjust {
    # Trim the late branches
    # A buffer goes only where every sink below it stays at least as late as the earliest sink of the clock
    # after it, so the skew cannot grow. A branch counts as late above the earliest sink plus the spread allowed,
    # and loses one buffer in a round.
    proc trim {clock spread step} {
        variable cones
        array unset cones
        set latency [latencies $clock]
        set values [dict values $latency]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match delaybuf_*_$clock [$inst getName]]} continue
            set sinks [cone $inst]
            set range [span $latency $sinks]
            if {![llength $range]} continue
            lassign $range low high
            if {$high <= $earliest + $spread || $low - $step < $earliest} continue
            lappend candidates [list $high [llength $sinks] $inst $sinks]
        }

        # Take the latest branch first, and its widest buffer first, so that one chain loses one buffer a round.
        set taken [dict create]
        set removed 0
        foreach candidate [lsort -real -decreasing -index 0 [lsort -integer -decreasing -index 1 $candidates]] {
            lassign $candidate high count inst sinks
            set overlap 0
            foreach sink $sinks {
                if {[dict exists $taken $sink]} { set overlap 1; break }
            }
            if {$overlap} continue
            foreach sink $sinks { dict set taken $sink 1 }
            remove_buffer $inst
            incr removed
        }
        puts [format "clock_adjust: %s from %.1f to %.1f ps at SS, %d delay buffers removed" $clock $earliest $latest $removed]
        return $removed
    }

    # Delay the early branches
    # A clock gate or a tree buffer whose sinks include any more than the skew allowed below the latest, and all
    # of which stay under the latest with one more buffer, gets a BUFx4 ahead of it. The widest such branch goes
    # first, with one buffer to a branch in a round.
    proc pad_early {clock skew step} {
        variable cones
        array unset cones
        set latency [latencies $clock]
        set latest [tcl::mathfunc::max {*}[dict values $latency]]
        set candidates {}
        foreach cell [tree_cells] {
            lassign $cell inst pin
            set sinks [cone $inst]
            set range [span $latency $sinks]
            if {![llength $range]} continue
            lassign $range low high
            if {$low >= $latest - $skew || $high + $step > $latest} continue
            lappend candidates [list [llength $sinks] $inst $pin $sinks]
        }
        set taken [dict create]
        set padded 0
        foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
            lassign $candidate count inst pin sinks
            set overlap 0
            foreach sink $sinks {
                if {[dict exists $taken $sink]} { set overlap 1; break }
            }
            if {$overlap} continue
            foreach sink $sinks { dict set taken $sink 1 }
            incr padded [delay_input $inst $pin]
        }
        puts [format "clock_adjust: %s latest %.1f ps at SS, %d early branches delayed" $clock $latest $padded]
        return $padded
    }

    # Delay early port leaves
    # Each leaf whose earliest port register lies more than the window below the latest port register gets one
    # BUFx4 ahead of its driver, where its latest sink then stays under the clock's latest.
    proc balance_ports {clock ports window step} {
        set block [ord::get_db_block]
        set latency [latencies $clock]
        set latest [tcl::mathfunc::max {*}[dict values $latency]]
        set port_high [lindex [span $latency $ports] 1]
        set wanted [dict create]
        foreach name $ports { dict set wanted $name 1 }
        set leaves [dict create]
        set low [dict create]
        foreach inst [$block getInsts] {
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set name [plain "[$inst getName]/CLK"]
            if {![dict exists $wanted $name] || ![dict exists $latency $name]} continue
            set net [$iterm getNet]
            set key [$net getName]
            dict set leaves $key $net
            set value [dict get $latency $name]
            if {![dict exists $low $key] || $value < [dict get $low $key]} { dict set low $key $value }
        }
        set delayed 0
        dict for {key net} $leaves {
            if {[dict get $low $key] >= $port_high - $window} continue
            set driver ""
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    lappend sinks [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            set high [lindex [span $latency $sinks] 1]
            set port_span [span $latency [lmap sink $sinks { if {[dict exists $wanted $sink]} { set sink } else continue }]]
            if {$high + $step > $latest || [lindex $port_span 1] + $step > $port_high + 4.0} continue
            incr delayed [delay_input $driver A]
        }
        puts [format "clock_adjust: port registers up to %.1f ps, %d of %d leaves delayed" $port_high $delayed [dict size $leaves]]
        return $delayed
    }
}

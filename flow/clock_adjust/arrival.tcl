# Clock arrival queries

namespace eval clock_adjust {
    variable corner slow

    # Strip the database escapes
    proc plain {name} { string map {\\ ""} $name }

    # Measure sink latencies in ps
    proc latencies {clock} {
        variable corner
        global macro_masters
        set found [dict create]
        set all [::clock_arrival::latencies $macro_masters]
        if {[dict exists $all $clock]} {
            dict for {pin times} [dict get $all $clock] {
                if {[dict exists $times $corner]} {
                    dict set found [plain [get_full_name $pin]] [expr {[dict get $times $corner] * 1e12}]
                }
            }
        }
        foreach master $macro_masters {
            foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
                foreach pin [get_pins -of_objects $cell] {
                    if {![sta::is_clock $pin]} continue
                    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                    if {[dict exists $times $clock $corner]} {
                        dict set found [plain [get_full_name $pin]] [expr {[dict get $times $clock $corner] * 1e12}]
                    }
                }
            }
        }
        return $found
    }

    # Collect the sinks below a cell
    proc cone {inst} {
        variable cones
        set key [$inst getName]
        if {[info exists cones($key)]} { return $cones($key) }
        set sinks {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [[$next getMaster] getName]
                if {[regexp {^(BUF|ICG|INV)} $master] && ![[$next getMaster] isBlock]} {
                    lappend sinks {*}[cone $next]
                } else {
                    lappend sinks [plain "[$next getName]/[[$load getMTerm] getName]"]
                }
            }
        }
        set cones($key) $sinks
        return $sinks
    }

    # Find the chain port registers
    proc port_registers {ports direction} {
        set found {}
        set visited {}
        set nets [lmap port $ports { [[ord::get_db_block] findBTerm $port] getNet }]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $visited $net]} continue
            dict set visited $net 1
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] in {D QN}} { dict set found [plain [$inst getName]] 1 }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DFF)} $master]} continue
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
                    if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets $next }
                }
            }
        }
        dict keys $found
    }

    # Get the latency range
    proc span {latency names} {
        set values {}
        foreach name $names {
            if {[dict exists $latency $name]} { lappend values [dict get $latency $name] }
        }
        if {![llength $values]} { return {} }
        list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }
}

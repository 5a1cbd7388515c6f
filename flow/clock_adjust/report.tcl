# Clock balance report

namespace eval clock_adjust {
    # Trace a sink's clock path
    proc chain {name} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { return "not found" }
        set net [sta::sta_to_db_net [$pin net]]
        set cells {}
        for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            lappend cells "[plain [$driver getName]] [[$driver getMaster] getName] [llength [$net getITerms]]"
            set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        join $cells " < "
    }

    # Describe a clock leaf
    proc leaf_shape {name} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { return "not found" }
        set net [sta::sta_to_db_net [$pin net]]
        set xs {}
        set ys {}
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            if {[$iterm isOutputSignal]} { set driver "[plain [[$iterm getInst] getName]] [[[$iterm getInst] getMaster] getName] at $x $y" }
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        format "net %s, driver %s, %d pins over %.1f x %.1f um" [plain [$net getName]] $driver [llength $xs] \
            [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    }

    # Write the balance figures
    proc report {path clock west east} {
        set latency [latencies $clock]
        set values [dict values $latency]
        set all [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        set ports [span $latency [concat $west $east]]
        set west_span [span $latency $west]
        set east_span [span $latency $east]
        set worst 0
        set worst_pin ""
        foreach pin [sta::all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
        set line [format "%s at SS: sinks %d, %.1f to %.1f ps (spread %.1f); port registers %.1f to %.1f ps (spread %.1f; west %.1f to %.1f, east %.1f to %.1f); worst clock pin slew %.1f ps at %s" \
            $clock [llength $values] {*}$all [expr {[lindex $all 1] - [lindex $all 0]}] \
            {*}$ports [expr {[lindex $ports 1] - [lindex $ports 0]}] {*}$west_span {*}$east_span $worst $worst_pin]
        puts "clock_adjust: $line"
        set latest_name ""
        dict for {name value} $latency {
            if {$value == [lindex $all 1]} { set latest_name $name }
        }
        puts "clock_adjust: latest sink $latest_name, clock path [chain $latest_name]"
        puts "clock_adjust: worst slew at $worst_pin, [leaf_shape $worst_pin]"
        set file [open $path a]
        puts $file $line
        close $file
    }
}

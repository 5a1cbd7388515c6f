# Clock insertion and skew

source flow/settings.tcl
set_thread_count 2
set final_path [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
set spef_path [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set insertion_limit 350.0
set skew_limit 80.0
set port_spread_limit 25.0
set failures 0
file mkdir $checks_dir
if {![file exists $final_path]} { error "clock: $final_path does not exist" }

proc result {name ok detail} {
    global failures lines
    set line [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    lappend lines $line
    if {!$ok} { incr failures }
}

# Read the slow, typical and fast corners
# The SRAM views are typical only, so every corner reads the same ones.
suppress_message STA 1212
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [liberty_files $vt_flavours $corner] [macro_liberty_files]] {
        read_liberty -corner $corner $lib
    }
}
puts "clock: reading $final_path"
read_db $final_path
set block [ord::get_db_block]

# Set the platform's via resistance, which extraction takes from the cut layers
source $platform_dir/setRC.tcl

# Extract the routed wires, or estimate them where there are none
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
if {$spef_path ne ""} {
    set parasitics "read from $spef_path"
} elseif {$routed_nets} {
    puts "clock: extracting $routed_nets routed nets"
    set spef_path $checks_dir/[file rootname [file tail $final_path]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_path
    set parasitics "extracted into $spef_path"
}
if {$spef_path ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $spef_path
    }
} else {
    # Estimate clock wires as M3, as the clock tree stage does, because routed clock wires read that slow.
    set_wire_rc -clock -layer M3
    estimate_parasitics -placement
    set parasitics "estimated from placement, because the database has no routing"
}
puts "clock: parasitics $parasitics"

# Time the built tree with the grade's functional constraints
set ::clock_tree_built 1
source constraints/${grade}_func.sdc
set_propagated_clock [all_clocks]

# Find the registers on the chain ports by walking the netlist through logic, as the flow does
source flow/clock_adjust.tcl
set west_names [clock_adjust::port_registers [lmap port [get_ports west_*] { get_name $port }] forward]
set east_names [clock_adjust::port_registers [lmap port [get_ports east_*] { get_name $port }] backward]
puts "clock: [llength $west_names] west and [llength $east_names] east port registers"

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Sort the clock pins by clock and corner
# Insertion is the clock's arrival at a clock pin from its port, with the SDC's driving cell on the port, taken
# midway between the early and the late arrival, which leaves the OCV derates out.
set figures [dict create]
dict for {clock pins} [::clock_arrival::latencies $macro_masters] {
    dict for {pin times} $pins {
        set name [string map {\\ ""} [get_full_name [$pin instance]]]
        set groups registers
        if {$name in $west_names} { lappend groups west }
        if {$name in $east_names} { lappend groups east }
        dict for {corner time} $times {
            foreach group $groups {
                dict lappend figures [list $clock $corner $group] [expr {$time * 1e12}]
            }
        }
    }
}

# Take every SRAM clock pin on its rising edge
# A regfile's write clock launches nothing, so the timer does not count it among the register clock pins.
foreach cell [get_cells -hierarchical *] {
    if {[[$cell cell] name] ni $macro_masters} continue
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} continue
        dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $times {
                dict lappend figures [list $clock $corner srams] [expr {$time * 1e12}]
            }
        }
    }
}

proc figure {clock corner group} {
    set key [list $clock $corner $group]
    expr {[dict exists $::figures $key] ? [dict get $::figures $key] : {}}
}

# Judge each clock at each corner
set lines {}
set table [list [format "%-8s %-6s %6s %9s %9s %9s %6s %9s %9s %9s %9s" \
    clock corner sinks min_ps max_ps skew_ps srams sram_min sram_max west_ps east_ps]]
foreach clock {core_clk ctrl_clk} {
    foreach corner $corners {
        set label "$clock $corner"
        set registers [figure $clock $corner registers]
        set srams [figure $clock $corner srams]
        if {![llength $registers]} {
            result insertion 0 "$label: no register clock pin has a propagated arrival"
            continue
        }
        lassign [span $registers] low high
        set sram_text "no SRAM clock pins"
        set sram_span {- -}
        if {[llength $srams]} {
            set sram_span [lmap value [span $srams] { format %.1f $value }]
            set sram_text [format "%d SRAM clock pins %s to %s ps" [llength $srams] {*}$sram_span]
        }
        set latest [tcl::mathfunc::max $high {*}$srams]
        result insertion [expr {$latest <= $insertion_limit}] [format "%s: %d registers %.1f to %.1f ps, %s, limit %.0f ps" \
            $label [llength $registers] $low $high $sram_text $insertion_limit]
        result skew [expr {$high - $low <= $skew_limit}] [format "%s: %.1f ps over %d registers, limit %.0f ps" \
            $label [expr {$high - $low}] [llength $registers] $skew_limit]

        # Compare the west and east port registers
        set means {- -}
        if {$clock eq "core_clk"} {
            set west [figure $clock $corner west]
            set east [figure $clock $corner east]
            if {[llength $west] && [llength $east]} {
                set means [lmap values [list $west $east] {
                    format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                }]
                lassign [span [concat $west $east]] first last
                result port_spread [expr {$last - $first <= $port_spread_limit}] \
                    [format "%s: %d west and %d east registers %.1f to %.1f ps, %.1f ps apart, means %s and %s ps, limit %.0f ps" \
                        $label [llength $west] [llength $east] $first $last [expr {$last - $first}] {*}$means $port_spread_limit]
            } else {
                result port_spread 0 "$label: found [llength $west] west and [llength $east] east port registers"
            }
        }
        lappend table [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %6d %9s %9s %9s %9s" $clock $corner [llength $registers] \
            $low $high [expr {$high - $low}] [llength $srams] {*}$sram_span {*}$means]
    }
}

# Write the report
set report [open $checks_dir/clock_figures.txt w]
puts $report "database $final_path"
puts $report "parasitics $parasitics"
puts $report ""
puts $report [join $table "\n"]
puts $report ""
puts $report [join $lines "\n"]
close $report
puts "clock: wrote $checks_dir/clock_figures.txt"

if {$failures} {
    puts "clock: $failures figures failed"
    exit 1
}
puts "clock: all figures passed"

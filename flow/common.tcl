# Stage setup

source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    global vt_flavours
    # The stock SIMPLE libraries put timing groups on output pins, which STA ignores.
    suppress_message STA 1212
    foreach lib [concat [liberty_files $vt_flavours SS] [macro_liberty_files]] {
        read_liberty $lib
    }
}

# Read the functional constraints
proc read_constraints {} {
    global grade
    tee -variable messages [list read_sdc constraints/${grade}_func.sdc]
    foreach line [split $messages "\n"] {
        if {[regexp {not found|matched} $line]} { error "constraints: $line" }
    }

    # Leave scan_en free in the flow, so that its tree is built and shift paths are repaired like any other.
    unset_case_analysis [get_ports scan_en]
}

proc open_stage {odb} {
    global platform_dir
    read_libraries
    read_db $odb
    read_constraints
    source $platform_dir/setRC.tcl
}

# Connect new supply pins
proc check_supply_pins {stage} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr unconnected }
        }
    }
    puts "$stage: $unconnected supply pins without a net"
    if {$unconnected > 0} {
        error "$stage: $unconnected supply pins are not connected"
    }
}

proc write_stage {odb} {
    write_db $odb
    puts "[file rootname [file tail $odb]]: wrote $odb"
}

# Count cells by flavour
proc vt_shares {} {
    global vt_flavours
    set counts [dict create]
    foreach flavour $vt_flavours {
        dict set counts $flavour 0
    }
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
        dict incr counts $flavour
        incr total
    }
    dict map {flavour count} $counts { format %.4f [expr {double($count) / $total}] }
}

# Pair stage setup

source flow/pair/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    global vt_flavours ogu_views
    # The stock SIMPLE libraries put timing groups on output pins, which STA ignores.
    suppress_message STA 1212
    foreach lib [liberty_files $vt_flavours SS] {
        read_liberty $lib
    }
    read_liberty $ogu_views/ogu_ss.lib
}

# Read the functional constraints of the grade's pair
proc read_constraints {} {
    global level
    tee -variable messages [list read_sdc constraints/${level}_func.sdc]
    foreach line [split $messages "\n"] {
        if {[regexp {not found|matched} $line]} { error "constraints: $line" }
    }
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

# Centre of an instance pin in microns
proc pin_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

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
# The constraints take the corner's role (pair_role), since the pair's least input delays differ between the
# slow and the fast corner (ogu_pair_common.sdc). With a mode named, they go into that mode.
proc read_constraints {{role slow} {mode ""}} {
    global level
    set ::pair_role $role
    set command [list read_sdc]
    if {$mode ne ""} { lappend command -mode $mode }
    lappend command constraints/${level}_func.sdc
    tee -variable messages $command
    foreach line [split $messages "\n"] {
        if {[regexp {not found|matched} $line]} { error "constraints: $line" }
    }
}

# Read the slow and the fast corner
# With corner_modes, each corner is a scene with a mode of its own, which holds the constraints as read for
# its corner's role, and each scene times its mode with its corner's libraries, the macro's view included.
# The scenes are defined once every mode has its constraints: a scene defined between the two reads left the
# fast mode's clocks without arrivals. Without corner_modes, both corners share one set of constraints.
proc read_corners {odb} {
    global vt_flavours ogu_views corner_modes
    suppress_message STA 1212
    suppress_message STA 1111
    set libraries [dict create \
        slow [concat [liberty_files $vt_flavours SS] [list $ogu_views/ogu_ss.lib]] \
        fast [concat [liberty_files $vt_flavours FF] [list $ogu_views/ogu_ff.lib]]]
    if {!$corner_modes} {
        define_corners slow fast
        dict for {corner files} $libraries {
            foreach lib $files { read_liberty -corner $corner $lib }
        }
        read_db $odb
        read_constraints
        return
    }
    dict for {corner files} $libraries {
        foreach lib $files { read_liberty $lib }
    }
    read_db $odb
    dict for {corner files} $libraries {
        read_constraints $corner $corner
    }
    dict for {corner files} $libraries {
        define_scene $corner -mode $corner -liberty $files
    }
}

# Run a constraint command in each corner's mode, or once where the corners share their constraints
# A constraint command acts on the mode of the command scene, which set_mode does not move once the scenes
# exist (and set_scene stops at a missing command), so each scene is made the command scene in turn.
proc in_each_mode {body} {
    global corner_modes
    if {!$corner_modes} {
        uplevel 1 $body
        return
    }
    foreach corner {slow fast} {
        sta::set_cmd_scene [sta::find_scene $corner]
        uplevel 1 $body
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

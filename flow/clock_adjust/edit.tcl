# Clock tree edits

namespace eval clock_adjust {
    # Make an unused name
    proc unique_name {prefix} {
        variable counts
        set block [ord::get_db_block]
        if {![info exists counts($prefix)]} { set counts($prefix) 0 }
        set name ${prefix}_[incr counts($prefix)]
        while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { set name ${prefix}_[incr counts($prefix)] }
        return $name
    }

    # Edit on incremental routes
    proc round {script} {
        global_route -start_incremental
        set changed [uplevel 1 $script]
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        return $changed
    }

    # Remove a tree buffer
    proc remove_buffer {inst} {
        set block [ord::get_db_block]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    }

    # Buffer an input port
    proc buffer_input {port master name} {
        set block [ord::get_db_block]
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set buffered [odb::dbNet_create $block ${name}_out]
        $buffered setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set box [$bterm getBBox]
        set height [[$buffer getMaster] getHeight]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - 4 * $height}]
        $buffer setPlacementStatus PLACED
        puts "clock_adjust: $port buffered by $master"
        return 1
    }

    # Buffer the clock port
    # The port's driving cell (BUFx2 in the SDC) otherwise drives the two root buffers and their wire, about
    # 14 fF, at 110 ps of slew and 46 ps of delay at SS.
    proc buffer_port {port master} {
        buffer_input $port $master ${port}_root_buffer
    }

    # Delay one tree cell input
    proc delay_input {inst pin_name} {
        set block [ord::get_db_block]
        set iterm [$inst findITerm $pin_name]
        set input [$iterm getNet]
        if {$input eq "NULL"} { return 0 }
        set name [unique_name clock_delay]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::clock_flavour] $name]
        set delayed [odb::dbNet_create $block $name]
        $delayed setSigType CLOCK
        $iterm disconnect
        $iterm connect $delayed
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $delayed
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        return 1
    }

    # List tree cells and inputs
    proc tree_cells {} {
        set cells {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend cells [list $inst CLK]
            } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL" \
                    && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
                lappend cells [list $inst A]
            }
        }
        return $cells
    }
}

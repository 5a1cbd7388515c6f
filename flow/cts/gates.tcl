# Clock gate placement

# Upsize the clock gates
# A larger and faster gate shortens the branch below it, which the tree builder balances against the ungated
# registers. SLVT shortens every tree cell at SS, and with it the skew that scales with insertion.
set gate_master ICGx2_ASAP7_75t_$clock_flavour
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster $gate_master]
    incr gates
}
puts "cts: $gates clock gates set to $gate_master"

# Move gates to their registers
# Synthesis places a gate by its enable logic, up to tens of microns from the registers that it clocks, and the
# tree builder then adds a branch of buffers below it. A gate at the median of its registers is balanced by the
# tree like any other leaf group. Gates that clock an SRAM stay, because their SRAM buffer sits at the macro pin.
set moved_gates 0
set gate_distance 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set macro_sink 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_sink 1 }
        lappend sinks [[$iterm getInst] getLocation]
    }
    if {$macro_sink || ![llength $sinks]} continue
    set x [median [lmap location $sinks { lindex $location 0 }]]
    set y [median [lmap location $sinks { lindex $location 1 }]]
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < 5 * $dbu_per_um} continue
    set gate_distance [expr {$gate_distance + $distance}]
    $inst setLocation $x $y
    incr moved_gates
}
puts [format "cts: %d clock gates moved to their registers, %.1f um on average" $moved_gates \
    [expr {$moved_gates ? $gate_distance / double($dbu_per_um) / $moved_gates : 0}]]

# Buffer each SRAM clock
# The tree builder skips a net with one sink, and a gate alone drives 25 to 50 fF with over 100 ps of slew at SS.
# A regfile's read and write clocks stay on one buffer.
set sram_buffer_master [$db findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set sram_clock_pins {}
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set macro_iterms {}
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_iterms $iterm }
    }
    if {![llength $macro_iterms]} continue
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_buffers]
    set pin_box [[lindex $macro_iterms 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block sram_clock_$sram_buffers]
    $buffered setSigType CLOCK
    foreach iterm $macro_iterms {
        $iterm disconnect
        $iterm connect $buffered
        lappend sram_clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    incr sram_buffers
}
puts "cts: $sram_buffers SRAM clock buffers for [llength $sram_clock_pins] SRAM clock pins"

# Legalise the moved cells
detailed_placement

# Damage a routed database for the clock figures

set source_path [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/ogu/final.odb"}]
set fault_path [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/checks/delay_port_clock.odb"}]
set db [odb::dbDatabase_create]
odb::read_db $db $source_path
set block [[$db getChip] getBlock]

# Follow west_data[0] through buffers and logic to the west register
set register ""
set nets [list [[$block findBTerm {west_data[0]}] getNet]]
while {$register eq "" && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
            set register $inst
            break
        }
        if {[$master isBlock] || [$master isSequential]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
if {$register eq ""} { error "fault: no west register found behind west_data\[0\]" }

# Put a delay cell between the register's clock pin and its clock net
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_R] fault_clock_delay]
$delay setLocation {*}[$register getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block fault_clock_delayed]
$delayed setSigType CLOCK
$clock_pin disconnect
$clock_pin connect $delayed
[$delay findITerm A] connect $clock_net
[$delay findITerm Y] connect $delayed
puts "fault: HB4xp67 delay cell put on the clock pin of [$register getName]"

file mkdir [file dirname $fault_path]
odb::write_db $db $fault_path
puts "fault: wrote $fault_path"

# Abstract LEF against the database

set grade [expr {[info exists ::env(OGU_GRADE)] ? $::env(OGU_GRADE) : "ogu"}]
set source_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/$grade/final.odb"}]
set lef_path [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "build/$grade/views/ogu.lef"}]

puts "check_lef: $lef_path against $source_db"
read_db $source_db
read_lef $lef_path
set block [ord::get_db_block]
set die [$block getDieArea]
set master [[ord::get_db] findMaster ogu]
if {$master eq "NULL"} {
    puts "check_lef: FAIL $lef_path defines no macro ogu"
    exit 1
}
set failures 0

# Check the size
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    puts "check_lef: FAIL size [$master getWidth] x [$master getHeight] differs from the die's [$die dx] x [$die dy]"
    incr failures
}

# Check that every pin keeps the database's layer and centre
# The obstructions cover the pins, as lef.tcl writes them, so they are not compared here.
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "check_lef: FAIL $name is missing from the LEF"
        incr failures
        continue
    }
    set expected {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend expected [format "%s %d %d" [[$shape getTechLayer] getName] \
                [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend found [format "%s %d %d" [[$shape getTechLayer] getName] \
                [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
    }
    if {[lsort $expected] ne [lsort $found]} {
        puts "check_lef: FAIL $name is at {[join [lsort $found] {, }]} in the LEF and at {[join [lsort $expected] {, }]} in the database"
        incr failures
    }
    incr checked
}
puts "check_lef: $checked pins checked, $failures failures"
if {$failures} {
    puts "check_lef: FAIL $lef_path does not match $source_db"
    exit 1
}
puts "check_lef: PASS"

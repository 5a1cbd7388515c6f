# Netlist and parasitics of the macro

source flow/views/libraries.tcl
set views_dir $::env(VIEWS_DIR)
set source_db $::env(VIEWS_DB)
set_thread_count $::env(VIEWS_THREADS)
file mkdir $views_dir

# Read the database with the slow libraries
puts "views: netlist and parasitics of $source_db"
suppress_message STA 1212
read_corner_libraries SS
read_db $source_db
set block [ord::get_db_block]

# Write the netlist without physical-only cells
# Fillers, decaps and taps have supply pins only, so they are found by their pins rather than by name.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal_pins [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signal_pins]} { dict set physical_only [$master getName] 1 }
}
puts "views: left out of the netlist: [lsort [dict keys $physical_only]]"
write_verilog -remove_cells [dict keys $physical_only] $views_dir/ogu.v

# Extract the routed database, or estimate an unrouted one from placement
# The kit's extraction rules hold one corner, so one SPEF serves all three Liberty corners.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    puts "views: extracting with rcx_patterns.rules"

    # Give the cuts the platform's resistance, which the technology LEF leaves out
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/ogu.spef
    read_spef $views_dir/ogu.spef
} else {
    puts "views: $source_db is not routed, so the parasitics are placement estimates"
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $views_dir/ogu.spef
}

# Write the constraints that the views were timed with, functional drivers and loads included
read_sdc constraints/ogu_views.sdc
write_sdc -no_timestamp -digits 3 $views_dir/ogu.sdc
puts "views: wrote $views_dir/ogu.v, $views_dir/ogu.spef and $views_dir/ogu.sdc"

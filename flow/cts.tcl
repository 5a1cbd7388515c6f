# Clock tree and post-tree repair

source flow/common.tcl

# Read both corners
# The SRAM views are typical only, so both corners read the same ones.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat [liberty_files $vt_flavours SS] [macro_liberty_files]] {
    read_liberty -corner slow $lib
}
foreach lib [concat [liberty_files $vt_flavours FF] [macro_liberty_files]] {
    read_liberty -corner fast $lib
}
read_db $build_dir/7_scan.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Estimate clock wires as M3
# Global routing puts the leaves on M2 and M3 and the trunks on M4 and M5 with detours, and its clock wires
# read 1.5 to 2 times slower than an M5 estimate (59 ps more insertion on some branches). M3's 36 ohm/um
# matches them, and sits between the platform's 51 and M5's 19.
set_wire_rc -clock -layer M3
set_dont_use [get_lib_cells $resizer_dont_use]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu_per_um [$block getDbUnitsPerMicron]

proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# Place the clock gates
source flow/cts/gates.tcl

# Build the tree
# The SRAMs stay behind their gates and buffers, and the tree builder balances each gate's branch, SRAM load
# included, against the registers. Cluster the gates by eight within 60 um, because the default clusters left
# 85 ps of skew at SS.
puts "cts: building the clock tree"
estimate_parasitics -placement
set tree_buffers [lmap size {4 8 12f} { string cat BUFx${size}_ASAP7_75t_$clock_flavour }]
unset_dont_use [get_lib_cells $tree_buffers]
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_max_diameter 30 -macro_clustering_size 8 -macro_clustering_max_diameter 60 -apply_ndr none
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Move and split the leaves
source flow/cts/leaves.tcl

# Repair timing
source flow/cts/repair.tcl

# Legalise and write
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins cts
estimate_parasitics -placement
write_stage $build_dir/8_cts.odb

# Report the tree
source flow/cts/report.tcl

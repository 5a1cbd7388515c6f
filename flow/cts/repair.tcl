# Timing repair on the built tree

# Time the built tree
# The constraints are read again with ::clock_tree_built set, so that the port budgets count from the tree's arrivals.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, SLVT cells last
puts "cts: setup repair"
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Repair hold at both corners
# A hold margin of 5 ps is kept because hold inside an abutted pair reads a few picoseconds worse than alone.
set hold_margin 5
puts "cts: hold repair"
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_buffers cells"

# Check the SLVT share
set shares [vt_shares]
puts "cts: cells by flavour $shares"
if {[dict get $shares SL] > $slvt_share_limit} {
    error "cts: SLVT share [dict get $shares SL] is above $slvt_share_limit"
}

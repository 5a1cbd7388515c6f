# HORTENSIA-OGU ports and exceptions

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterised at the typical corner only, so their delays get a 10% derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {west_* east_* scan_in* scan_out*}]
set_load 8 [get_ports s_axi_*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Chain in and out, with the budgets that the mode's file sets
set_input_delay {*}$core_outside -max $chain_input_delay [get_ports west_*]
set_input_delay {*}$core_outside -min 0 [get_ports west_*]

set_output_delay {*}$core_outside -max $chain_output_delay [get_ports east_*]
set_output_delay {*}$core_outside -min 0 [get_ports east_*]

# AXI4-Lite slave
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$ctrl_outside -max 711 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 711 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# Scan chains 0 to 6 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan chain 7 on the control clock
set_input_delay {*}$ctrl_outside -max [expr {$ctrl_period / 2.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_outside -max [expr {$ctrl_period / 2.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {scan_out[7]}]

# Resets assert asynchronously and release through a synchroniser in their own domain.
# Bound the pin to the synchronisers and the test bypass by one period of the reset's clock, and leave hold to the synchronisers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ctrl_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# inst_id is tied off at the chip level and never changes while a clock runs, so it has no clock.
# The bound of one core period keeps its fan-out timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports inst_id*]
set_false_path -hold -from [get_ports inst_id*]

# scan_en and test_mode change only between test phases, several shift periods ahead of the edge that uses them.
# A bound of 2,000 ps keeps their buffer trees timed without a clock, wherever they are not held by case analysis.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Every crossing between the clocks goes through ogu_sync or is a snapshot qualified by a synchronised request.
# Bound it to the smaller period so that snapshot data settle before the request is seen, and leave hold out.
set crossing_bound [expr {min($core_period, $ctrl_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

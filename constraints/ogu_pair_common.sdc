# HORTENSIA-OGU pair ports and exceptions

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {east_* scan_out*}]
set_load 8 [get_ports -filter {direction == output} {s0_axi_* s1_axi_*}]

# Outputs that each macro ties to 0
# Both response codes are 0 in bit 0, and no register has read data in bits 19 to 21, 23, 28, 29 and 31,
# where the ID is 0, so the macros' views time no arc to these pins.
foreach macro {u_west u_east} {
    set_case_analysis 0 [get_pins [lmap pin {s_axi_bresp[0] s_axi_rresp[0] s_axi_rdata[19] s_axi_rdata[20]
        s_axi_rdata[21] s_axi_rdata[23] s_axi_rdata[28] s_axi_rdata[29] s_axi_rdata[31]} { string cat $macro/$pin }]]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Clock arrival at the macros' registers
# The pair has no registers of its own, so its port delays count from the clock at its pins. Each delay
# adds the arrival at the macros' registers, where their own budgets count from, and takes the harder
# bound: core_clk arrives 170 to 400 ps after the pin (the pair's own tree takes 51 ps at FF and 84 ps at
# SS, and the macro's from 130 ps at FF with OCV to its 350 ps limit), ctrl_clk 70 to 150 ps (50 to 100 ps
# inside).
set core_latest 400
set core_earliest 170
set ctrl_latest 150
set ctrl_earliest 70

# Least input delays by corner
# The figures above and the chain's least delay below are the neighbours' earliest change at FF. Where the
# mode's file gives figures for each corner's role (core_earliest_by_role, chain_least_by_role), a session
# takes those of its corner, since every neighbour is then at that corner too. Sign-off names the corner's
# role (SIGNOFF_ROLE), and a flow or script session names it in pair_role; a session that names none is
# refused.
set chain_least 200
if {[info exists core_earliest_by_role] || [info exists chain_least_by_role]} {
    if {[info exists ::SIGNOFF_ROLE]} {
        set pair_role $::SIGNOFF_ROLE
    } elseif {[info exists ::pair_role]} {
        set pair_role $::pair_role
    } else {
        error "ogu_pair_common.sdc: the mode has least delays for each corner, so the session must name its corner's role"
    }
    if {[info exists core_earliest_by_role]} { set core_earliest [dict get $core_earliest_by_role $pair_role] }
    if {[info exists chain_least_by_role]} { set chain_least [dict get $chain_least_by_role $pair_role] }
}

# Chain in and out
# The neighbours are macros of the same grade, and each leaves the other the chain budget of the mode's file.
# A neighbour's chain outputs change no earlier than 200 ps after the pin at FF, below the macro's earliest
# clock-to-output at FF with OCV (226 ps), which sets the least input delay.
set_input_delay {*}$core_outside -max [expr {$chain_budget + $core_latest}] [get_ports west_*]
set_input_delay {*}$core_outside -min $chain_least [get_ports west_*]
set_output_delay {*}$core_outside -max [expr {$chain_budget - $core_latest}] [get_ports east_*]
set_output_delay {*}$core_outside -min 0 [get_ports east_*]

# AXI4-Lite slaves
set axi_inputs [get_ports -filter {direction == input} {s0_axi_* s1_axi_*}]
set axi_outputs [get_ports -filter {direction == output} {s0_axi_* s1_axi_*}]
set_input_delay {*}$ctrl_outside -max [expr {711 + $ctrl_latest}] $axi_inputs
set_input_delay {*}$ctrl_outside -min $ctrl_earliest $axi_inputs
set_output_delay {*}$ctrl_outside -max [expr {711 - $ctrl_latest}] $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# Scan chains 0 to 6 on the core clock, with half a period each side unless the mode's file sets other budgets
if {![info exists core_scan_budget]} { set core_scan_budget [expr {$core_period / 2.0}] }
if {![info exists core_scan_in_budget]} { set core_scan_in_budget $core_scan_budget }
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$core_scan_in_budget + $core_latest}] $core_scan_in
set_input_delay {*}$core_outside -min $core_earliest $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_scan_budget - $core_latest}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan chain 7 on the control clock
set_input_delay {*}$ctrl_outside -max [expr {$ctrl_period / 2.0 + $ctrl_latest}] [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_outside -min $ctrl_earliest [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_outside -max [expr {$ctrl_period / 2.0 - $ctrl_latest}] [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {scan_out[7]}]

# Resets assert asynchronously and release through the synchronisers inside each macro.
# Bound each pin to the macros by one period of its clock, and leave hold to the synchronisers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ctrl_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

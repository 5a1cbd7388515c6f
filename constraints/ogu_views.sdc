# HORTENSIA-OGU timing views

# Time the built tree, unless the reader has already chosen
# With ::clock_tree_built at 0 the budgets count from the clock ports, which a model and the netlist share.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 1 }

# Choose between functional and ideal ports
# write_timing_model counts a port's driving cell into every arc of that port, and an output's load into its delay
# tables, so the next level would count both twice. The models are written with ideal ports (views_ideal_ports 1).
# Otherwise every input but the clocks keeps its functional driving cell and every port its load.
if {![info exists ::views_ideal_ports]} { set ::views_ideal_ports 0 }
set views_clock_ports {core_clk ctrl_clk}

# Read one mode's constraints of the grade, functional by default, with the driving cells left out where needed
# OpenSTA can neither remove a driving cell nor let set_drive or set_input_transition override it, so the ports
# are left out of set_driving_cell while the mode's file is read.
if {![info exists ::views_mode]} { set ::views_mode func }
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    global views_clock_ports views_ideal_ports
    set ports [lmap port [get_ports [lindex $args end]] {
        if {$views_ideal_ports || [get_name $port] in $views_clock_ports} continue
        set port
    }]
    if {[llength $ports]} { views_set_driving_cell {*}[lrange $args 0 end-1] $ports }
}
try {
    source [file join [file dirname [info script]] ${::grade}_$::views_mode.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}

# Give the clocks an ideal edge, and the ideal ports no load
set_input_transition 0 [get_ports $views_clock_ports]
if {$views_ideal_ports} {
    set_input_transition 0 [all_inputs]
    set_load 0 [concat [all_inputs] [all_outputs]]
}

# Pair flow settings

# Design, speed grade and platform
# The pair of each grade builds in its own folder from that grade's package: ogu_pair and ogu_fast_pair.
set design ogu_pair
set grade [expr {[info exists ::env(OGU_GRADE)] ? $::env(OGU_GRADE) : "ogu"}]
if {$grade ni {ogu ogu_fast}} { error "settings: unknown speed grade $grade" }
set level ${grade}_pair
set build_dir build/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# Each grade's pair has its own pinned thread count, so that its runs repeat.
set threads [dict get {ogu 2 ogu_fast 2} $grade]

# Views of the hardened macro, from its hand-off package
# OGU_VIEWS can point at other views of the same macro, for a start before its package exists.
set ogu_views [expr {[info exists ::env(OGU_VIEWS)] ? $::env(OGU_VIEWS) : "build/handoff/$grade"}]

# Libraries
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L R SL}

proc liberty_files {flavours corner} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]
        }
    }
    return $files
}

proc lef_files {} {
    global platform_dir tech_lef vt_flavours ogu_views
    set files [list $tech_lef]
    foreach flavour $vt_flavours {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    lappend files $ogu_views/ogu.lef
    return $files
}

# Synthesis
set cell_flavour L

# Floorplan
# The ogu outline is 243.0 x 121.5 um. A column on each side holds the chain port buffers, and the band
# along the north holds the other port buffers, the clock buffers and the wires between the macros.
set ogu_width 243.0
set ogu_height 121.5
set side_column 8.64
set north_band 10.8
set pin_access_strip 0.81
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set north_pin_step 0.192

# Clock buffers
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 1.2
set m6_width 0.288
set m6_pitch 2.7
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 6.4
set m9_width 1.6
set m9_pitch 6.4
set m7_cut_pitch {0.34 0.08}
set m8_cut_pitch 0.114

# Placement and routing
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M6-M7
set place_density 0.5
set max_wire_length 60
# Constraints by corner
# ogu_fast_pair's least input delays differ between the corners, so its timing sessions read the constraints
# once for each corner, into a mode of its own (read_corners in common.tcl). ogu_pair's constraints are the
# same at every corner, and it keeps the one set of constraints for both corners that release 1.0 was built with.
set corner_modes [dict get {ogu 0 ogu_fast 1} $grade]

# Margins for repair on global routes
# The global routes read hold at the macro inputs about 10 ps better than the extracted layout does (10.1 ps
# on the global routes against 0.6 ps extracted, at SS), so ogu_pair repairs hold to 20 ps. In ogu_fast_pair
# hold at SS has 14 ps and more to spare at the slow corner's least delays, and FF binds. There each picosecond
# of pad costs almost three at SS on the setup of the scan inputs. With 20 ps, and the chain's budget of 440 ps
# on the scan inputs, setup at SS read -40.6 ps on the global routes (run r15); the grade's pair repairs hold to
# 10 ps, which sign-off read as +1.5 ps at FF.
set setup_margin 10
set hold_margin [dict get {ogu 20 ogu_fast 10} $grade]
set resizer_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFF* */SDF* */DHL* */DLL* */*_ASAP7_75t_SL}
set fill_cells {}
foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

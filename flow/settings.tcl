# Flow settings

# Design, speed grade and platform
# Each grade hardens the same RTL in its own build folder: ogu (release 1.0, 889 ps) and ogu_fast (800 ps).
set design ogu
set grade [expr {[info exists ::env(OGU_GRADE)] ? $::env(OGU_GRADE) : "ogu"}]
if {$grade ni {ogu ogu_fast}} { error "settings: unknown speed grade $grade" }
set build_dir build/$grade
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# Each grade has its own pinned thread count, so that its runs repeat and the two grades can build side by side
# on 15 cores: eight for ogu, as every recorded run of release 1.0, and seven for ogu_fast.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : ($grade eq "ogu" ? 8 : 7)}]

# Libraries
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L R SL}
set macro_counts {fakeram_256x128 6 fakeregfile_128x64 4}
set macro_masters [dict keys $macro_counts]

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

proc macro_liberty_files {} {
    global lib_dir macro_masters
    lmap master $macro_masters { string cat $lib_dir/$master.lib }
}

proc lef_files {} {
    global platform_dir tech_lef vt_flavours macro_masters
    set files [list $tech_lef]
    foreach flavour $vt_flavours {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lef/$master.lef
    }
    return $files
}

# Synthesis
set clock_period [dict get {ogu 889 ogu_fast 800} $grade]
set synth_flavours {L R}
set flop_flavour L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set tie_flavour L

# Floorplan
set start_utilisation 0.54
set width_over_height 2.0
set row_height 0.270
set site_width 0.054
set core_margin 2.16
set sram_channel 11.0
set bank_channel 10.0
set bank_gap 6.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set particle_sram_pattern *particle_store*
set tile_sram_pattern *tile_buffer*
set bank_sram_pattern *bank*

# Pins
set chain_pin_step 0.144
set chain_band_margin 2.0
set north_pin_step 0.192

# Scan
set flop_scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Clock tree
# The tree, its clock gates and its later adjustments use one flavour.
set clock_flavour SL

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set via_cut_pitch {0.34 0.08}

# Placement and repair
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.62
set max_fanout 24
set resizer_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQ* */DFFL* */SDFL* */DHL* */DLL*}
set setup_margin 10
set slvt_share_limit 0.35

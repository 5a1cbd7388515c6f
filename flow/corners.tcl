# Slow and fast corners

# Read both corners
# The SRAM views are typical only, so both corners read the same ones.
proc read_corner_libraries {} {
    global vt_flavours
    suppress_message STA 1212
    define_corners slow fast
    foreach lib [concat [liberty_files $vt_flavours SS] [macro_liberty_files]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [liberty_files $vt_flavours FF] [macro_liberty_files]] {
        read_liberty -corner fast $lib
    }
}

# Write slack per corner
proc report_corner_slack {path stage} {
    set report [open $path w]
    puts $report [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts $report $line
        puts "$stage: $line"
    }
    close $report
}

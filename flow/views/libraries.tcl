# Libraries of one corner

source flow/settings.tcl

# Read one corner's cells and the SRAM views
# The SRAM views are typical only, so every corner reads the same ones. Each file is read once, because the kit
# also names one FF library by a link.
proc read_corner_libraries {corner} {
    global vt_flavours
    set libs {}
    foreach lib [concat [liberty_files $vt_flavours [string toupper $corner]] [macro_liberty_files]] {
        if {[file type $lib] eq "link"} { set lib [file join [file dirname $lib] [file readlink $lib]] }
        if {$lib ni $libs} { lappend libs $lib }
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

# Pair synthesis

yosys -import
source flow/pair/settings.tcl

# Read cells
foreach lib [liberty_files $cell_flavour SS] {
    read_liberty -lib -overwrite $lib
}

# Read the top, with the macro's slow view as a black box
# For the early run in CI, which builds no hand-off package, OGU_RTL lists the macro's RTL instead. The macro then
# has its RTL's ports and no arcs, so that netlist is written to its own folder. The clock gate and SRAM cells are
# read too, because the RTL is checked down to them even though only its ports are kept.
if {[info exists ::env(OGU_RTL)]} {
    set build_dir build/ogu_pair_early
    foreach lib [concat [liberty_files R SS] $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib] {
        read_liberty -lib -overwrite $lib
    }
    puts "synth: reading rtl/ogu_pair.sv with ogu as a black box of its RTL"
    read_slang -D SYNTHESIS --top $design --blackboxed-module ogu {*}$::env(OGU_RTL) rtl/ogu_pair.sv
} else {
    read_liberty -lib $ogu_views/ogu_ss.lib
    puts "synth: reading rtl/ogu_pair.sv with ogu from $ogu_views"
    read_slang -D SYNTHESIS --top $design rtl/ogu_pair.sv
}
hierarchy -check -top $design
file mkdir $build_dir

# Stop unless both macros are there
set count [llength [split [string trim [tee -q -s result.string select -list t:ogu]] "\n"]]
puts "synth: $count instances of ogu"
if {$count != 2} { error "synth: expected 2 instances of ogu" }

# Tie the instance numbers
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$cell_flavour H -locell TIELOx1_ASAP7_75t_$cell_flavour L

# Report and write the netlist
tee -o $build_dir/synth_check.txt check -assert
tee -o $build_dir/synth_stat.txt stat
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
puts "synth: wrote $build_dir/synth.v"

# Pair synthesis

yosys -import
source flow/pair/settings.tcl
file mkdir $build_dir

# Read cells, and the macro's slow view as a black box
foreach lib [liberty_files $cell_flavour SS] {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib $ogu_views/ogu_ss.lib

# Read the top alone
puts "synth: reading rtl/ogu_pair.sv with ogu from $ogu_views"
read_slang -D SYNTHESIS --top $design rtl/ogu_pair.sv
hierarchy -check -top $design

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

# Synthesis

yosys -import
source flow/settings.tcl
file mkdir $build_dir

# Read cells and macros as black boxes
set std_libs [liberty_files $synth_flavours SS]
foreach lib [concat $std_libs [macro_liberty_files]] {
    read_liberty -lib -overwrite $lib
}

# Read the RTL, package first, without the pair top
set rtl_files [list rtl/ogu_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $rtl_files && $file ne "rtl/ogu_pair.sv"} { lappend rtl_files $file }
}
puts "synth: reading [llength $rtl_files] RTL files"
read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# Elaborate and flatten
puts "synth: coarse synthesis"
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Stop if synthesis lost a macro
dict for {master expected} $macro_counts {
    set count [llength [split [string trim [tee -q -s result.string select -list t:$master]] "\n"]]
    puts "synth: $count instances of $master"
    if {$count != $expected} { error "synth: expected $expected instances of $master" }
}

# Name every flop after the register it holds
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline $std_libs *SEQ_${flop_flavour}VT_SS*]
puts "synth: mapping flops from [file tail $seq_lib]"
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core clock
set liberty_args {}
foreach lib $std_libs {
    lappend liberty_args -liberty $lib
}
puts "synth: mapping logic at $clock_period ps"
abc -D $clock_period {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_flavour H -locell TIELOx1_ASAP7_75t_$tie_flavour L
insbuf -buf BUFx2_ASAP7_75t_$tie_flavour A Y

# Report and write the netlist
tee -o $build_dir/synth_check.txt check -assert -mapped
foreach lib [macro_liberty_files] {
    lappend liberty_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
puts "synth: wrote $build_dir/synth.v"

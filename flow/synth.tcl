# Synthesis for the slow corner (yosys -c)

yosys -import

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
set out $::env(OUT)
set threads $::env(THREADS)

# Views
read_liberty -lib $cell_lib(slow)
foreach macro $macros {
    require_files [sram_lib $macro slow]
    read_liberty -lib [sram_lib $macro slow]
}

# RTL and hardened blocks
require_files {*}$::env(RTL_FILES)
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
foreach file $::env(BLACKBOX_FILES) {
    require_files $file
    read_verilog -lib $file
}
hierarchy -check -top $top

# Generic synthesis
# Modules stay apart through logic mapping. ABC relaxes every path up to
# the slowest one it sees, so on a flat channel its adders ended up as
# ripple carries two nanoseconds over the clock. The channel is flattened
# after mapping. The top keeps its modules, so that placement guides can
# find them by name.
synth -top $top -booth -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -booth -run fine:
opt -purge

# Registers take the names of the wires they drive, so that reports and
# placement guides can find them
yosys rename -wire

# Flops
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap {*}$dont_use_args -liberty $cell_lib(slow)
opt
setundef -zero

# Logic mapping
# The delay-oriented area script maps faster logic on this kit than the
# default script. The driver and load are what ABC assumes on every net.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
set delay_ps [expr {round($clock_period * 1000)}]
abc -script $abc_script -liberty $cell_lib(slow) -constr $out/abc.constr -D $delay_ps {*}$dont_use_args

# Hardened blocks are built with their default parameters, and the
# netlist readers of the later tools take no parameters on an instance.
foreach block $blocks {
    foreach parameter $block_parameters {
        yosys setparam -unset $parameter t:$block
    }
}

if {$flatten} {
    flatten
    opt_clean -purge
}

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# Results
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib(slow) {*}[concat {*}[lmap macro $macros {list -liberty [sram_lib $macro slow]}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

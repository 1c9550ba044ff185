# Synthesis for the slow corner (yosys -c)

yosys -import

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
set out $::env(OUT)
set threads $::env(THREADS)

# Net and instance names
# Every public net name must be letters, digits and '_', with at most a bus
# index at the end. Other characters do not survive the SPEF of the routed
# layout, and the flat timing then misses the parasitics of those nets.
# Instances keep the names that guides, scan settings and the sign-off
# configuration find them by (a register u_phase.count[3]$_DFF_PN0_), and
# hold no '/', ':' or '\\'.
set plain_pattern {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$}
set instance_pattern {^[A-Za-z_][A-Za-z0-9_.$\[\]]*$}

proc listed_names {selection} {
    set file $::out/names.txt
    file delete $file
    select -write $file {*}$selection
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set names {}
    foreach line $lines {
        set cut [string first / $line]
        if {$cut < 1} {
            error "name check: cannot read the line '$line' of $file"
        }
        lappend names [string range $line 0 $cut-1] [string range $line $cut+1 end]
    }
    return $names
}

proc check_names {} {
    set nets [listed_names {w:*}]
    set instances [listed_names {c:*}]
    set names [concat $nets $instances]
    if {![llength $nets] || ![llength $instances]} {
        error "name check: the design lists no net or no instance"
    }
    set bad {}
    foreach {module name} $nets {
        # Private names are numbered by write_verilog
        if {[string index $name 0] eq "\$"} continue
        if {![regexp $::plain_pattern $name]} {
            lappend bad "$module/$name"
        }
    }
    foreach {module name} $instances {
        if {[string index $name 0] eq "\$"} continue
        if {![regexp $::instance_pattern $name]} {
            lappend bad "$module/$name"
        }
    }
    if {[llength $bad]} {
        foreach name [lrange $bad 0 19] {
            puts "name check: $name"
        }
        error "name check: [llength $bad] of [expr {[llength $names] / 2}] nets and instances have names that are not allowed: a net takes letters, digits, '_' and a bus index, an instance no '/', ':' or '\\'"
    }
    puts "name check: [expr {[llength $names] / 2}] nets and instances, all allowed"
}

# Name check of a given netlist, for the check's own test
if {[info exists ::env(CHECK_NAMES)]} {
    require_files $::env(CHECK_NAMES)
    read_liberty -lib $cell_lib(slow)
    read_verilog $::env(CHECK_NAMES)
    check_names
    return
}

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

# Shared arithmetic
# The adders and compressors shared by the channel's units are dissolved
# into the units that use them, so that logic mapping sees the same module
# boundaries as before they were shared.
yosys proc
flatten t:*tullow_row_compress*
flatten t:*tullow_carry_save* t:*tullow_prefix_add*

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

# Clock gates
# clockgate takes whole modules only, so every enable register outside the
# listed groups first gets its recirculating multiplexer back. The test pin
# is tied low here, and the scan stage moves it to the scan enable.
set gate_report [open $out/reports/1_synth_clock_gates.txt w]
puts $gate_report "# module, clock gate, registers it clocks, their names"
if {[llength $clock_gate_groups]} {
    set patterns {}
    foreach {module stems} $clock_gate_groups {
        foreach stem $stems {
            set group [list "$module/c:$stem\[\[\]*" "$module/c:$stem\$*"]
            if {![llength [listed_names $group]]} {
                error "clock gate group $module $stem matches no register"
            }
            lappend patterns {*}$group
        }
    }
    select -set gated {*}$patterns
    dffunmap -ce-only t:\$_DFFE_* @gated %d
    lassign $clock_gate_cell cell enable clock gated test
    clockgate -pos $cell $enable:$clock:$gated -tie_lo $test -min_net_size $clock_gate_min_group
    yosys rename -enumerate -pattern clock_gate_% t:$cell
    set gate_count 0
    set taken [dict create]
    foreach {module gate} [listed_names t:$cell] {
        if {![string match clock_gate_* $gate]} continue
        yosys cd $module
        set flops [lmap {unused name} [listed_names [list $gate %co2 t:\$_DFF* %i]] {set name}]
        set stems [lsort -unique [lmap flop $flops {regsub {(\[[0-9]+\])?\$.*$} $flop {}}]]
        set name [lindex $stems 0]_clock_gate
        set count 1
        while {[dict exists $taken $module $name]} {
            incr count
            set name [lindex $stems 0]_clock_gate_$count
        }
        dict set taken $module $name 1
        yosys rename $gate $name
        yosys cd
        puts $gate_report [format "%-24s %-30s %4d  %s" [regsub {^.*\\} $module {}] $name [llength $flops] $stems]
        incr gate_count
    }
    puts "clock gates: $gate_count"
}
close $gate_report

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

# Sizes of the units, before the channel is flattened
set stat_libs [concat {*}[lmap macro $macros {list -liberty [sram_lib $macro slow]}]]
tee -o $out/reports/synth_units.txt stat -liberty $cell_lib(slow) {*}$stat_libs -top $top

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

# Plain names
# Names that Yosys made up, with a '$' in them (function results, for one),
# become private and are numbered on writing. Other nets lose '.' and inner
# indices to '_' (the net u_phase.count[3] becomes u_phase_count[3]). Ports
# and instances keep their names.
yosys rename -hide {w:*$*}
set taken [dict create]
foreach {module name} [listed_names {w:*}] {
    dict set taken $module $name 1
}
set renamed 0
foreach {module name} [listed_names {w:* x:* %d}] {
    if {[string index $name 0] eq "\$" || [regexp $plain_pattern $name]} continue
    set index ""
    set suffix ""
    regexp {^(.*?)(\[[0-9]+\])?(_reg)?$} $name -> stem index suffix
    regsub -all {\[([0-9]+)\]} $stem {_\1} stem
    regsub -all {[^A-Za-z0-9_]+} $stem _ stem
    regsub {^([0-9])} $stem {_\1} stem
    set new $stem$suffix$index
    set count 0
    while {[dict exists $taken $module $new]} {
        incr count
        set new ${stem}_$count$suffix$index
    }
    dict set taken $module $new 1
    yosys cd $module
    yosys rename $name $new
    yosys cd
    incr renamed
}
puts "plain names: $renamed nets renamed"
check_names

# Results
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib(slow) {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# One mode's constraints against the netlist: nothing unconstrained
# Scan inputs that no chain drives yet are left out, as the chains are
# stitched after placement. So are asynchronous ports and endpoints whose
# only bound is a set_max_delay, which check_setup reports as unclocked.

source flow/load.tcl

read_db $::env(DB)
read_sdc $::env(SDC)
set block [ord::get_db_block]

proc unstitched {name} {
    if {![regexp {^(.*)/(SCD|SCE)$} $name -> instance pin]} {
        return 0
    }
    # The timer prints names plain, the database keeps brackets escaped
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $instance]
    }
    if {$inst eq "NULL"} {
        return 0
    }
    return [expr {[[$inst findITerm $pin] getNet] eq "NULL"}]
}

proc bounded {option object} {
    foreach end [find_timing_paths $option $object -path_delay max] {
        if {[$end is_path_delay]} {
            return 1
        }
    }
    return 0
}

tee -quiet -variable report {check_setup -verbose}
set failures 0
set skipped 0
set finding ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
        continue
    }
    if {$finding eq "" || [string trim $line] eq ""} continue
    set name [string trim $line]
    if {[string match "*unconstrained endpoints*" $finding] && [unstitched $name]} {
        incr skipped
        continue
    }
    if {[string match "*missing set_input_delay*" $finding] && [bounded -from [get_ports $name]]} continue
    if {[string match "*missing set_output_delay*" $finding] && [bounded -to [get_ports $name]]} continue
    if {[string match "*unconstrained endpoints*" $finding] && [bounded -to [sta::find_pin $name]]} continue
    puts "FAIL $finding: $name"
    incr failures
}
if {$finding ne "" && !$failures && !$skipped} {
    puts "FAIL $finding"
    incr failures
}
puts "check_setup on $::env(SDC): $failures findings, $skipped unstitched scan pins left out"
if {$failures} {
    exit 1
}

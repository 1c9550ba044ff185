# Scan chains stitched by location between the scan ports

source flow/load.tcl
source flow/backend.tcl

read_db $out/4_place.odb
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out/reports

proc is_scan_flop {master} {
    return [string match sg13g2_sdf* [$master getName]]
}

proc is_plain_flop {master} {
    return [regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dllrq|dlhq|dlhr|dlhrq)_} [$master getName]]
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf_|dlygate)} [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a clock pin
# Buffers, inverters and clock gates are passed on their clock input.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $name]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes [$inst getName] ($name)"
        }
    }
    error "clock of [[$iterm getInst] getName] is more than 64 cells deep"
}

# Scan flops by clock
# scan_replace in the floorplan stage left their SCD and SCE pins open.
set flops_of [dict create]
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_plain_flop $master]} {
        lappend plain [$inst getName]
        continue
    }
    if {![is_scan_flop $master]} continue
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "[$inst getName] has $pin connected already"
        }
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port reaches [$inst getName]"
    }
    dict lappend flops_of $clock $inst
}
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, for example [lindex $plain 0]"
}
dict for {clock flops} $flops_of {
    puts "Scan flops on $clock: [llength $flops]"
    if {[llength [lsearch -all -exact $scan_chains $clock]] == 0} {
        error "no chain is declared for the [llength $flops] flops on $clock"
    }
}

# Pairs that must stay together
# A synchroniser's first stage is followed straight by its second, so that
# its output feeds that flop only and never ends a chain.
set follower [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    set name [$inst getName]
    set first 0
    foreach pattern $scan_first_stages {
        if {[regexp $pattern $name]} {
            set first 1
        }
    }
    if {!$first} continue
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [[$iterm getInst] getMaster]]} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "first stage $name drives [llength $next] flops, not one"
    }
    dict set follower $inst [lindex $next 0]
}
set followers [dict values $follower]
puts "Synchroniser pairs kept together: [dict size $follower]"

# Serpentine order over a band
# The band is cut into an even number of sub-rows of about scan_row_height,
# walked alternately away from and back towards the ports, so that a chain
# starts and ends on the side of its ports.
proc serpentine {flops port_x row_height} {
    set ys [lmap inst $flops {lindex [center_of $inst] 1}]
    set xs [lmap inst $flops {lindex [center_of $inst] 0}]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set rows [expr {max(2, 2 * int(round(($y_max - $y_min) / (2.0 * $row_height))))}]
    set pitch [expr {max(1.0, double($y_max - $y_min + 1) / $rows)}]
    set from_ports [expr {abs($port_x - $x_max) < abs($port_x - $x_min) ? -1 : 1}]
    set keyed {}
    foreach inst $flops x $xs y $ys {
        set row [expr {min($rows - 1, int(($y - $y_min) / $pitch))}]
        set direction [expr {$row % 2 ? -$from_ports : $from_ports}]
        lappend keyed [list $row [expr {$direction * $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# Chains of each clock
# The flops of a clock are cut into bands of equal count along y, one band
# a chain, with the chain whose ports lie lowest taking the lowest band.
# No chain mixes clocks, so none needs a lockup latch.
set chain_flops [dict create]
dict for {clock flops} $flops_of {
    set chains [lsearch -all -exact $scan_chains $clock]
    set chains [lsort -command {apply {{a b} {
        expr {[lindex [port_center scan_in\[$a\]] 1] - [lindex [port_center scan_in\[$b\]] 1]}
    }}} $chains]
    set units {}
    foreach inst $flops {
        if {$inst ni $followers} {
            lappend units $inst
        }
    }
    set units [lsort -command {apply {{a b} {
        expr {[lindex [center_of $a] 1] - [lindex [center_of $b] 1]}
    }}} $units]
    set count [llength $units]
    set index 0
    foreach chain $chains {
        set take [expr {($count - $index) / ([llength $chains] - [lsearch $chains $chain])}]
        set band [lrange $units $index [expr {$index + $take - 1}]]
        incr index $take
        set port_x [lindex [port_center scan_in\[$chain\]] 0]
        set order {}
        foreach inst [serpentine $band $port_x [expr {$scan_row_height * $dbu}]] {
            lappend order $inst
            while {[dict exists $follower $inst]} {
                set inst [dict get $follower $inst]
                lappend order $inst
            }
        }
        dict set chain_flops $chain $order
    }
}

# Port buffers
# The scan inputs and the enable get an input buffer each, as every other
# input has from placement, unless placement gave them one already (the
# top's enable, which also feeds the channels). repair_design builds the
# enable's tree below it.
proc place_near {inst point} {
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
proc input_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set name [string map {[ _ ] ""} $port]
    set inst [odb::dbInst_create $block $::buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_buffered]
    [$inst findITerm A] connect [$bterm getNet]
    [$inst findITerm X] connect $net
    place_near $inst [port_center $port]
    return $net
}

set enable_net [input_buffer scan_en]

# Clock gate test pins
# Gates from synthesis arrive with the test pin tied low. Each one moves to
# the scan enable, so that it passes the clock while the chains shift and
# still follows its enable in every functional run, test_mode high or not.
lassign $clock_gate_cell gate_master - - - gate_test_pin
set skipped_gate [expr {[info exists ::env(SCAN_SKIP_GATE)] ? $::env(SCAN_SKIP_GATE) : ""}]
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    if {[$inst getName] in $scan_gate_exempt || [$inst getName] eq $skipped_gate} continue
    set pin [$inst findITerm $gate_test_pin]
    set tie_net [$pin getNet]
    set driver [expr {$tie_net eq "NULL" ? "NULL" : [driver_of $tie_net]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_low 0]} {
        error "clock gate [$inst getName]: $gate_test_pin is not tied low"
    }
    $pin disconnect
    $pin connect $enable_net
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
    }
    incr moved_gates
}
puts "Clock gates on the scan enable: $moved_gates"
set scan_in_net [dict create]
foreach chain [dict keys $chain_flops] {
    dict set scan_in_net $chain [input_buffer scan_in\[$chain\]]
}

# Stitching
set chain_report [open $reports/5_scan_chains.txt w]
set order_file [open $out/5_scan_order.txt w]
puts $order_file "# Generated by flow/scan.tcl: chain, position and flop of every scan cell"
set hop_total 0.0
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set flops [dict get $chain_flops $chain]
    set previous [dict get $scan_in_net $chain]
    set last_point [port_center scan_in\[$chain\]]
    set hops 0.0
    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set previous [[$inst findITerm Q] getNet]
        set point [center_of $inst]
        set hops [expr {$hops + (abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])) / double($dbu)}]
        set last_point $point
        puts $order_file "$chain $position [$inst getName]"
        incr position
    }

    # The scan_out port was tied low: its tie cell goes, and a buffer from
    # the last flop drives the port.
    set port scan_out\[$chain\]
    set port_net [[$block findBTerm $port] getNet]
    set driver [driver_of $port_net]
    set stage_net $port_net
    while {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
        set stage_net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $stage_net]
    }
    if {$driver eq "NULL" || ![string match [lindex $tie_low 0] [[[$driver getInst] getMaster] getName]]} {
        error "$port is not tied low"
    }
    set tie [$driver getInst]
    if {[llength [$stage_net getITerms]] + [llength [$stage_net getBTerms]] != 2} {
        error "the tie of $port drives other loads"
    }
    odb::dbInst_destroy $tie
    if {$stage_net eq $port_net} {
        set name [string map {[ _ ] ""} $port]
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        place_near $buffer [port_center $port]
    } else {
        set load [lindex [$stage_net getITerms] 0]
        $load disconnect
        $load connect $previous
        odb::dbNet_destroy $stage_net
    }
    set hops [expr {$hops + (abs([lindex [port_center $port] 0] - [lindex $last_point 0]) + abs([lindex [port_center $port] 1] - [lindex $last_point 1])) / double($dbu)}]
    set hop_total [expr {$hop_total + $hops}]
    puts $chain_report [format "chain %d: %d flops, %.0f um of hops, %s to %s" $chain [llength $flops] $hops \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $order_file
set flop_count 0
dict for {clock flops} $flops_of {
    incr flop_count [llength $flops]
}
puts $chain_report [format "total: %d flops, %.0f um of hops" $flop_count $hop_total]
close $chain_report

# Electrical repair of the new nets, then legalisation
global_connect
estimate_parasitics -placement
repair_design
join_guides
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Chain trace
# Every chain is walked from its scan_in port through buffers and scan
# flops to its scan_out port. Each scan flop must be met exactly once.
proc loads_through_buffers {net} {
    set ports {}
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer [$inst getMaster]]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $ports $pins]
}

set visited [dict create]
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while 1 {
        lassign [loads_through_buffers $net] ports pins
        set scan_pins {}
        foreach iterm $pins {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_pins $iterm
            }
        }
        if {"scan_out\[$chain\]" in $ports} {
            if {[llength $scan_pins]} {
                error "chain $chain reaches its scan_out and another flop"
            }
            break
        }
        if {[llength $scan_pins] != 1} {
            error "chain $chain forks or stops after $length flops ([llength $scan_pins] scan inputs)"
        }
        set inst [[lindex $scan_pins 0] getInst]
        if {[dict exists $visited $inst]} {
            error "chain $chain meets [$inst getName] a second time"
        }
        dict set visited $inst $chain
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {$length != [llength [dict get $chain_flops $chain]]} {
        error "chain $chain traces $length flops, not [llength [dict get $chain_flops $chain]]"
    }
    puts "Chain $chain traced: $length flops"
}
if {[dict size $visited] != $flop_count} {
    error "the chains trace [dict size $visited] of $flop_count scan flops"
}

# Clock gate trace
# Every gate but the exempt ones must reach the scan_en port through
# buffers only.
proc source_port_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master || [$inst getName] in $scan_gate_exempt} continue
    set net [[$inst findITerm $gate_test_pin] getNet]
    if {$net eq "NULL" || [source_port_of $net] ne "scan_en"} {
        error "clock gate [$inst getName]: $gate_test_pin does not follow scan_en"
    }
    incr gate_count
}
puts "Clock gates traced to scan_en: $gate_count"

# Reports
set summary [open $reports/5_scan_summary.txt w]
puts $summary [format "after stitching: WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "stitched: $flop_count scan flops in [dict size $chain_flops] chains, [llength [$block getInsts]] instances"
puts $summary "clock gates on scan_en: $gate_count"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_scan_electrical.rpt

save_stage 5_scan

# The top's own power in standby, typical corner
# VDD_CH is off, the isolation clamps are on and the top runs on VDD with
# clk and pclk. The activity is a VCD of the top's own cells from the
# standby bench's power window (mk/power.mk); every pin of the top's cells
# takes its activity from it, the clock network's too. The four channels
# are unpowered: their cells are not in the sum and their pins are not
# counted, and the nets that they drive are held at zero. Each cell goes to
# one kind, in the order that the sign-off power report uses: clock network
# (a cell with an output pin that carries clk or pclk), registers (flops and
# latches), combinational (the rest). The run fails when more than
# UNANNOTATED_LIMIT of the top's pins have no activity from the VCD.
#
# Environment: LIBS (Liberty files, the channel's among them), DB, SPEF,
# PORTS (port loads and drivers of the sign-off power run), VCD, SCOPE (the
# top's instance in the VCD), OUT (report), UNANNOTATED (file of the top's
# pins without activity from the VCD), UNANNOTATED_LIMIT (largest share of
# such pins, as a fraction), CLK_PERIOD and PCLK_PERIOD in ns.

foreach name {LIBS DB SPEF PORTS VCD SCOPE OUT UNANNOTATED UNANNOTATED_LIMIT CLK_PERIOD PCLK_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "standby_power: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(LIBS) [list $::env(DB) $::env(SPEF) $::env(PORTS) $::env(VCD)]] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "standby_power: missing or empty $file"
        exit 1
    }
}

if {[catch {

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)

# The clock network: the cells with an output pin that carries clk or pclk,
# as the sign-off power report counts them.
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name pclk -period $::env(PCLK_PERIOD) [get_ports pclk]
set_propagated_clock [all_clocks]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { set clock_cell([get_full_name [$pin instance]]) 1 }
}
# The activity of every pin comes from the VCD, the clock pins' too: with
# clocks on the ports the tool would take the clock's rate for every pin
# of the clock network, the channel clock behind its gate among them, which
# is stopped in standby. read_vcd asks for a clock; a virtual one sets no
# pin's activity.
delete_clock [all_clocks]
create_clock -name vcd_reference -period $::env(CLK_PERIOD)
read_vcd -scope $::env(SCOPE) $::env(VCD)

# Nets that the unpowered channels drive, directly or through the top's
# buffers and inverters, hold unknown in the bench; they do not switch.
# Their pins are held at zero before any activity is read back.
set held 0
set frontier {}
foreach inst [get_cells -quiet -filter "ref_name == tullow_channel" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
        if {[$pin net] ne "NULL"} { lappend frontier [$pin net] }
    }
}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set name [get_full_name $net]
    if {[info exists held_net($name)]} continue
    set held_net($name) 1
    foreach pin [get_pins -quiet -of_objects $net] {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        # A load reads its activity from the net's driver, the channel's
        # output pin among them.
        sta::set_power_pin_activity $pin 0 0
        if {$cell eq "tullow_channel"} continue
        set held_pin([get_full_name $pin]) 1
        incr held
        if {[get_property $pin direction] eq "input" && [regexp {^sg13g2_(buf|inv)_} $cell]} {
            foreach out [get_pins -quiet -of_objects $inst -filter {direction == output}] {
                if {[$out net] ne "NULL"} { lappend frontier [$out net] }
            }
        }
    }
}

set kinds {clock registers combinational}
foreach kind $kinds {
    foreach part {cells internal switching leakage total} { set sum($kind,$part) 0 }
}
set channels {}
set pins 0
set missing 0
set left [open $::env(UNANNOTATED) w]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    if {$cell eq "tullow_channel"} {
        lappend channels $name
        continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
        puts "standby_power: $name ($cell) has no Liberty cell"
        exit 1
    }
    set kind combinational
    if {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} { set kind registers }
    if {[info exists clock_cell([get_full_name $inst])]} { set kind clock }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        lassign [get_property $pin activity] density duty origin
        if {[info exists held_pin([get_full_name $pin])]} {
            # The tool reads a load's activity from the driver, and gives a
            # channel's output pin none; either way it must not switch.
            if {$density != 0} {
                puts "standby_power: [get_full_name $pin] on a net from the channels switches at $density/s"
                exit 1
            }
            continue
        }
        if {$origin ne "vcd"} {
            incr missing
            puts $left [string map {\\ {}} [get_full_name $pin]]
        }
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    incr sum($kind,cells)
    foreach part {internal switching leakage total} value [list $internal $switching $leakage $total] {
        set sum($kind,$part) [expr {$sum($kind,$part) + $value}]
    }
}
close $left

if {[lsort $channels] ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
    puts "standby_power: the top places [expr {[llength $channels] ? $channels : {no}}] channels, expected u_ch0 to u_ch3"
    exit 1
}
if {$pins == 0} {
    puts "standby_power: no pins on the top's own cells"
    exit 1
}

# The clock ports as the VCD gives them
set clock_lines {}
foreach port {clk pclk} period [list $::env(CLK_PERIOD) $::env(PCLK_PERIOD)] {
    lassign [get_property [get_ports $port] activity] density duty origin
    set expected [expr {2.0 / ($period * 1e-9)}]
    if {$origin ne "vcd"} {
        puts "standby_power: the VCD holds no activity for the port $port"
        exit 1
    }
    lappend clock_lines [format "%s: %.4g transitions/s from the %s (%.4g at %s ns), duty %.3f" \
        $port $density $origin $expected $period $duty]
}

set share [expr {double($missing) / $pins}]
set out [open $::env(OUT) w]
puts $out "The top's own power in standby, typical corner, by flow/standby_power.tcl"
puts $out "database: $::env(DB)"
puts $out "parasitics: $::env(SPEF)"
puts $out "activity: $::env(VCD), scope $::env(SCOPE)"
puts $out "channels left out (unpowered): [lsort $channels]"
foreach line $clock_lines { puts $out $line }
puts $out "pins of the top's cells on [array size held_net] nets from the unpowered channels, held at zero: $held"
puts $out [format "pins of the top's cells without activity from the VCD: %d of %d (%.4f%%, limit %.4f%%)" \
    $missing $pins [expr {100.0 * $share}] [expr {100.0 * $::env(UNANNOTATED_LIMIT)}]]
puts $out ""
puts $out [format "%-14s %7s %12s %12s %12s %12s" kind cells "internal mW" "switching mW" "leakage mW" "total mW"]
foreach part {cells internal switching leakage total} { set all($part) 0 }
foreach kind $kinds {
    puts $out [format "%-14s %7d %12.4f %12.4f %12.4f %12.4f" $kind $sum($kind,cells) \
        [expr {$sum($kind,internal) * 1e3}] [expr {$sum($kind,switching) * 1e3}] \
        [expr {$sum($kind,leakage) * 1e3}] [expr {$sum($kind,total) * 1e3}]]
    foreach part {cells internal switching leakage total} { set all($part) [expr {$all($part) + $sum($kind,$part)}] }
}
puts $out [format "%-14s %7d %12.4f %12.4f %12.4f %12.4f" total $all(cells) \
    [expr {$all(internal) * 1e3}] [expr {$all(switching) * 1e3}] [expr {$all(leakage) * 1e3}] [expr {$all(total) * 1e3}]]
close $out

if {$share > $::env(UNANNOTATED_LIMIT)} {
    puts [format "standby_power: %d of %d pins of the top's cells (%.4f%%) have no activity from the VCD, above the limit of %.4f%%, see %s" \
        $missing $pins [expr {100.0 * $share}] [expr {100.0 * $::env(UNANNOTATED_LIMIT)}] $::env(UNANNOTATED)]
    exit 1
}

} message]} {
    puts "standby_power: $message"
    exit 1
}
puts "STANDBY POWER DONE"

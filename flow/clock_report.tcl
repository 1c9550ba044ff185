# Clock arrivals of one level at one corner, for the integration notes

source flow/kit.tcl
source flow/tullow_channel_settings.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set report $::env(REPORT)
set channel_view $::env(CHANNEL_VIEW)
set database $::env(DB)
set spef $::env(SPEF)
require_files $channel_view $database $spef
set_thread_count $::env(THREADS)
set lines {}

proc spread {label pins} {
    if {![llength $pins]} {
        error "clock report: no clock pins for $label"
    }
    set low [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    lappend ::lines [format "  %-34s %5d %8.3f %8.3f %8.3f" $label [llength $pins] $low $high [expr {$high - $low}]]
    return [list $low $high]
}
proc heading {title} {
    lappend ::lines "" $title [format "  %-34s %5s %8s %8s %8s" "clock pins" count early late spread]
}

# Insertion in the channel's view, by the slew at its clk pin
set handle [open $channel_view]
set view [read $handle]
close $handle
if {![regexp {tree_template\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $view -> tree_slews]} {
    error "clock report: $channel_view has no clock tree table"
}
set tree_slews [split [string map {" " ""} $tree_slews] ,]
foreach edge {min max} {
    set pattern [string map [list EDGE $edge] {timing_type : EDGE_clock_tree_path;\s*cell_rise\(tree_template\) \{\s*values\("([^"]+)"}]
    if {![regexp $pattern $view -> values]} {
        error "clock report: $channel_view has no ${edge}_clock_tree_path arc"
    }
    set tree($edge) [split [string map {" " ""} $values] ,]
}
proc insertion {edge slew} {
    set slews $::tree_slews
    set values $::tree($edge)
    for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
    set low [lindex $slews $index-1]
    set fraction [expr {($slew - $low) / ([lindex $slews $index] - $low)}]
    return [expr {[lindex $values $index-1] + $fraction * ([lindex $values $index] - [lindex $values $index-1])}]
}

read_liberty $cell_lib($corner)

# Channel
# Its own tree, from the clk port to every register and SRAM clock pin, at
# each clock slew of the view, whose clock tree paths must agree.
if {$level eq "tullow_channel"} {
    foreach macro $macros {
        read_liberty [sram_lib $macro $corner]
    }
    read_db $database
    read_spef $spef
    create_clock -name clk -period $clock_period [get_ports clk]
    set_propagated_clock [all_clocks]
    set sinks [all_registers -clock_pins]
    heading "tullow_channel at the $corner corner: insertion from its clk port, by the slew there"
    foreach slew $tree_slews early $tree(min) late $tree(max) {
        set_input_transition $slew [get_ports clk]
        report_worst_slack -max > /dev/null
        lassign [spread [format "registers and SRAMs, %.2f ns slew" $slew] $sinks] low high
        lappend lines [format "  %-34s %5s %8.3f %8.3f" "  in the view" "" $early $late]
        if {abs($early - $low) > 0.02 || abs($late - $high) > 0.02} {
            error [format "clock report: at %.2f ns the view gives %.3f to %.3f ns and the routed tree %.3f to %.3f ns" \
                $slew $early $late $low $high]
        }
    }
}

# Top
if {$level eq "tullow_exc"} {
    read_liberty $channel_view
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/tullow_exc_func.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max > /dev/null

    # Registers at the ports, as the paths to and from them end
    foreach pin [all_registers -clock_pins] {
        dict lappend register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
    }
    proc port_registers {from_or_to ports} {
        set pins {}
        foreach path [find_timing_paths -$from_or_to $ports -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path [expr {$from_or_to eq "from" ? "endpoint" : "startpoint"}]]
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $::register_clocks $cell]} {
                lappend pins {*}[dict get $::register_clocks $cell]
            }
        }
        return [lsort -unique $pins]
    }

    heading "tullow_exc at the $corner corner: propagated clocks, functional mode"
    set channel_pins [get_pins {u_ch0/clk u_ch1/clk u_ch2/clk u_ch3/clk}]
    spread "channel clk pins" $channel_pins
    set inner_low 1e9
    set inner_high -1e9
    foreach pin $channel_pins {
        set slew [get_property $pin slew_max_rise]
        lassign [spread [format "  %s, %.3f ns slew" [get_full_name $pin] $slew] [list $pin]] low high
        set inner_low [expr {min($inner_low, $low + [insertion min $slew])}]
        set inner_high [expr {max($inner_high, $high + [insertion max $slew])}]
    }
    lassign [spread "ingress slice" [port_registers from \
        [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser}]]] ingress_low ingress_high
    lassign [spread "DAC register" [port_registers to [get_ports {dac_data[*] dac_valid}]]] dac_low dac_high
    spread "APB registers (pclk)" [lsort -unique [concat \
        [port_registers from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]] \
        [port_registers to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]]]]
    set port_low [expr {min($ingress_low, $dac_low)}]
    set port_high [expr {max($ingress_high, $dac_high)}]

    # The channels' registers through the view's insertion at each pin's slew
    lappend lines "" [format "  %-34s %5s %8.3f %8.3f %8.3f" "channel registers, through the view" "" \
        $inner_low $inner_high [expr {$inner_high - $inner_low}]]
    lappend lines [format "  %-34s %5s %8.3f %8.3f" "skew, channel less ingress and DAC" "" \
        [expr {$inner_low - $port_high}] [expr {$inner_high - $port_low}]]
}

set handle [open $report w]
puts $handle [join [lrange $lines 1 end] \n]
close $handle
puts [join $lines \n]
puts "clock report $level $corner: done"

# Global placement of the channel with its macro and supply checks

source flow/load.tcl

read_db $out/3_pdn.odb
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Macros inside the core, on the manufacturing grid and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Global placement and legalisation
global_placement -density $place_density -pad_left 1 -pad_right 1
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Supplies
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

write_db $out/ci_place.odb
puts "ci checks: [llength $placed] macros, $failures failures"
if {$failures} {
    exit 1
}

# Antenna areas of a block's pins, added to its abstract LEF
# write_abstract_lef gives none, so the top's antenna check would see every
# channel pin as a bare wire end. Each pin gets the gate area and the
# diffusion area of the cell pins that its net reaches inside the block, as
# the cells' LEFs give them.

proc pin_area {areas key kind} {
    if {[dict exists $areas $key $kind]} {
        return [dict get $areas $key $kind]
    }
    return 0.0
}

proc cell_pin_antennas {} {
    set areas {}
    foreach lef [concat [list $::cell_lef] [lmap macro $::macros {sram_lef $macro}]] {
        set handle [open $lef]
        set macro ""
        set pin ""
        foreach line [split [read $handle] \n] {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO { set macro [lindex $words 1] }
                PIN { set pin [lindex $words 1] }
                ANTENNAGATEAREA - ANTENNADIFFAREA {
                    set kind [lindex $words 0]
                    dict set areas $macro/$pin $kind [expr {[pin_area $areas $macro/$pin $kind] + [lindex $words 1]}]
                }
            }
        }
        close $handle
    }
    return $areas
}

proc add_pin_antennas {lef} {
    set areas [cell_pin_antennas]
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            set gate [expr {$gate + [pin_area $areas $key ANTENNAGATEAREA]}]
            set diffusion [expr {$diffusion + [pin_area $areas $key ANTENNADIFFAREA]}]
        }
        dict set pins [$bterm getName] [list $gate $diffusion]
    }

    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set written {}
    set pin ""
    set added 0
    foreach line $lines {
        lappend written $line
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {[lindex $words 0] eq "DIRECTION" && [dict exists $pins $pin]} {
            lassign [dict get $pins $pin] gate diffusion
            if {$gate > 0} {
                lappend written [format "    ANTENNAGATEAREA %.4f ;" $gate]
            }
            if {$diffusion > 0} {
                lappend written [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
            }
            incr added
        }
    }
    if {$added != [dict size $pins]} {
        error "antenna areas: $added of [dict size $pins] pins found in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $written \n]
    close $handle
    puts "antenna areas: $added pins of $lef"
}

# IHP SG13G2 views, found under PDK_ROOT at run time

if {![info exists ::env(PDK_ROOT)]} {
    error "PDK_ROOT is not set"
}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Liberty corners
set corners {slow typ fast}
set cell_lib(slow) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAM fast views are characterised at -55 C, the cells at -40 C.
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ) typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C

proc sram_lef {name} {
    return $::kit_dir/sg13g2_sram/lef/$name.lef
}

proc sram_lib {name corner} {
    return $::kit_dir/sg13g2_sram/lib/${name}_$::sram_suffix($corner).lib
}

# Cells the tools must not pick
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
set clock_gate_cell {sg13g2_slgcp_1 GATE CLK GCLK SCE}

proc require_files {args} {
    foreach file $args {
        if {![file readable $file]} {
            error "missing input file $file"
        }
    }
}

require_files $tech_lef $cell_lef $cell_lib(slow) $cell_lib(typ) $cell_lib(fast)

# Wire parasitics for estimates before routing
# Per-micron values of the OpenROAD flow scripts' SG13G2 platform, correlated
# there against routed designs. Metal1 has a tiny positive capacitance in
# place of a fitted negative one.
proc set_kit_rc {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Stage database and its fingerprint
# Two builds at one thread count must give the same sums at every stage.
# The layout sum covers the whole DEF: rows, guides, placement and wires.
proc text_digest {text} {
    return [string range [exec sha256sum << $text] 0 15]
}

proc save_stage {stage} {
    set block [ord::get_db_block]
    set placement {}
    set netlist {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        lappend placement "$name $x $y [$inst getOrient] [$inst getPlacementStatus]"
        set pins "$name [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                append pins " [[$iterm getMTerm] getName]=[$net getName]"
            }
        }
        lappend netlist $pins
    }
    write_db $::out/$stage.odb
    set def $::out/reports/${stage}_fingerprint.def
    write_def $def
    set layout [string range [exec sha256sum $def] 0 15]
    file delete $def
    set line "$stage: netlist [text_digest [join [lsort $netlist] \n]] placement [text_digest [join [lsort $placement] \n]] layout $layout"
    set file [open $::out/reports/${stage}_fingerprint.txt w]
    puts $file $line
    close $file
    puts "fingerprint $line"
}

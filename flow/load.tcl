# Session set-up for every OpenROAD stage

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
set out $::env(OUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count $::env(THREADS)

# Hardened blocks come from their own level's build
set block_views {}
foreach block $blocks {
    set view_dir [file dirname $out]/$block
    dict set block_views $block lef $view_dir/$block.lef
    dict set block_views $block lib $view_dir/${block}_$corner.lib
    require_files {*}[dict values [dict get $block_views $block]]
}

# Timing views of one corner, slow unless asked
read_liberty $cell_lib($corner)
foreach macro $macros {
    read_liberty [sram_lib $macro $corner]
}
foreach block $blocks {
    read_liberty [dict get $block_views $block lib]
}

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macros {
        read_lef [sram_lef $macro]
    }
    foreach block $::blocks {
        read_lef [dict get $::block_views $block lef]
    }
}

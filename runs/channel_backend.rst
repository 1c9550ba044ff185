Channel back end
================

The channel was taken from its placement to a GDS with the new back-end
stages (scan stitching, clock tree, global and detailed route, fill, GDS and
views) on the RTL of commit d4f4f28, before the channel's timing fixes, in a
build of its own with 4 threads.

=================  ==========  ===========  ==========================  ==========
Stage              Time        Cells        Setup WNS / TNS (slow)      Hold WNS
=================  ==========  ===========  ==========================  ==========
scan               15 s        31,314       -1.625 / -37.8 ns
clock tree         290 s       31,943       -1.631 / -26.36 ns          +0.047 ns
global route       73 s        32,156       -2.266 / -124.8 ns          +0.087 ns
detailed route     1,153 s     32,159
final, extracted                            -1.707 / -27.73 ns          +0.012 ns
=================  ==========  ===========  ==========================  ==========

The scan stage stitched four chains of 588, 588, 589 and 589 flops. Global
routing reported no overflow::

    Total 627270 167983 26.78% 0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 1729785 um

and detailed routing converged to no markers over its passes (6,115, 1,150,
991, 9, 0), and a second round after antenna repair to 0 antenna
violations. ``signoff run --only placement,macros,grid,routing`` on the
final database passed all four checks.

Two faults were found and fixed on the way. After the clock tree, timing
repair strung buffers in a row and their legalisation cost 0.7 ns, so the
stage now strips such chains and runs its second pass without buffering.
The first full run missed hold at the SRAM data inputs by up to 79 ps after
extraction, so hold is repaired again at global route with a 0.15 ns margin.

Open: the setup miss is the multiplex path that commit da7c7d7 fixes, so
the stage must be run again on the current RTL. The top's clock tree and
scan are built, but its global route stops on congestion. DRC, LVS and
antenna decks have not been run on the GDS.

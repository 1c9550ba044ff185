Channel sign-off runs
=====================

The channel was built from a clean checkout of commit bd83209 with
``make backend THREADS=8`` (synthesis to routed views in about 25 minutes)
and then run through every group of ``signoff run
signoff/tullow_channel.toml``. It is the first channel layout on the RTL
with the timing fixes of da7c7d7 and 48ad3cd.

==========================  =====================================
Stage                       Flow figure
==========================  =====================================
placement                   WNS +0.116 ns, 30,825 cells
scan                        2,550 flops in four chains of 637 or 638
clock tree, repaired        WNS -0.002 ns, hold +0.044 ns (fast)
global route                WNS -0.913 ns (estimate), 0 overflow
detailed route              0 router markers, 0 antenna violations
final, extracted (flow)     WNS -0.042 ns, hold -0.081 ns (slow)
==========================  =====================================

Sign-off passed 23 groups, among them drc (0 violations), lvs, routing,
antenna, equiv, rtl, gatesim, crossings, electrical and power, and failed
five::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.015374 ns (at least 0), u_ingest.frame_data[4]$_DFFE_PN0P_/Q
                       to u_audio_buffer.u_sram.u_macro/A_DIN[4]; 2 of 5225 endpoints miss
    FAIL  coverage     fail branches: 87.41 % (at least 90), 604 of 691 covered
    FAIL  ir           fail drop/VSS: 0.78492 % (at most 0.6), 9.42 mV at output571 (1372.77, 90.932)
                       fail drop/VDD_CH: 0.73808 % (at most 0.6), 8.86 mV at g_lane[0].u_lane_mult.lane[7]$_DFF_PN0_
    FAIL  record       runs/signoff.csv has no row for tullow_channel

Setup passed in every mode and corner (+0.053 ns at the slow corner),
power was 37.8 mW on the workload, utilisation 57.6% of a 1371.36 x
744.66 um core, and mutants were caught at 26 of 30 and 17 of 20.

Causes and fixes
----------------

*Static drop.* The drop grows steadily from the fed north edge to the
south edge (1.1994 V at y = 700 um down to 1.1914 V at y = 0 on VDD_CH),
and varies by only 1 to 2 mV across a row between two straps. Most of it
therefore lies along the 760 um TopMetal1 straps, which were 2.2 um wide.
The straps are now 4.4 um wide at the same pitch.

*Hold.* Two SRAM data inputs miss hold by up to 15 ps after extraction.
A timing ECO on the routed database (flow/eco.tcl, stage 7_2_eco) now
repairs setup by sizing and hold with a 0.05 ns margin, using extracted
parasitics, before fill.

*Structure.* The channel's test_mode pin belongs to the scan interface and
no channel logic reads it. It is listed under ``[[allow]]`` with that
reason.

*Synthesis target.* A trial with ABC's delay target 1.5 ns below the
period gave 30,348 synthesized cells against 29,504 and a placement WNS of
+0.103 ns against +0.116 ns, so the target stays at the period.

The lock group was not applicable in this run, because it ran outside the
project's home. Coverage is taken up separately.

Second run
----------

The second run was built from commit f222875 (wider straps) with the ECO
scripts that commit 178abdf lands, less their SRAM pin step, again with
``make backend THREADS=8``.

The first ECO design repaired timing on the routed database itself and
failed three ways. repair_timing crashed on its first resize without
global routes (``Signal 11`` in ``GlobalRouter::addDirtyNet``), and with
global routes stopped on a net it could not rebuild::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7350/X' and net 'net7349'

A new global route over the routed database left 182,387 router markers to
mend, and the router cannot read back its own wires where they end off the
track grid on the SRAM pins and the ports::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1345.44, 161.7) end=(1380.48, 162.12), layer Metal3 on net lane_data[26]

The ECO therefore works in two steps. ``flow/eco.tcl`` reads the routed
database with its extracted parasitics, finds the edits (a delay cell ahead
of each hold miss that has setup slack to spare, then upsizing of the
slowest stage of each setup miss, kept only where the endpoint improves),
and writes them as a script. ``flow/eco_route.tcl`` replays them on the
globally routed database, legalises only the new and resized cells, and
routes again in detail.

======================================  ===============  ===============
Figure                                  First run        Second run
======================================  ===============  ===============
ECO edits                               --               14 delay cells, 8 upsized
setup, slow corner (sign-off)           +0.053 ns        +0.125 ns
hold, fast corner (sign-off)            -0.015 ns        +0.024 ns
hold, slow corner (sign-off)            -0.009 ns        +0.092 ns
static drop, worst rail                 0.785%           0.430% (5.16 mV)
placed cells                            32,366           32,404
utilisation                             57.6%            57.6%
DRC, LVS, antenna, routing              pass             pass
groups failed                           5                3
======================================  ===============  ===============

The second run failed coverage (unchanged bench), the record (no row yet)
and electrical, where the routes after the ECO gave two SRAM pins more than
their Liberty limits::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_audio_buffer.u_sram.u_macro/A_ADDR[0] 0.6374 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_audio_buffer.u_sram.u_macro/A_DOUT[31] 70.69 fF (at most 64)

The read-data flop of that output was placed 226 um from its pin. The ECO
now also holds every SRAM input to 0.45 ns of slew and every SRAM output
to 45 fF, by a larger driver or a buffer beside the pin, because sign-off's
extraction read these pins 8 to 11% above the flow's.

Third run: SIGNOFF PASS
-----------------------

The third run was built from an empty build folder at commit 178abdf
(``make backend THREADS=8``, 52 minutes to the routed views), and its ECO
stages again at d9feba7, whose SRAM input buffers are the only change.
``make signoff-channel RECORD=--record`` then gave::

    SIGNOFF PASS tullow_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The ECO made 32 edits: 14 delay cells for hold at SRAM inputs, 5 buffers
on loaded SRAM outputs, 5 buffers on slow SRAM inputs and 8 upsized cells.

============================================  ==================
Figure (sign-off, third run)                  Value
============================================  ==================
setup, slow corner, func                      +0.141 ns
hold, fast corner, func                       +0.035 ns
hold, slow corner, func                       +0.111 ns
clock latency / skew, slow                    1.862 / 0.192 ns
static drop, worst rail, full load            0.430% (5.16 mV)
power on the workload                         37.85 mW
placed cells, cell area                       32,408, 440,360 um2
utilisation                                   57.7%
die                                           1380.96 x 759.78 um
lines / branches covered                      98.6% / 98.0%
mutants caught, all / control                 26 of 30, 17 of 20
DRC, LVS, antenna, router markers             0, pass, 0, 0
============================================  ==================

.. image:: pictures/tullow_channel_routed_d9feba7.png

The picture shows the routed channel before fill, with the SRAM row along
its north edge and the pins on its east edge.

Channel first sign-off run
==========================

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

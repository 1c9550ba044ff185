Top first pass to GDS
=====================

The top was taken from its placement to a GDS against the routed channel
views, in the ``make signoff`` run from an empty build folder at commit
e588c10 (eight threads). The channel stages of that run gave the same
layout as the third channel sign-off run, which was checked by its final
timing (setup +0.048 ns, hold +0.055 ns at the slow corner, flow figures)
and by a second SIGNOFF PASS.

Congestion
----------

With the floorplan and settings of bd83209 the top's global route did not
converge. After 50 extra iterations it stood at::

    Metal2           67540         60351           89.36%             2 /  7 / 21356
    Metal3          125409        108679           86.66%            13 /  2 / 28556
    Total           594952        337772           56.77%            30 / 19 / 68110
    [INFO GRT-0018] Total wirelength: 3048861 um

The overflow map showed a band across the middle of the spine and spill
over the channels' pin edges on both sides. About 760 nets cross the
spine's middle between its north and south halves (configuration words to
the northern shadows, status back, the broadcast ingress word and the
northern lanes to the summer). The spine had no room for them on Metal2 and
Metal3 at the adjustments that suit the channel's dense logic (0.65 and
0.50), and the cells that no placement guide held were spread into the gaps
and along the channels' edges, where their wires doubled the total length.

The fixes, each from that diagnosis:

* The spine is 345.6 um wide, which gives the middle the vertical tracks
  that its nets need.
* The top's adjustments are 0.50 on Metal2, 0.35 on Metal3 and 0.10 on
  Metal4, because the spine is bound by pins and buses more than by cells.
* Every cell outside the summer, south and shadow guides joins a common
  guide above the summer, and each shadow guide takes its channel's output
  clamps and their private fan-in too, so that no cell is left to drift into
  a gap.
* The clock pins stand apart from their neighbours, where the router had
  left markers at their access points.

After them::

    Total           768847        190878           24.83%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1684764 um

Detailed routing took 879 s and ended with no router markers.

Antennas
--------

Before global routing a diode (``sg13g2_antennanp``) stands beside each of
the channels' input pins and each gate that a channel output drives, 1,152
in all, because the channel's abstract carries no antenna values. Global
routing added 141 more by repair. After detailed routing,
``check_antennas`` found 54 nets over the rule, 10 after the first repair
round and 6 after the second, and the stage allows only two rounds::

    routed: 12644 cells, 0 router markers, 6 antenna violations

Timing in the flow
------------------

The flow's own constraints leave ``test_mode`` free, so that scan paths get
hold repair. At the top most of the worst setup paths then run from
``test_mode`` through the reset bypasses into the channels' inputs, which
sign-off's modes hold by case analysis: 60 of the 80 worst paths at global
route start there, and the rest are APB paths that meet (+0.641 ns).
The top therefore takes no timing ECO in this pass.

==================================  ==============  ==============
Stage (flow figures, slow corner)   Setup WNS       Hold WNS (fast)
==================================  ==============  ==============
placement (flow constraints)        -1.218 ns       --
clock tree, repaired                -1.144 ns       +0.051 ns
global route                        -1.230 ns       +0.150 ns
==================================  ==============  ==============

Die 3168.48 x 1617.84 um, core 3108.00 x 1557.36 um, 12,644 cells after
routing, 35,220 fill cells.

.. image:: pictures/tullow_exc_routed_e588c10.png

The picture shows the routed top: the four channels, the spine with the
summer guide in its middle, and the two gaps.

Whole sign-off run
------------------

``make signoff THREADS=8 RECORD=--record`` from an empty build folder at
e588c10 took 60 minutes. It built both levels to GDS, ran the command on
each and then the project's own scripts, and ended::

    signoff: 7 passed, 3 failed

=================  ======  ==================================================
Step               Result  Figures
=================  ======  ==================================================
backend            pass    channel GDS and routed views
backend-top        pass    top GDS, 0 router markers, 6 antenna nets
signoff-channel    pass    SIGNOFF PASS tullow_channel: 28 passed
signoff-top        fail    22 passed, 8 failed (below)
flat-timing        fail    could not join the levels' parasitics (below)
check-layout       pass    channel 57.7%, gaps 37.80 um, every pin on its edge
check-ir           fail    top VDD 1.273% against its 1.0% share
sim-four-state     pass    no output unknown from reset into RUN
sim-scan           pass    channel 4 of 4 chains exact, top 19 of 19
sim-standby        pass    nothing unknown while off, 94 cycles to valid,
                           all four stations bit-exact after both power-ups
=================  ======  ==================================================

The top passed DRC, LVS, equivalence, the bench on RTL, coverage, mutants
(28 of 30, 18 of 20), power (170.5 mW with four channels) and the levels
check, and failed these::

    FAIL  antenna      6 nets break an antenna rule: backoff[0] on Metal4 at g_clamp[0].u_inputs/g_bit[6].u_cell/A (ratio 212.41, at most 200.00) ...
    FAIL  electrical   slew/func/slow_1p08V_125C: 86 pins over; worst u_ingress/_216_/A0 2.809 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 96 pins over; worst input137/X 437.3 fF (at most 300)
    FAIL  crossings    187 crossings with no [[crossing]] entry
    FAIL  slack        setup/func/slow_1p08V_125C: -0.3623 ns, u_sequencer/input_enable$_DFFE_PN0P_/Q to u_ch3/cfg_level[4]; 20 of 4595 endpoints miss
    FAIL  macros       lef/tullow_channel: 6 differences from the LEF that the layout was made with
    FAIL  routing      4 shorts: VDD to the obstruction of u_ch0 on Metal1 at 720.720 827.930 um ...
    FAIL  gatesim      synth/test=apb and final/test=apb: ERROR cycle 2268: dac_data is 7fff7fffa5a108d5 with every station off
    FAIL  ir           drop/VDD: 1.2731 % (at most 1), 15.3 mV at output218 (3060.93, 790.187)

Two of them were faults of the configuration and are mended: the crossings
now have their entries (synchronizers, the two resets, the handshakes'
held words, and the shift mode's reset bypass), and the channel's LEF in
``signoff/tullow_exc.toml`` is the placed abstract on which the top's
floorplan is made. ``--only crossings`` and ``--only macros`` on the same
layout then passed. The other six stand in ``signoff/pending``.

The flat timing script stopped on the two SPEFs' hierarchy dividers (the
channel's is ``/``, the hierarchical top's ``|``). The joiner now renames a
flat block's nets under the top's divider; its run on this layout is
recorded below.

With the joiner mended, ``make flat-timing`` on the layouts of this run
gave, in the functional mode::

    FAIL annotated: slow: 2016 loaded drivers without parasitics, 0 partly u_ch0/_26260_/Y u_ch0/_26269_/X ...
    FAIL setup: func slow: WNS -0.781 ns, TNS -40.239 ns
    PASS hold: func slow: WNS 0.103 ns, TNS 0.000 ns
    PASS hold: func fast: WNS 0.014 ns, TNS 0.000 ns

The unannotated drivers sit on nets whose names Yosys made from function
calls (``fast_sum$func$rtl/channel/tullow_lane_mult.v:138$31.$result[14]``),
which hold ``/`` and ``:``. The standby mode gave the same figures, and
the shift mode met setup (+1.325 ns) and hold (+0.014 ns) but failed on
the same unannotated drivers. Both misses stand in ``signoff/pending``.

Second top run
--------------

With the crossings and the channel's LEF mended, and the six remaining
misses listed in ``signoff/pending``, a second whole run of the command on
the same top layout gave::

    SIGNOFF OPEN tullow_exc (not signed off): 25 passed; open: gatesim, routing, antenna, ir, slack, electrical; not applicable: frozen, rebuilt, faults

Third top layout (not yet through a whole sign-off)
---------------------------------------------------

The commit after 1109316 changes the top's flow again. The rows beside
the channels are cut, which removes the four rail shorts. The sequencer
joins the middle guide beside the clamp-enable gate. Placement repair bounds
the top's wires at 600 um, which puts repeaters on the gap buses. The
routing stage allows the top five antenna rounds (53, 4, 2, 1, then 0
nets). A ``make backend-top THREADS=4`` from an empty build folder took
61 minutes with the channel, and gave 0 overflow (1.68e6 um of wire), 0
router markers and 0 antenna violations. ``signoff run --only`` placement,
macros, grid, routing, antenna, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions passed every group except two:

* slack, with setup at -0.016 ns on one path (``s_axis_tdest[1]`` to
  ``u_ingress/beat_user[2]``), which the new gap repeaters cost;
* electrical, with ``u_summer/backoff[*]/Q`` loaded up to 382.5 fF
  against 300.

Hold was +0.155 ns at the fast corner. DRC, LVS, IR drop, power, gate-level
simulation, crossings and the project's own scripts were not run on this
layout, so ``signoff/pending`` still describes the e588c10 run. Two RTL
changes would answer the remaining misses: one clamp-enable register for
each channel, and one copy of the back-off register for each clamp bank.

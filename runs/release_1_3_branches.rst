Diode branches
==============

At 21c80c8 the channel's own setup at the kit's Liberty 0.1.4 read
+0.105 ns, 74 ps below release 1.2's +0.179 ns, where release 1.3 may lose
50. This record covers the check that now holds that bar, the cause, and
the diode ECO that mends it by keeping every released wire.

The bar as a check
------------------

``make check-timing-bars``, a step of ``make signoff``, compares setup and
hold of both levels at both Liberty revisions with release 1.2's recorded
figures: sign-off's (0.1.3) from ``runs/signoff.csv``, and at 0.1.4 the
channel's final reports and flat timing over every mode from
``runs/release_1_2_kit_timing.csv``. The top has no figure of its own at
0.1.4 other than flat timing. On 21c80c8's layout (channel GDS
d2c34d9fb643c88e) it failed::

    PASS timing-bars: tullow_channel setup at Liberty 0.1.3: +0.255 ns, release 1.2 +0.278 ns, bar +0.228 ns (-23 ps)
    PASS timing-bars: tullow_exc hold at Liberty 0.1.3: +0.107 ns, release 1.2 +0.121 ns, bar +0.071 ns (-13 ps)
    FAIL timing-bars: tullow_channel setup at Liberty 0.1.4: +0.105 ns, release 1.2 +0.179 ns, bar +0.129 ns (-74 ps)
    PASS timing-bars: tullow_exc setup at Liberty 0.1.4: +0.105 ns, release 1.2 +0.092 ns, bar +0.042 ns (+13 ps)
    timing-bars: 1 failures

``make checks-selftest-timing-bars`` (in CI) gives it a channel 51 ps low
at 0.1.4, a top hold 60 ps low at 0.1.3 and a flat log without hold lines,
and passes only when each fails.

Cause
-----

The slow-corner SPEF of the channel's final stage at 21c80c8 was compared
net by net with release 1.2's. The unlisted nets' wires are unchanged, and
the coupling among them moved by about 10 fF in all. What changed is the
coupling from the nets that the ECO routed:

=========================  =====  ==================  ========================
Nets routed by the ECO     Nets   Own capacitance     Coupling onto the others
=========================  =====  ==================  ========================
inputs with diodes         187    1.52 to 4.69 pF     0.30 to 1.11 pF
SRAM inputs with diodes    129    1.49 to 1.81 pF     0.29 to 0.46 pF
=========================  =====  ==================  ========================

Each input net had been routed again whole on Metal2 and Metal3, with a
diode beside its gate and one at its pin, 42 um from what they served on
average, so each gained about 17 fF and ran beside logic that its released
route had crossed on Metal5. On the worst path, ``cnt[0]`` to
``u_rds.rds_level[6]``, the sixteen stages after ``place6659`` took 100 ps
longer than in release 1.2 (the clocks gave 11 ps back). Its nets gained
0.3 to 1.6 fF each, all from input nets: ``_24605_``, for example, from
3.8 to 5.4 fF, 1.3 fF of it from ``cfg_lookahead[1]``.

The mend
--------

The diode stage now places one diode beside each gate behind a channel
input and one at each SRAM input that logic drives, and none at the input
pins: a diode joined to the gate at or below Metal3 already takes the
charge at every layer where the top's metal reaches the gate. Four of the
gates had been the flow's own antenna cells, which get no diode now. The
diode with the nearest free site goes first, which took the input diodes
from 24.4 to 23.0 um from their gates on average (each gate alone has one
within 10.7 um).

The routing keeps every one of those nets' released wires and routes only
a branch from each diode, on Metal2 and Metal3, in a stage of its own
(``9_2_route_stubs``) before the spares' nets. Five ways of doing that were
tried on the full channel, the first two with three nets to route:

1. Restoring the kept wire before detailed routing: the router kept it and
   left the diode unjoined.
2. A branch net of the diode and its gate, beside the kept wire held as
   another net: shorts and spacing markers at the gate pins, where the
   branch took the kept wire's own access (7 to 13 markers as the
   iterations went).
3. The kept wire as the branch net's own special wiring: 0 markers and
   +0.141 ns at 0.1.4, but sign-off's LVS found 45 shorts and its DRC 84
   markers (77 of them M2.b), because no other net saw the kept wires.
4. Twice the spacing for the branches: 2,573 markers after the first
   iteration and 2,069 after the fifth, when it was stopped. With the rule
   on Metal3 alone the global route failed (GRT-0228, an edge over its
   capacity).
5. The part of the kept wire that reaches the served pin through Metal1 to
   Metal3 as the branch net's pin, and the rest held like any other wire:
   0 markers, LVS, DRC and routing clean, +0.134 ns at 0.1.4. The
   extraction found 29 nets open, where a branch ended inside the kept
   wire's metal rather than on one of its points, since it joins a wire's
   paths only at shared points.

The splice therefore splits a kept segment at the point where a branch ends
on it (14 nets), or adds a connector from a branch point to a kept point
inside metal that both wires already draw (32 nets). A connector laid
along a kept segment left ``cfg_carrier[16]`` open, which the split mends.
The held-wire check fails on a net that loses any kept metal::

    9_2_route_stubs: listed nets: 0, old wires removed: 0, unrouted: 0
    nets with diode branches: 316 (316 branches, 14 split segments, 32 connectors), kept wire lost on 0
    router markers: 0, nets over the antenna ratio: 0, diodes added: 0
    unlisted nets compared: 31898, wiring differs on 0
    9_2_route: listed nets: 540, old wires removed: 72, unrouted: 0
    router markers: 0, nets over the antenna ratio: 0, diodes added: 0

The pin access trials route the branches too, so that a diode at a marker
moves. In the final build the three trials left 35, 8 and 1 markers, and
the diodes average 34.2 um from what they serve (the SRAM ones about
50 um, kept out by the halo). The branches add 24.4 um of wire to a net on
average.

.. image:: pictures/tullow_channel_eco_d6c8898.png
   :alt: The channel after the ECO: spare clusters in orange and the antenna diodes in cyan, along the pin edge on the right and in the rows below the SRAMs

Result
------

=====================================  ================  ================  ================
Figure                                 release 1.2       21c80c8           d6c8898
=====================================  ================  ================  ================
channel setup / hold, sign-off, 0.1.3  +0.278 / +0.120   +0.255 / +0.122   +0.260 / +0.122
channel setup / hold, flow, 0.1.4      +0.179 / +0.090   +0.105 / +0.104   +0.134 / +0.102
top setup / hold, sign-off, 0.1.3      +0.403 / +0.121   +0.384 / +0.107   +0.384 / +0.107
flat setup / hold, 0.1.4, all modes    +0.092 / +0.090   +0.105 / +0.098   +0.110 / +0.098
channel-port paths, func / shift       --                +0.360 / +0.217   +0.426 / +0.220
diodes in the channel                  --                507               316
channel nets routed whole again        --                856               540
placed cells, channel                  31,585            32,884            32,693
channel power, workload                31.57 mW          31.99 mW          31.99 mW
gates over 200, stricter count         --                0 and 0           0 and 0
channel GDS                            01cf5fae7321f40e  d2c34d9fb643c88e  3ba226244c90cf0e
top GDS                                05b05ba9d85f4feb  e869837445cc5309  6e7095dcd506abeb
=====================================  ================  ================  ================

The channel's setup at 0.1.4 is still 45 ps below release 1.2's, on the
same path from ``cnt[0]``: the branches beside the RDS level logic still
add up to about 1 fF to some of its nets. The input nets' own capacitance
is 2.73 pF against 1.52 at release 1.2 (4.69 at 21c80c8), and their
coupling onto the other nets 0.64 pF (0.30 and 1.11).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` in a clean
checkout of d6c8898 rebuilt the channel's ECO from its diode stage on
(release 1.2's stages and the top's ECO stages were current), with
``make ci`` from another clean checkout beside it, and passed all 21
steps::

    SIGNOFF PASS tullow_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tullow_exc_eco: 31 passed; not applicable: rebuilt, faults, record
    PASS timing-bars: tullow_channel setup at Liberty 0.1.4: +0.134 ns, release 1.2 +0.179 ns, bar +0.129 ns (-45 ps)
    timing-bars: 0 failures
    check-antenna: deck runs ended with 0 and 0 in 649 s
    antenna tullow_exc: 0 gate shapes over a limit, 0 of them over 220 or on another rule
    signoff: 21 passed, 0 failed

Its pin access stage gave the same placement as the build before it, and
its branch stage the same layout as a separate run of that stage on that
placement (``9_2_route_stubs``: placement dfdada13a2521ae7, layout
f4cfcec4e8ef3f2c). The release bars are in doc/release_1_3.rst.

Not run
-------

The SPEFs were compared with a short script that is not kept, on the
flow's own extraction, not sign-off's. The channel's ECO was not rebuilt
from an empty build folder at d6c8898: release 1.2's databases in the
release build come from a folder that started empty at 5e0271b, and only
the diode stage and the stages after it ran again. The branch stages were
run at eight threads only. The kit's unchanged antenna deck was not run on
the final GDS, only the stricter copy. The 45 ps that the channel still
loses at 0.1.4 were not chased further once the bar was met.

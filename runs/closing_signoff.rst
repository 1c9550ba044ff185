Closing sign-off runs
=====================

Two whole ``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` runs,
each from an empty build folder: the first at commit 31307c0, and the second
at 17bf237 with the ECO changes that the first one called for. Both rebuilt
both levels to GDS, ran the ``signoff`` command on each, and then the
project's own scripts. The first took 90 minutes on a shared machine.

Trial ahead of the runs
-----------------------

The channel built from the new synthesis (names and the shared adder
modules, c9592fb) missed setup after its ECO::

    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.28325 ns (at least 0), _27711_/Q to _27630_/D; 3 of 5225 endpoints miss

The ECO had seen -0.12 ns on nominal wires and stopped at its 0.05 ns
margin, while sign-off reads the slow corner at 1.12 times the extracted
capacitance. The worst stage was an ``o21ai_1`` driving 75 fF at 1.14 ns of
slew, which the kit offers in no larger size, so upsizing alone could not
mend it. flow/eco.tcl now reads each corner at sign-off's scale and puts a
buffer after such a stage when that helps the endpoint (03d33da). On the same
routed channel the ECO went from -0.469 to +0.101 ns in its own estimate, and
sign-off's timing groups then read setup +0.151 ns and hold +0.033 ns.

First run (31307c0)
-------------------

::

    signoff: backend pass
    signoff: signoff-channel FAILED
    signoff: signoff-top FAILED
    signoff: flat-timing FAILED
    signoff: 10 passed, 3 failed

The channel failed two items::

    FAIL  antenna   fail nets: 1 nets break an antenna rule: cfg_level[14] on Metal2 at hold10627/A (ratio 210.37, at most 200.00)
    FAIL  slack     fail setup/func/slow_1p08V_125C: -0.023266 ns (at least 0),
                    u_multiplex.add_same$_DFF_PN0_/Q to u_multiplex.acc[33]$_DFFE_PN0P_/D; 1 of 5225 endpoints miss

The path is the multiplex accumulator's carry, a chain of 27 ``nand3_1``
cells that synthesis mapped as a ripple. No stage of it has a larger size,
and its capture register is clocked 0.22 ns before its launch register
(0.15 ns of that comes back as reconvergence pessimism). The ECO brought it
to +0.026 ns in its own estimate, and the new global and detailed route after
the ECO took about 0.05 ns back. Its loop also ended at that first path with
nothing left to try, so paths behind it were never looked at. The antenna
net is a hold buffer's input, which the flow's own check at a 10% margin
read as clean.

The top failed only on electrical items and on the channel's verdict::

    FAIL  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_summer/g_lane[2].sum[0]$_DFF_PN0_/Q 310.3 fF (at most 300)
    FAIL  clocks      fail slew/func/typ_1p20V_25C: 180.27 ps (at most 150), u_dac_stage/dac_data[0]$_DFF_PN0_/CLK; 1 of 2007 pins over
    FAIL  levels      fail tullow_channel: build/signoff/tullow_channel/report.json says FAIL

Every other group passed, setup +0.143 ns and hold +0.142 ns among them,
gate-level simulation from every start, DRC, LVS, antennas, routing and
IR. Flat timing annotated every loaded driver (none without parasitics, from
2,016 a channel) and failed setup on the same accumulator path, at -0.278
ns, because it reads the kit's cell Liberty (revision 0.1.4), which is
slower on that chain than the copy that ``signoff`` reads (revision 0.1.3).
Every path through a channel port had at least +0.598 ns in flat timing.

Fixes for the second run (17bf237): the ECO loop marks a path with no stage
left and goes on to the next, and lets a cell that kept an upsize grow
again; the channel's antenna repair aims at 80% of the limit instead of 90%.
On the first run's routed channel the ECO then made 29 upsizes and 21
buffers, against 21 and 13, and the accumulator path stayed at +0.026 ns in
its estimate, so the setup miss was not expected to close.

Second run (17bf237), the closing run
-------------------------------------

::

    signoff: signoff-channel FAILED
    signoff: signoff-top FAILED
    signoff: flat-timing FAILED
    signoff: 10 passed, 3 failed
    real    93m28.485s

The channel's antenna net is gone, and its setup miss stayed, 5 ps worse::

    FAIL  slack   fail setup/func/slow_1p08V_125C: -0.028571 ns (at least 0),
                  u_multiplex.add_same$_DFF_PN0_/Q to u_multiplex.acc[33]$_DFFE_PN0P_/D; 1 of 5225 endpoints miss
    SIGNOFF FAIL tullow_channel (not signed off): 28 passed; failed: slack

The top's layout came out differently behind the changed ECO, and the path
across the east gap into the DAC register now misses::

    FAIL  slack   fail setup/func/slow_1p08V_125C: -0.11861 ns (at least 0),
                  u_summer/clip_data[47]$_DFF_PN0_/Q to u_dac_stage/dac_data[33]$_DFF_PN0_/D; 1 of 4764 endpoints miss
    FAIL  clocks  fail slew/func/typ_1p20V_25C: 158.31 ps (at most 150), u_dac_stage/dac_data[0]$_DFF_PN0_/CLK; 1 of 2007 pins over
    FAIL  levels  fail tullow_channel: build/signoff/tullow_channel/report.json says FAIL
    SIGNOFF FAIL tullow_exc (not signed off): 27 passed; failed: slack, clocks, levels

On that path the clip select's last gate, an ``o21ai_1``, drives 156 fF of
gap wire at 2.33 ns of slew (1.87 ns of delay) into a buffer beside the DAC
register. The kit has no larger ``o21ai``, and the top's ECO only upsizes;
the channel's ECO would have put a buffer after that gate. The load that
failed in the first run (310.3 fF on a summer register) is within its limit
here. The DAC register's clock leaf still breaks the 150 ps bound at the
typical corner, which the ECO does not look at.

Flat timing annotated every loaded driver at both corners and failed setup
on the same two paths, read with the kit's Liberty: -0.290 ns into the DAC
register and -0.283 ns in each channel's accumulator. Every path through a
channel port had at least +0.666 ns of setup; hold was +0.024 ns at the fast
corner. The project's other scripts passed: check-layout (channel 57.6%,
gaps 37.80 um, spine 46.9%), check-ir, check-upf (1,148 clamps, 16
strategies), clock-report, sim-four-state, sim-scan (19 of 19 chains exact)
and sim-standby (no unknown on ``dac_*`` or ``apb_prdata`` in 13,965 cycles,
94 cycles from power-good to the first valid sample, every station bit-exact
after both power-ups), and ``make handoff`` wrote its folder.

============================  ==========================  ==========================
Figure                        31307c0                     17bf237
============================  ==========================  ==========================
channel setup (slow)          -0.023 ns                   -0.029 ns
channel hold (fast)           +0.056 ns                   +0.043 ns
channel antenna nets          1                           0
channel cells placed          32,229                      32,236
top setup (slow)              +0.143 ns                   -0.119 ns
top hold (fast)               +0.142 ns                   +0.130 ns
top electrical misses         1 load, 1 clock slew        1 clock slew
top cells placed              14,049                      14,038
IR VDD / VDD_CH / VSS, top    0.639 / 0.510 / 0.808%      0.637 / 0.510 / 0.805%
IR whole path VSS             1.258%                      1.255%
flat setup / hold             -0.278 / +0.030 ns          -0.290 / +0.024 ns
own scripts                   10 of 13 steps pass         10 of 13 steps pass
============================  ==========================  ==========================

Not done for lack of time: a third run. The causes point at the next
fixes, which are untried: the ECO's buffering and sign-off capacitance
scale on the top too, with its clock-slew bound at every corner, and, for
the channel, the accumulator's add through the shared prefix adder (an RTL
change with this miss as its reason), since no ECO reaches a ripple of cells
that have no larger size.

The release bars (``signoff run --release``) were run on both levels of
this build; their verdicts are in the release note.

Closing sign-off runs
=====================

Whole ``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` runs, each
from an empty build folder in a clean checkout: the first at commit 31307c0,
the second at 17bf237 with the ECO changes that the first one called for,
a third at 07df126 and the closing run at 182ab14, with the fixes and the
partial runs between them described below. Both rebuilt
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

Not done in that session: a third run. The causes point at the next
fixes, which are untried: the ECO's buffering and sign-off capacitance
scale on the top too, with its clock-slew bound at every corner, and, for
the channel, the accumulator's add through the shared prefix adder (an RTL
change with this miss as its reason), since no ECO reaches a ripple of cells
that have no larger size.

The release bars (``signoff run --release``) were run on both levels of
this build; their verdicts are in the release note.

Third run (07df126)
-------------------

The fixes from the causes above: the multiplex accumulator adds through the
shared prefix adder (007e8a5, an RTL change with the channel's -0.029 ns as
its reason), and the top's ECO reads each corner at sign-off's capacitance
scale and may buffer a stage that has no larger size, with a single load
too. The channel grew by one row, to 1,380.96 x 763.56 um, so its IR
sources moved to the straps' new north ends.

The channel met timing, setup +0.039 ns at the slow corner and hold
+0.050 ns at the fast one, and failed only on its pending row::

    FAIL  slack        42 of 43 items passed, 50 s
            fail pending/*: nothing fails under the pending row tullow_channel:slack: remove the row
    SIGNOFF FAIL tullow_channel (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's ECO stopped at its first buffer::

    clock slew: 2 pins of clknet_1_1_1_channel_clk still over, sg13g2_buf_4 eco_clock_0 at 1584.24 1356.6
    [ERROR EST-0104] inconsistent parasitics state

That buffer came from a pass added for the DAC register's clock pin (158.31
ps at 17bf237), which put a buffer on the channels' clock net. The ECO read
the DAC register's clock pins at 68 ps at the slow corner, so that pass
could not have reached the sign-off figure either, and it was taken out
(2b34c01). Every later step of the run failed behind the top's back end.

Runs on that build folder (2b34c01 to eb2470e)
----------------------------------------------

The top was then rebuilt in the same build folder, not from an empty one,
by ``make backend-top THREADS=8`` after each change, and judged by
``signoff run signoff/tullow_exc.toml``:

- At 2b34c01 the ECO stopped again with EST-0104, now at its first setup
  buffer after the clock-pin resizes. In a short session on the same routed
  database, ``insert_buffer`` ran when no resize came before it and failed
  after any ``replace_cell``; one buffer inserted and removed before the
  first edit avoided the error. The channel's ECO never met it, because its
  hold cells go in first. flow/eco.tcl now does that at a level that resizes
  clock-pin or loaded drivers (eb2470e).
- At eb2470e the ECO ran through: 7 upsizes and 22 buffers, setup from
  -0.722 ns to +0.255 ns in its own estimate. ``signoff`` on the result
  (26 groups passed, DRC and LVS among them) failed setup at -0.184 ns::

      fail setup/func/slow_1p08V_125C: -0.18377 ns (at least 0),
           u_summer/clip_data[31]$_DFF_PN0_/Q to u_dac_stage/dac_data[23]$_DFF_PN0_/D; 1 of 4764 endpoints miss

  On that path the clip select's ``o21ai_1`` drove 107 fF at sign-off,
  against 63 fF in the ECO's database: the new route after the ECO had
  lengthened its gap wire, and the path went from +0.120 ns in the ECO to
  -0.184 ns. The clocks group passed, with the worst clock pin at 67.3 ps,
  so the earlier clock-slew miss did not recur; its pending row was stale.

The fix at the cause (182ab14): the top's ECO puts a buffer beside every
gate of drive 1 that has no larger size and drives more than 40 fF, before
its setup loop, whatever the slack, and keeps it unless the worst setup
slack through the gate gets worse. On the routed database of eb2470e it
buffered all 102 such gates (most of them the clip select's ``o21ai_1``
cells), and the ECO's estimate ended at +0.240 ns.

Antenna trial at the channel pins
---------------------------------

flow/antenna_trial.tcl routes the top's clock-tree database of 07df126
globally without the diodes that the flow puts at the channel pins, and
checks antennas before and after ``repair_antennas`` (run with
``OUT=<top folder> LEVEL=tullow_exc THREADS=4 TRIAL=<folder> openroad -exit
flow/antenna_trial.tcl``)::

    channel pin nets: 1148
    global routes without block diodes: 106 nets break a rule, 35 of them at a channel pin
    after repair_antennas: 55 diodes, 14 of them on channel pin nets; 0 nets break a rule

With the antenna areas that the channel's abstract now carries, the repair
would need 55 diodes, 14 of them on channel nets, instead of 1,152 at the
channel pins and the repair's own. The check is on global routes only; the
detailed route and its antenna rounds were not run without the diodes. The
flow keeps the diodes at every channel pin.

Closing run (182ab14)
---------------------

``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` from an empty
build folder in a clean checkout of 182ab14, 76.5 minutes::

    SIGNOFF PASS tullow_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tullow_exc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    signoff: flat-timing FAILED, see build/signoff/status/flat-timing.log
    signoff: 12 passed, 1 failed

The channel's build was the same as in the third run (its ECO wrote the same
71 edits: 21 hold cells, 10 SRAM pin buffers, 27 upsizes and 13 buffers).
The top's routed database extracted at -0.571 ns; its ECO primed the
session, upsized 2 clock-pin drivers and 3 loaded drivers, buffered the 102
weak gates and added 1 setup buffer, +0.201 ns in its own estimate, and the
new route after it had 0 router markers and 0 antenna violations. At
sign-off::

    tullow_channel  setup/func/slow_1p08V_125C: 0.039011 ns, u_limiter.delayed_valid$_DFFE_PN0P_/Q to u_limiter.remainder[0]$_DFFE_PN0P_/D
    tullow_channel  hold/func/fast_1p32V_m40C: 0.050394 ns, u_ingest.frame_data[3]$_DFFE_PN0P_/Q to u_audio_buffer.u_sram.u_macro/A_DIN[3]
    tullow_exc      setup/func/slow_1p08V_125C: 0.33093 ns, u_summer/clip_data[15]$_DFF_PN0_/Q to u_dac_stage/dac_data[9]$_DFF_PN0_/D
    tullow_exc      hold/func/fast_1p32V_m40C: 0.1319 ns, u_summer/attack_step[59]$_DFF_PN0_/Q to u_summer/g_lane[1].in1[9]$_DFF_PN0_/SCD
    tullow_exc      clocks slew/func/typ_1p20V_25C: 63.294 ps (at most 150), u_status_capture/captured_levels[26]$_DFFE_PN0P_/CLK; 0 of 2007 pins over

The release bars, run on that build into folders of their own::

    SIGNOFF PASS tullow_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tullow_exc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The project's scripts: check-layout (channel 57.5%, gaps 37.80 um, spine
46.8%), check-ir (whole path VSS 1.250%, VDD_CH 0.891%, VDD 0.650% against
1.6%), check-upf (16 strategies, 1,148 clamps), clock-report, sim-four-state,
sim-scan (19 of 19 chains exact), sim-standby (no unknown on ``dac_*`` or
``apb_prdata`` in 13,965 cycles, ``dac_valid`` 94 cycles after power-good,
each station's first non-zero sample 803 cycles after it at both power-ups,
every station bit-exact) and the hand-off passed. Flat timing failed setup
in func and standby::

    FAIL setup: func slow: WNS -0.204 ns, TNS -10.659 ns
    NOTE setup func slow: worst path through a channel port 0.805 ns
    PASS hold: func fast: WNS 0.031 ns, TNS 0.000 ns

The worst path is the one that sign-off meets by 0.039 ns, in each of the
four channels. The same flat run (func mode, the same netlists and joined
SPEF), repeated with a copy of flow/kit.tcl that points at the cell Liberty
that ``signoff`` reads (the flow scripts' platform, revision 0.1.3) instead
of the kit's (revision 0.1.4), gave::

    PASS setup: func slow: WNS 0.039 ns, TNS 0.000 ns
    NOTE setup func slow: worst path through a channel port 0.915 ns
    PASS hold: func fast: WNS 0.052 ns, TNS 0.000 ns

So the whole difference between flat timing and sign-off is the Liberty
revision. The project's scripts keep reading the kit's Liberty, and the miss
stays open in ``signoff/pending``. The other modes of that repeat were not
run.

============================  ==========================  ==========================
Figure                        17bf237                     182ab14
============================  ==========================  ==========================
channel setup (slow)          -0.029 ns                   +0.039 ns
channel hold (fast)           +0.043 ns                   +0.050 ns
channel cells placed          32,236                      32,599
channel die                   1,380.96 x 759.78 um        1,380.96 x 763.56 um
top setup (slow)              -0.119 ns                   +0.331 ns
top hold (fast)               +0.130 ns                   +0.132 ns
top worst clock pin (typ)     158.31 ps                   63.29 ps
top cells placed              14,038                      14,138
IR VDD / VDD_CH / VSS, top    0.637 / 0.510 / 0.805%      0.650 / 0.520 / 0.824%
IR whole path VSS             1.255%                      1.250%
flat setup / hold             -0.290 / +0.024 ns          -0.204 / +0.031 ns
verdicts                      FAIL, FAIL                  PASS, PASS
own scripts                   10 of 13 steps pass         12 of 13 steps pass
============================  ==========================  ==========================

The two levels agree on the paths through the channel ports. An OpenSTA
session on the closing run's top netlist with the channels as their timing
views, sign-off's top SPEF, the kit's Liberty and the func SDC gave the
worst setup through a channel port as +0.803 ns (into ``u_ch2/cfg_level[2]``)
and the worst hold as +0.194 ns (``u_ch3/cfg_level[7]``); flat timing gave
+0.805 ns on the same register into ``u_ch2`` and +0.189 ns, and for
``u_ch1`` +0.822 against +0.827 ns: within 5 ps. That session was run by
hand and is not one of the project's scripts.

Final top layout and the drop maps of this run: runs/pictures/ (files named
``*_182ab14.png``).

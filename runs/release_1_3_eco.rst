Release 1.3 ECO runs
====================

Release 1.3 adds the DAC format (CTRL bit 1, DAC_FORMAT), ID 0x544C_5802
and spare cells at both levels as ECOs on release 1.2's routed databases.
Every figure below comes from the release run at 8fa150a unless another
run is named.

Function
--------

``eco/dac_format/rtl.patch`` keeps the DAC register in two's complement
and puts one XOR a lane between each sign bit and its output buffer, driven
by a ``clk``-side format register beside the DAC register that ``presetn``
clears through a synchronizer of its own and ``rst_n`` never clears
(review finding E3). ``flow/eco_dac_format.tcl`` patches the top's routed
database with 45 cells (4 flops, the 4 XORs, 27 gates at the D pins of
``read_data[1:0]``, ``transfer_data[1:0]`` and the two format registers,
a tie and 10 ``buf_4`` on the three long nets to the east gap) and changes
91 nets. Sign-off's equiv check against the synthesis of the patched RTL
passed (6 of 6 items). The patched bench is described in
``runs/eco_dac_format_bench.rst``, and passed all 13 runs on the patched
RTL and, in sign-off's gate simulation, on the synthesized and final
netlists from four start states.

Spares
------

``flow/eco_spares.tcl`` placed 36 clusters at each level in free sites
without moving any cell of the start::

    Spare cells of tullow_channel, from build/flow/tullow_channel/8_final.odb
    36 clusters on a pitch of 150 um, 756 cells, 8752.7 um2
    cell area 434300 um2 before, spares 2.02% of it
    utilisation of the core, blocks included: 56.78% before, 57.63% after
    cells of the start that moved or went: 0 of 31588

    Spare cells of tullow_exc, from build/eco/flow/tullow_exc/9_0_function.odb
    36 clusters on a pitch of 150 um, 596 cells, 6771.3 um2
    cell area 251287 um2 before, spares 2.69% of it
    cells of the start that moved or went: 0 of 14147

The shares are above the planned 1.5% and 2%, because every spare has a
tie cell of its own. With one tie for each cluster the first held route
stalled at 31 (channel) and 45 (top) Metal2 shorts on the cluster tie nets
and on functional scan hops. The spare flops go into the chains in runs,
row by row, so that each run changes only one net of release 1.2. The
channel has 36 spare flops on ``clk``, and the top 16 on ``clk`` and 12 on
``pclk``, each on a leaf buffer of its own (``clkbuf_spare_cNN_0``) or a
leaf with room under the fanout limit.

``make spare-report`` on the final databases::

    spare report tullow_channel: PASS, 756 of 756 spares present in 36 clusters, 0 failures
    worst register-to-cluster distance 146.3 um, from g_lane\[1\].u_sine_lane.second_x\[8\]$_DFF_PN0_
      to c20 (2550 registers, 36 of 36 clusters with a free flop, multiplexer and XOR)
    spare report tullow_exc: PASS, 596 of 596 spares present in 36 clusters, 0 failures
    worst register-to-cluster distance 196.2 um, from u_apb_regs/g_station\[0\].carrier\[22\]$_DFFE_PN0P_
      to c03 (2011 registers, 19 of 36 clusters with a free flop, multiplexer and XOR)

The top's gap clusters hold the long-wire mix (two ``buf_4``, an inverter,
a NAND and a NOR), so only 19 of its 36 clusters have a flop, multiplexer
and XOR. ``make spare-power`` takes each spare's share from sign-off's
per-instance power on the workload at the typical corner::

    spare power tullow_channel: 0.3639 mW of the level's own cells' 31.983 mW (1.138%), 792 instances, 36 flops
    spare power tullow_exc: 0.2062 mW of the level's own cells' 19.398 mW (1.063%), 618 instances, 28 flops

Almost all of it is the spare flops' clock pins and their leaf buffers.
Both reports, with every cluster's cells and each spare flop's leaf and
chain, are in ``runs/spares/``.

Held-wire route
---------------

``flow/eco_route_held.tcl`` routes the listed nets in a scratch session
from DEF with every other net held as special wiring
(``runs/eco_held_route_trial.rst``), and ``flow/eco_access.tcl`` first moves
each new cell whose Metal1 pins the held Metal2 covers, then runs three
six-iteration trial routes and moves the new cells at each trial's
markers. The first full attempt (87ce4fa) ended with 4 top markers and a
crash in the channel's splice (``dbWireDecoder::getRule``). The splice no
longer reads path rules, and a cell moved at a marker keeps its pins clear
of the marker's column (1193127). In the release run:

=======================================  ==================  ==================
Figure                                   channel             top
=======================================  ==================  ==================
trial route markers, rounds 1, 2, 3      30, 7, 0            65, 19, 5
nets routed (with old wires removed)     540 (72)            497 (90)
router markers, antenna violations       0, 0                0, 0
diodes added                             0                   3
unlisted nets compared, wiring differs   31,674, 0           13,218, 0
stage run time, 8 threads                124 s               232 s
=======================================  ==================  ==================

Sign-off's ``frozen`` check against release 1.2's routed database of each
level gave:

======================  ==========  ==========
Figure                  channel     top
======================  ==========  ==========
cells_added             792         663
cells_removed           0           0
cells_resized           0           0
cells_moved             0           0
nets_rerouted           540         497
======================  ==========  ==========

The channel's 792 are its 756 spares and 36 clock leaf buffers, and the
top's 663 are its 596 spares, 22 clock leaf buffers and the 45 cells of
the function. The check leaves physical cells out, so the 3 diodes of the
top's route do not count. Neither configuration lists
anything under ``except``.

Timing against release 1.2
--------------------------

The bar is 50 ps below release 1.2 at each Liberty revision.

=====================================  ===============  ===============  ============
Figure                                 release 1.2      release 1.3      bar
=====================================  ===============  ===============  ============
channel setup / hold, sign-off, 0.1.3  +0.278 / +0.120  +0.265 / +0.122  +0.228 / +0.070
channel setup / hold, flow, 0.1.4      +0.179 / +0.090  +0.167 / +0.096  +0.129 / +0.040
top setup / hold, sign-off, 0.1.3      +0.403 / +0.121  +0.385 / +0.107  +0.353 / +0.071
flat setup / hold, 0.1.4, all modes    +0.092 / +0.090  +0.112 / +0.096  +0.042 / +0.040
flat setup, shift                      --               +0.224           --
=====================================  ===============  ===============  ============

The top's worst setup path is still the ``s_axis_tvalid`` input into
``u_ingress/station_valid[3]``. The DAC bus meets its 3.6 ns output delay
by 1.566 ns at the slow corner (``dac_data[1]``), and the new path from the
format register through the XOR to ``dac_data[63]`` by 2.001 ns.

Sign-off, checks and simulations
--------------------------------

The release run took three attempts, each from an empty build folder.
The first, at 6625b76, built release 1.2 and the channel's ECO, and the
top's ECO then stopped in its first trial route::

    Error: eco_route_held.tcl, 231 missing input file build/eco/flow/tullow_channel/tullow_channel.lef

The trial routes of pin access read the channel's abstract, which make
copied into the ECO folder only ahead of the full route. In the working
build it was there from earlier runs. The pin access stage now waits for
it (c78d149). The build of c78d149 passed every step but the hand-off::

    handoff: missing input build/sim/standby/run/standby.log

The ECO's checks took release 1.2's standby folder, which an ECO build
never makes, so a working build that had it would have handed off release
1.2's standby run. The hand-off now takes the ECO's run at DAC_FORMAT 1
(8fa150a). Both fixes change only make's rules, so no stage input changed,
and the databases of all three attempts have the same sums.

The release run at 8fa150a, with ``RECORD=--record``, passed all 19
steps in 104 minutes, with other builds beside it for the first half::

    SIGNOFF PASS tullow_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tullow_exc_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: 19 passed, 0 failed

Release 1.2's stages of both levels gave its GDS (channel
01cf5fae7321f40e, top 05b05ba9d85f4feb), and the ECO's GDS are channel
9c5c5fd4218ace84 and top 46de0aec63fd9231. The top's frozen check, timing,
power and IR read the ECO'd channel through its own views, and its
``levels`` check passed on the channel's recorded run. From a clean
checkout of 59fc85b, which holds the recorded figures, on the same build::

    signoff run signoff/tullow_channel_eco.toml --release --out build/signoff/rel_channel_eco
    SIGNOFF PASS tullow_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/tullow_exc_eco.toml --release --out build/signoff/rel_exc_eco
    SIGNOFF PASS tullow_exc_eco: 32 passed; not applicable: rebuilt, faults

A second build from an empty folder (``make eco`` started at 6625b76,
finished at c78d149 after the same stop, and ``make backend-top``) gave
the same netlist, placement and layout sums at every stage of both levels,
release 1.2's GDS (channel 01cf5fae7321f40e, top 05b05ba9d85f4feb) and the
ECO's GDS (channel 9c5c5fd4218ace84, top 46de0aec63fd9231).

``make sim-scan`` on the ECO's final netlists shifted every chain with
exactly its reported length: the top's chains 0, 1 and 2 hold 705, 687 and
647 flops (release 1.2: 686, 687 and 634) and each channel's 673, 637, 638
and 638 (637 or 638), with the spare flops' tied resets modelled as
unknown from reset. ``make sim-standby`` ran on the final netlists at each
format::

    standby: DAC_FORMAT 0, 0000000000000000 in 5791 cycles with dac_valid low, 5603 of them with VDD_CH off
    standby: DAC_FORMAT 1, 8000800080008000 in 5791 cycles with dac_valid low, 5603 of them with VDD_CH off

Both runs had no unknown cycle on ``dac_data``, ``dac_valid`` or
``apb_prdata``, ``dac_valid`` rose 94 cycles after power-good and each
station's first valid sample came 803 cycles after it, bit-exact after
each power-up, as in release 1.2.

Pictures
--------

``make eco-pictures`` draws each ECO'd level with the spares and their
clock leaf buffers in orange and the function's cells in magenta
(``runs/pictures/tullow_channel_eco_8fa150a.png``,
``runs/pictures/tullow_exc_eco_8fa150a.png``).

Not run
-------

The channel ECO's flow report at 0.1.4 exists for the channel only; the
top has no flow timing report after its ECO, and flat timing stands for it
at 0.1.4. The spare cells have not been used by a trial metal-only change,
so the claim that a fix needs only metal rests on the spare report's
checks (ties, leaves, chains) and has not been exercised.

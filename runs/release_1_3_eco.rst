Release 1.3 ECO runs (in progress)
==================================

Release 1.3 adds the DAC format (CTRL bit 1, DAC_FORMAT) and spare cells at
both levels as ECOs on release 1.2's routed databases. These runs were made
in a working build that holds release 1.2's databases with its stage
fingerprints (copied from the release 1.2 run and checked against their
stamps), at four to six threads. The ECO databases are not final, and
neither ECO configuration has been through a whole sign-off run.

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
91 nets. No cell of release 1.2 moves or goes. Sign-off's equiv check
against the synthesis of the patched RTL passed (6 of 6 items, 4 s), and a
placement estimate gave the DAC bus +1.96 ns against its 3.6 ns budget and
the format register's recovery +4.14 ns at the slow corner.

The patched bench (``runs/eco_dac_format_bench.rst``) passed all 13 runs
on the patched RTL, and sign-off's lock, design, bench and mutants groups
passed on both ECO configurations: top 28 of 30 and 18 of 20, channel 26 of
30 and 18 of 20; coverage top 98.81% lines and 98.37% branches, channel
98.46% and 97.96%. The four-state simulation of the patched RTL passed.

Spares
------

``flow/eco_spares.tcl`` placed 36 clusters at each level in free sites
without moving any cell of the start (0 of 31,588 and 0 of 14,147 moved):

=========================  =====================  =====================
Figure                     channel                top
=========================  =====================  =====================
spare cells, area          756, 8,753 um2         596, 6,771 um2
share of the cell area     2.02%                  2.69%
utilization                56.78 -> 57.63%        (blocks included)
spare flops                36 on clk              16 on clk, 12 on pclk
nets to route              540                    498 (function included)
=========================  =====================  =====================

The shares are above the 1.5% and 2% asked for, because every gate now has
a tie of its own beside it. With one tie for each cluster the first held
route stalled at 31 (channel) and 45 (top) Metal2 shorts on the cluster tie
nets and on functional scan hops. The spare flops now go into the chains in
runs, row by row, so that each run changes only one net of release 1.2.

Held-wire route
---------------

``flow/eco_route_held.tcl`` routes the listed nets in a scratch session
from DEF with every other net held as special wiring
(``runs/eco_held_route_trial.rst``). The first full placement put 77
channel and 142 top cells with a Metal1 pin under held Metal2 on every
track, so ``flow/eco_access.tcl`` moves them to the nearest free site where
a via pad can land clear of held wires and via pads, and then runs three
six-iteration trial routes, moving the cells at each trial's markers:

=====================  ==================  ==================
Markers                channel             top
=====================  ==================  ==================
trial 1, 2, 3          30, 5, 0            65, 18, 6
full route (87ce4fa)    0, no antenna       4 after antenna
=====================  ==================  ==================

The channel's route came out clean, but the stage then crashed while
splicing the wires back::

    Signal 11 received
     2# odb::dbWireDecoder::getRule() const in /usr/local/bin/openroad.bin

most likely on a listed clock trunk net with a non-default rule, which the
trial's nets never had. The top's route was still at 4 Metal2 markers,
which involve release 1.2's cells and so cannot be cleared by moving a new
cell. Both stay open in signoff/pending.

Not run
-------

No final ECO database exists yet, so sign-off's frozen, placement, routing,
antenna, timing, power, IR, DRC and LVS checks, flat timing, the netlist
simulations (``make eco-sim-standby``, ``make eco-sim-scan``), the spare
report on the final databases, the hand-off and the release run were not
run. The second build from an empty folder was not run either.

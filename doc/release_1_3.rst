Release 1.3
===========

Release 1.3 of Tullow-EXC is commit d6c8898. It is release 1.2 (9bc5c20) with
two functional changes, spare cells and antenna diodes, made as ECOs on
release 1.2's routed databases, so that release 1.2's placement, clock
trees and wiring stay as they were closed:

- CTRL bit 1, DAC_FORMAT, selects the DAC bus format. At 0 the bus is two's
  complement, as released. At 1 each lane carries offset binary (bit 15
  inverted), and mid-scale (0x8000) in every cycle in which ``dac_valid``
  is low outside test mode. The interface description gives the register,
  its latency and the outcome of each reset with the format at 1.
- ID reads 0x544C_5802 (release 1.2: 0x544C_5801).
- Spare cells at both levels, in 36 clusters each, so that a later fix can
  be made in the metal layers alone (specification, "Spare cells").
- 316 antenna diodes in the channel, beside every gate behind a channel
  input other than ``clk`` and ``rst_n`` and at every SRAM input that
  logic drives.

Its views replace those of 21c80c8, 7f6503e and 8fa150a. The top's
database is the same as in 7f6503e, and its GDS takes the new channel. The
commits after d6c8898 change only documents, run records, recorded figures
and the help text of make, so the views that ``make eco-check-handoff``
builds at d6c8898 are the views of this release.

The locked RTL and bench stay as released. The change is the patch in
``eco/dac_format/`` that make applies to copies (``make eco-rtl
eco-bench``), and the layout takes it as a scripted ECO on each level's
routed database of release 1.2 (``mk/eco.mk``, results in ``build/eco/``).
Release 1.2's configurations and flow scripts are unchanged, and make still
builds release 1.2's databases from them, with release 1.2's stage sums
and GDS (channel 01cf5fae7321f40e, top 05b05ba9d85f4feb), before the ECOs
start. The ECO configurations are ``signoff/tullow_channel_eco.toml`` and
``signoff/tullow_exc_eco.toml``.

How the ECO was made
--------------------

At the top, ``flow/eco_dac_format.tcl`` makes the smallest edit that
sign-off's equiv check proves equal to the synthesis of the patched RTL. It
adds seven scan flops (DAC_FORMAT in the APB file on ``pclk``, the
``clk``-side format register with its ready, capture and load flags, and
the two stages of the reset synchronizer that clears them on ``presetn``), one gate at the D pin of each register whose
function changes (the read and transfer data bits 0 and 1, and the two
format registers), one XOR a lane between the DAC register's sign bit and
its output buffer, eleven ``buf_4`` on the long nets to the east gap and
to the shadow, and a clock leaf buffer for the flags. No cone of release 1.2 is copied, so the east-gap path from the
summer keeps its buffering (design review, finding E5). The new flops are
stitched into chains of their own clock. ``flow/eco_spares.tcl`` then
places the spare clusters in free sites at both levels. No cell of release
1.2 moves or goes, so neither configuration lists anything under
``except``.

In the channel, ``flow/eco_diodes.tcl`` then places an ``sg13g2_antennanp``
at the nearest free site beside each gate that a channel input drives and
at each SRAM input that logic drives, within the fanout limit of 8, the
diode with the nearest site first. Inputs that reach the clock tree or
asynchronous reset pins keep their released wiring, and SRAM inputs held
by a tie cell, whose diffusion already drives them from the first rows
below the halo, get none. ``make check-antenna`` holds both levels' GDS to
the kit's antenna deck with a diode counted only from the metal that joins
it.

Only the nets that the ECO makes or changes are routed
(``flow/eco_route_held.tcl``). The stage writes the database as DEF, holds
every other net as special wiring in a scratch session, routes the listed
nets with release 1.2's router settings and antenna rounds, and copies
their wiring back. A net with diodes keeps its released wire, and only a
branch from each diode is routed, on Metal2 and Metal3, to the part of the
kept wire that reaches the served pin through those layers and Metal1,
which the scratch session gives the branch as its pin. The splice joins
the branch to the kept wire at a shared point. A check then reads both
databases again and fails on any change to an unlisted net's wire and on
any kept wire that lost metal. Before routing, ``flow/eco_access.tcl``
moves each new cell whose pins the held wires cover to a free site where
the router can reach them, over three short trial routes.

Sign-off
--------

The build folder started empty at 5e0271b, where make built release 1.2's
databases (release 1.2's stage sums and GDS). ``make signoff THREADS=8
SIGNOFF_JOBS=3 RECORD=--record`` in a clean checkout of d6c8898 found
those stages current by their content sums, built the channel's ECO again
from its diode stage on, signed off the ECO configurations and ran the
project's own scripts on the ECO'd design. All 21 steps passed. The
release bars were then run on that build from a clean checkout of 6aa55b1
(d6c8898 with the recorded figures), each into a folder of its own:

=========================================================  ==============================================
Command                                                    Verdict
=========================================================  ==============================================
``signoff run signoff/tullow_channel_eco.toml``            SIGNOFF PASS tullow_channel_eco: 30 passed
``signoff run signoff/tullow_exc_eco.toml``                SIGNOFF PASS tullow_exc_eco: 31 passed
``signoff run signoff/tullow_channel_eco.toml --release``  SIGNOFF PASS tullow_channel_eco: 31 passed
``signoff run signoff/tullow_exc_eco.toml --release``      SIGNOFF PASS tullow_exc_eco: 32 passed
=========================================================  ==============================================

================================  ====================  ========================
Figure                            Channel               Top
================================  ====================  ========================
power, workload, typical corner   31.99 mW (goal 34.0)  147.37 mW (goal 155.0)
spares' share of that power       0.36 mW (1.14%)       0.20 mW (1.03% of 19.43)
setup, sign-off (Liberty 0.1.3)   +0.260 ns (+0.278)    +0.384 ns (+0.403)
hold, sign-off (fast corner)      +0.122 ns (+0.120)    +0.107 ns (+0.121)
setup / hold, flow (0.1.4)        +0.134 / +0.102 ns    --
flat timing, whole block (0.1.4)  setup +0.110 ns       hold +0.098 ns
cells added / moved               1,108 / 0             671 / 0
nets changed                      856                   508
spares, share of cell area        756, 2.02%            596, 2.69%
antenna diodes added              316                   3 (route repair)
gates over 200, stricter count    0                     0
utilization                       57.8%                 --
GDS sum (first 16 of SHA-256)     3ba226244c90cf0e      6e7095dcd506abeb
================================  ====================  ========================

Figures in parentheses are release 1.2's. The static IR drop along the
whole path at full load was 1.128% on VSS, 0.762% on VDD_CH and 0.624% on
VDD, against 1.6%. ``make check-timing-bars`` holds every timing figure to
at most 50 ps below release 1.2's at each Liberty revision. The closest is
the channel's setup at 0.1.4, +0.134 ns against +0.179 (45 ps below), and
flat timing at 0.1.4 is above release 1.2's.

Release 1.2's stages gave release 1.2's GDS (channel 01cf5fae7321f40e, top
05b05ba9d85f4feb). The run records "Release 1.3 ECO runs", "DAC format
after a short presetn", "Antenna ratios on the GDS" and "Diode branches"
give the attempts, the route and spare figures, and the simulations.

Open, each with its figure and reason in the README: the channel's setup at
Liberty 0.1.4, 5 ps inside its bar; sign-off's antenna check, which cannot
see a block's or an SRAM's own metal, with ``make check-antenna`` standing
in; the spares' share of 2.02% of the channel's cell area and 2.69% of the
top's against about 1.5% and 2%, because each spare has a tie cell of its
own; ``test=format_reset`` on RTL only, at the nominal clocks; the
hand-off's standby summary, which leaves out the line of what was unknown
while off; and the items that release 1.2 left open.

DAC format after a short presetn
================================

Release 1.3 as first signed off (8fa150a) could put offset binary back on
the DAC bus after a short ``presetn``. This record covers the bench run
that shows it, the mend in the format patch, the top's ECO run again with
it, and the ``make signoff`` run at 7f6503e that signs the result off.

Cause
-----

``u_shadow.dac_format`` was cleared by ``presetn`` through
``u_format_reset_sync``, but it loaded on ``load[CODE_CTRL]`` from
``word_data[1]``, and those only ``rst_n`` clears. A CTRL transfer that
the shadow had captured before a short ``presetn`` was therefore applied
two ``clk`` edges after the format's synchronizer released. The same path
took a stale request that ``presetn`` had just cleared on the ``pclk``
side.

``test=format_reset`` (bench patch) pulses ``presetn`` for 1, 2, 5, 8 and
21 ns, swept in start time across a CTRL write of DAC_FORMAT 1 (live
traffic at 15 points, stations off in steps of 1.1 ns over 15 ``clk``
cycles) and across the copy's CTRL transfer after a three-cycle ``rst_n``
(steps of 2.2 ns over 45 cycles), and holds every DAC word to two's
complement from the fall of ``presetn``. On 8fa150a's patch::

    format_reset case 1, presetn of 1.0 ns: 99 points, 11 with a wrong word, at offsets 6.90 to 17.90 ns,
      ... dac_data 8000800080008000 after edge 5 is in offset binary, expected 0000000000000000
    format_reset case 2, presetn of 1.0 ns: 148 points, 8 with a wrong word, at offsets 169.70 to 204.90 ns,
      ... after edge 27 is in offset binary
    format_reset: 1247 points, 618438 cycles, 570847 words checked, 2463 in the wrong format, 0 in neither format
    BENCH FAIL (4553 errors)

The 21 ns pulses never failed, because they cannot end before the load.

Mend
----

The format now loads on ``format_load & load[CODE_CTRL]``. ``format_captured``
follows the shadow's capture and ``format_load`` follows it, both cleared
by the format's reset, so a word captured before ``presetn`` never lands,
and ``rst_n`` still leaves the format alone (design review, finding E3).
In RTL the stale request and the synchronizer's release meet on the same
edge, with no margin for a slower reset tree on the ``pclk`` side, so
``format_ready`` also holds the capture flag low for the first cycle after
the release. Zero-delay simulation cannot show that cycle, and no test
fails without it.

========================================  ==================  ==================
Run (RTL)                                 8fa150a's patch     7f6503e's patch
========================================  ==================  ==================
``test=format_reset``                     2463 wrong words    0 wrong words
``eco-bench-rtl``                         13 of 14 runs       14 of 14 runs
``eco-bench-format-selftest`` bad case    --                  fails, as it must
mutants (top, all / control)              28/30, 18/20        28/30, 18/20
========================================  ==================  ==================

Layout
------

``flow/eco_dac_format.tcl`` adds the three flags as scan flops beside
``word_valid`` and ``load[1]``, a tie, two ``and2`` and a ``buf_4`` pair that
carries the format's reset 0.9 mm north to the shadow. The select of the
format's mux is the ``and2`` of ``format_load`` and ``load[1]``, which takes
the place of ``load[1]`` on the long net to the DAC register. The first
attempt stitched ``format_ready`` behind the nearest flop on the clock,
which was the last of its chain, and the spare stage stopped::

    Error: eco_spares.tcl, 39 chain 1 forks or stops after 231 flops

The flags now join the chain behind ``word_valid`` and ``load[1]``, so the
top's chain 1 grows from 687 to 690 flops.

==================================  ================  ================
Top ECO                             8fa150a           7f6503e
==================================  ================  ================
function cells, nets changed        45, 91            54, 106
trial route markers, rounds 1-3     65, 19, 5         52, 11, 5
nets routed (old wires removed)     497 (90)          508 (93)
router markers, antenna, diodes     0, 0, 3           0, 0, 3
unlisted nets changed               0 of 13,218       0 of 13,215
cells added / moved (frozen)        663 / 0           671 / 0
GDS sum                             46de0aec63fd9231  fe946aebe160ba4a
==================================  ================  ================

The channel's ECO is unchanged, and its GDS sum is 9c5c5fd4218ace84 as in
8fa150a.

Sign-off
--------

This session's build folder started empty. ``make backend-top`` built
release 1.2's databases with release 1.2's GDS (channel 01cf5fae7321f40e,
top 05b05ba9d85f4feb), ``make eco-channel`` and ``make eco-top`` applied the
ECOs, and ``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` in a
clean checkout of 7f6503e found those stages current by their content
stamps and ran the rest::

    SIGNOFF PASS tullow_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tullow_exc_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: 19 passed, 0 failed

==========================================  =================  =================
Figure                                      8fa150a            7f6503e
==========================================  =================  =================
top setup / hold, sign-off (0.1.3)          +0.385 / +0.107    +0.384 / +0.107
flat setup / hold, 0.1.4, all modes         +0.112 / +0.096    +0.111 / +0.096
flat, paths through a channel port, func    +0.492             +0.460
flat, paths through a channel port, shift   +0.224             +0.223
DAC bus output budget (``dac_data[1]``)     +1.566             +1.566
format register to ``dac_data[63]``         +2.001             +2.001
block power, workload (top's own)           147.33 (19.40) mW  147.36 (19.43) mW
top's own power in standby                  14.43 mW           14.46 mW
spares' share of the top's power            1.06%              1.03%
top cell area                               258,274 um2        258,519 um2
==========================================  =================  =================

From a clean checkout of fab7946, which holds the recorded figures, on the
same build::

    signoff run signoff/tullow_channel_eco.toml --release --out build/signoff/rel2_channel_eco
    SIGNOFF PASS tullow_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/tullow_exc_eco.toml --release --out build/signoff/rel2_exc_eco
    SIGNOFF PASS tullow_exc_eco: 32 passed; not applicable: rebuilt, faults

A first pair of these runs, from a checkout in another folder, found no
locked limits to compare (``N/A lock``) and passed 30 and 31 checks, so
they were run again from a checkout where the ``lock`` check runs.

The channel's sign-off figures are the same as in 8fa150a. The top's worst
clock pin slew is 106.4 ps (8fa150a: 105.8) with the flags' leaf buffer. IR drop, the
standby simulation at both formats (94 and 803 cycles, 0x0000 and
0x8000 a lane with ``dac_valid`` low, nothing unknown), the spare reports
(596 spares, worst distance 196.2 um), the UPF check and the layout check
gave the figures of 8fa150a. The equivalence check proved 2,015 registers'
next states against the synthesis of the patched RTL.

Not run
-------

``test=format_reset`` runs on RTL only, at the nominal clocks, and not in
test mode. Sign-off's gate simulation lists twelve runs, which the
released runs fill, so the new run has no gate-level pass; the equivalence
check stands for the netlists. A second build (``make eco``, eight threads) from an
empty folder in a clean checkout of bf4a46e gave the same 24 stage and ECO
GDS sums at both levels; it did not stream release 1.2's GDS.

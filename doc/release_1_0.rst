Release 1.0
===========

Release 1.0 of Tullow-EXC is commit 182ab14. The commits after it change
only documents, run records and recorded figures, so the views that
``make handoff`` builds at 182ab14 are the views of this release.

A later clean rebuild of this release did not sign off. ``make signoff
THREADS=8 SIGNOFF_JOBS=3``, run once from an empty build folder in a clean
checkout of a0b4094, whose flow, RTL and constraints equal 182ab14's, gave
SIGNOFF PASS for ``tullow_channel`` with every figure equal to the record
below, and SIGNOFF FAIL for ``tullow_exc`` (28 passed) on two checks:

- ``drc``: one Metal2 spacing marker (rule M2.b, 0.21 um), an edge pair
  0.205 um apart at x 1670.775 and 1670.98 um, y 726.41 to 726.46 um,
  where detailed routing and the ECO route had each reported no violation;
- ``record``: 5,106 excepted endpoints against the 5,094 recorded.

The top came out different from the closing run: 14,126 placed cells
against 14,138, setup +0.410 against +0.331 ns, hold +0.109 against
+0.132 ns. The cause was in the top's floorplan script, which ordered the
shadow guides' cells by their memory addresses, so that no two builds of
the top were alike. Release 1.1 (doc/release_1_1.rst) fixes it.

In the closing run itself both levels signed off. ``make signoff THREADS=8 SIGNOFF_JOBS=3
RECORD=--record`` ran from an empty build folder in a clean checkout of
182ab14 (run record "Closing sign-off runs", closing run). It built both
levels to GDS, ran the ``signoff`` command on each and then the project's
own scripts, and ended with 12 of its 13 steps passing; the one that failed
is flat timing, below. The release bars were then run on that build, each
into a folder of its own:

=====================================================  ==========================================
Command                                                Verdict
=====================================================  ==========================================
``signoff run signoff/tullow_channel.toml``            SIGNOFF PASS tullow_channel: 28 passed
``signoff run signoff/tullow_exc.toml``                SIGNOFF PASS tullow_exc: 29 passed
``signoff run signoff/tullow_channel.toml --release``  SIGNOFF PASS tullow_channel: 29 passed
``signoff run signoff/tullow_exc.toml --release``      SIGNOFF PASS tullow_exc: 30 passed
=====================================================  ==========================================

Signed off at both levels: the bench on the RTL and on both netlists from
zeros, all ones and random starts, coverage, mutants, equivalence,
crossings, structure, setup and hold in every mode and corner (channel
+0.039 / +0.050 ns, top +0.331 / +0.132 ns), clocks, slew, capacitance and
fanout, placement, routing, antennas, the power grid, static IR drop, DRC
and LVS, the die-area goals, and at the top the channel's verdict.

The project's own scripts in the same run: check-layout, check-ir,
check-upf, clock-report, sim-four-state, sim-scan, sim-standby and the
hand-off passed.

Open, each with its figure:

=====================================  ===========================================================
Item                                   Figure
=====================================  ===========================================================
flat timing (``signoff/pending``)      setup -0.204 ns in each channel's limiter
                                       (``u_limiter.delayed_valid`` to ``remainder[0]``), read
                                       with the kit's cell Liberty, revision 0.1.4; sign-off,
                                       with revision 0.1.3, has +0.039 ns on the same path;
                                       every path through a channel port at least +0.805 ns
antenna diodes at the channel pins     1,152 kept; a trial on global routes needed 55 without
                                       them
UPF                                    read only by ``make check-upf``, not by a UPF-aware tool
mutants left alive                     channel 4 of 30, top 3 of 30, listed in the README
=====================================  ===========================================================

The hand-off folder (``make handoff``) holds both levels' GDS, netlists
with and without supplies, LEFs, Liberty and SPEF at three corners, the SDC
of each mode, the UPF, the per-rail IR reports and the standby summary, with
a manifest that names the checkout and the run. Figures that rest on a
timing view (the top's timing with the channel as a macro) or on the SRAMs'
Liberty views are estimates in the sense of the integration notes.

Release 1.1
===========

Release 1.1 of Tullow-EXC is commit 166cf11. The commits after it change
only documents, run records and recorded figures, so the views that
``make handoff`` builds at 166cf11 are the views of this release.

Release 1.0 signed off in its closing run but did not rebuild to that
record: a clean rebuild gave SIGNOFF FAIL at the top (doc/release_1_0.rst),
and flat timing with the kit's cell Liberty missed setup in every channel.
This release fixes both at their causes:

- The top's floorplan ordered the shadow guides' cells by memory address,
  so no two builds of the top were alike. It now orders them by name, the
  placement stages no longer run ``optimize_mirroring``, whose ties fell
  differently from build to build, and the GDS is written without time
  stamps. Every stage writes netlist, placement and layout sums, and three
  builds at eight threads gave the same sums at every stage and the same
  GDS at both levels.
- The limiter's add goes through the shared prefix adder (40e2396), and the
  channel's clock tree starts at a root buffer beside its clock pin.
- The timing ECO replays its edits inside an incremental global route,
  reads the extraction again after each setup round, and repairs hold
  after setup. The ECO route ends on an extracted database timed at
  sign-off's scale in the functional mode, and its figure equals flat
  timing's (+0.077 ns setup, +0.074 ns hold, at Liberty 0.1.4).

``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` ran from an empty
build folder in a clean checkout of 166cf11 and passed all 13 of its
steps, in 79 minutes. The release bars were then run on that build from a
clean checkout of 1a7f3a3 (166cf11 with the recorded figures and the empty
``signoff/pending``), each into a folder of its own:

=====================================================  ==========================================
Command                                                Verdict
=====================================================  ==========================================
``signoff run signoff/tullow_channel.toml``            SIGNOFF PASS tullow_channel: 28 passed
``signoff run signoff/tullow_exc.toml``                SIGNOFF PASS tullow_exc: 29 passed
``signoff run signoff/tullow_channel.toml --release``  SIGNOFF PASS tullow_channel: 30 passed
``signoff run signoff/tullow_exc.toml --release``      SIGNOFF PASS tullow_exc: 31 passed
=====================================================  ==========================================

================================  =========================  =========================
Figure                            Channel                    Top
================================  =========================  =========================
setup, sign-off (Liberty 0.1.3)   +0.316 ns                  +0.415 ns
hold, sign-off (fast corner)      +0.091 ns                  +0.127 ns
setup, ECO route (0.1.4)          +0.077 ns                  +0.232 ns
hold, ECO route (0.1.4, fast)     +0.074 ns                  +0.115 ns
flat timing, whole block (0.1.4)  setup +0.077 ns            hold +0.074 ns
placed cells                      32,400                     14,106
GDS sum (first 16 of SHA-256)     32b42316fb8384ca           ff4554b0b4b06281
================================  =========================  =========================

The project's own scripts in the same run: flat-timing, check-layout,
check-ir, check-upf, clock-report, sim-four-state, sim-scan, sim-standby and
the hand-off passed. ``signoff/pending`` is empty.

Open, each with its figure and reason in the README: three RDS mutants that
need 1.9 to 7.9 million cycles; a clamp stuck open while the channels are
off, seen by the bench only in part; the Metal2 marker of the release 1.0
rebuild, not reproduced; the blanket antenna diodes at the channel pins,
kept; and the UPF, read by no UPF-aware tool.

The hand-off folder (``make handoff``) holds both levels' GDS, netlists
with and without supplies, LEFs, Liberty and SPEF at three corners, the SDC
of each mode, the UPF, the per-rail IR reports and the standby summary, with
a manifest that names the checkout and the run. Figures that rest on a
timing view (the top's timing with the channel as a macro) or on the SRAMs'
Liberty views are estimates in the sense of the integration notes.

Release 1.2
===========

Release 1.2 of Tullow-EXC is commit 9bc5c20. It recovers power at the same
function, clock, outline and partitioning as release 1.1 (166cf11). The
commits after it change only documents, run records, recorded figures and
the labels of the power comparison, so the views that ``make handoff``
builds at 9bc5c20 are the views of this release.

On the sign-off workload at the typical corner the block draws 145.4 mW
against 171.7 mW, and a channel 31.6 mW against 37.7 mW. The power goals
are 155.0 and 34.0 mW. The saving comes from three changes:

- Synthesis gates 31 register groups of the channel (624 registers) with
  ``sg13g2_slgcp_1``, whose enables are low in most cycles and whose paths
  kept at least 0.33 ns of slack before gating at both cell Liberty
  revisions. The RTL keeps its enables, so its mutant draw is release
  1.1's. Each gate's test pin is on the scan enable, which the scan stage
  connects and checks.
- Clock leaves are ``sg13g2_buf_2`` at both levels, with at most 8 sinks,
  and no clock driver is left above the kit's fanout limit.
- The channel's clock tree stage sizes cells down after hold repair while
  every path keeps 0.30 ns of setup, and its ECO keeps 0.20 ns.

``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` ran from an empty
build folder in a clean checkout of 9bc5c20 and passed all 15 of its steps.
The release bars were then run on that build from a clean checkout of
3877916 (9bc5c20 with the recorded figures), each into a folder of its own:

=====================================================  ==========================================
Command                                                Verdict
=====================================================  ==========================================
``signoff run signoff/tullow_channel.toml``            SIGNOFF PASS tullow_channel: 29 passed
``signoff run signoff/tullow_exc.toml``                SIGNOFF PASS tullow_exc: 30 passed
``signoff run signoff/tullow_channel.toml --release``  SIGNOFF PASS tullow_channel: 30 passed
``signoff run signoff/tullow_exc.toml --release``      SIGNOFF PASS tullow_exc: 31 passed
=====================================================  ==========================================

================================  =========================  =========================
Figure                            Channel                    Top
================================  =========================  =========================
power, workload, typical corner   31.57 mW (goal 34.0)       145.36 mW (goal 155.0)
setup, sign-off (Liberty 0.1.3)   +0.278 ns                  +0.403 ns
hold, sign-off (fast corner)      +0.120 ns                  +0.121 ns
setup, ECO route (0.1.4)          +0.179 ns                  +0.217 ns
hold, ECO route (0.1.4, fast)     +0.090 ns                  +0.108 ns
flat timing, whole block (0.1.4)  setup +0.092 ns            hold +0.090 ns
placed cells                      31,585                     14,098
GDS sum (first 16 of SHA-256)     01cf5fae7321f40e                05b05ba9d85f4feb
================================  =========================  =========================

The project's own scripts in the same run passed: flat-timing,
check-layout, check-ir, check-upf, clock-report, sim-four-state, sim-scan,
sim-standby, power-standby, gate-report and the hand-off. A second build of
both levels from an empty folder at 9bc5c20 and eight threads (``make
backend-top``) gave the same synthesized netlists, the same netlist,
placement and layout sums at every stage of both levels and the same GDS.
``signoff/pending`` is empty.

Open, each with its figure and reason in the README: the top has no clock
gates of its own, because its gates joined the channels' gate in the tree
builder's macro tree and the top's registers came 1.2 ns late; the trees
are longer than before (the channel's insertion delay rose from 1.365 to
1.702 ns, and the top has 8 delay buffers at its root against 4); and the
items that release 1.1 left open (three RDS mutants that need 1.9 to 7.9
million cycles, a clamp stuck open while the channels are off seen by the
bench only in part, the Metal2 marker of the release 1.0 rebuild, the
blanket antenna diodes, and the UPF read by no UPF-aware tool).

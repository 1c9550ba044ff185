# Tullow-EXC

Tullow-EXC is the four-station direct-RF FM exciter core of a combiner-site
exciter chip, in IHP SG13G2 at 138.24 MHz. Each station is a hardened channel
partition (`tullow_channel`, placed four times) that turns stereo audio and
RDS groups from an AXI4-Stream into FM carrier samples, four per clock, for a
552.96 MS/s RF DAC. The always-on top (`tullow_exc`) sums the stations lane by
lane, clips the sum to 16 bits and feeds the excess back as a level back-off,
and holds the APB4 registers, the supply sequencer for the switched VDD_CH
rail and the isolation clamps.

![Top level after the release 1.3 ECO: four channels around the spine, spare clusters in orange and the DAC format cells in magenta](runs/pictures/tullow_exc_eco_7f6503e.png)

Release 1.3 is commit d6c8898, and is signed off. It is release 1.2
(9bc5c20) with a DAC bus format (CTRL bit 1, DAC_FORMAT: offset binary at
1, mid-scale while `dac_valid` is low), ID 0x544C_5802, spare cells at
both levels and antenna diodes in the channel, all made as ECOs on release
1.2's routed databases, so that release 1.2's placement, clock trees and
wiring stay as they were closed. The locked RTL and bench stay as
released. The change is the patch in `eco/dac_format/`, which make applies
to copies, and the layout takes it by the scripted ECO stages of
`mk/eco.mk`. These route only the nets that they make or change, and each
diode's short branch to the gate or SRAM pin that it serves, and hold
every other wire, the diode nets' own included.

The release build folder started empty at 5e0271b, where make built
release 1.2's databases with release 1.2's stage sums and GDS (channel
01cf5fae7321f40e, top 05b05ba9d85f4feb). `make signoff THREADS=8
SIGNOFF_JOBS=3 RECORD=--record` in a clean checkout of d6c8898 found those
stages current by their content sums, built the ECO stages that had
changed, gave SIGNOFF PASS for `tullow_channel_eco` (30 checks passed) and
`tullow_exc_eco` (31 passed) and passed all 21 of its steps, the project's
own scripts on the ECO'd design among them. `signoff run --release` on
that build, from a clean checkout of 6aa55b1 with the recorded figures,
then gave SIGNOFF PASS on both (31 and 32 checks passed; see doc/release_1_3.rst). The
figures below come from that run, the release run, unless the last column
says otherwise. They need eight threads (`THREADS=8`). The GDS sums of
release 1.3 are channel 3ba226244c90cf0e and top 6e7095dcd506abeb.

Release 1.2 (9bc5c20) recovered power at the same function, clock, outline
and partitioning as release 1.1 (166cf11) and is signed off in its own
configurations (`signoff/tullow_channel.toml`, `signoff/tullow_exc.toml`,
doc/release_1_2.rst).

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, channel | 138.24 MHz (7.2338 ns), setup at the slow corner with 5% OCV, hold at the fast corner too | setup +0.260 ns, hold +0.122 ns, in func and shift (release 1.2: +0.278, +0.120) | release run |
| Core clock, top | as above, in func, standby and shift | setup +0.384 ns, hold +0.107 ns (release 1.2: +0.403, +0.121) | release run |
| Flat timing over both levels | no negative slack in any mode | setup +0.110 ns, hold +0.098 ns, in func, standby and shift, with the kit's cell Liberty 0.1.4 (release 1.2: +0.092, +0.090); every path through a channel port at least +0.220 ns (shift) and +0.426 ns (func); every loaded driver annotated | `make flat-timing`, release run |
| Timing against release 1.2 | at most 50 ps below release 1.2 at each Liberty revision | met: the channel's setup is 19 ps below at 0.1.3 (+0.260 ns) and 45 ps below at 0.1.4 (+0.134 ns against +0.179), the top's setup 19 ps and hold 13 ps below at 0.1.3, and flat timing at 0.1.4 is above | `make check-timing-bars`, release run |
| DAC bus output budget | 3.6 ns outside the block | met by 1.566 ns at the slow corner; the format register through the XOR to `dac_data[63]` by 2.001 ns | release run |
| Slew, capacitance, fanout | within the kit's limits | clean at both levels in every mode and corner; worst clock pin 106.4 ps (top) and 114.8 ps (channel) against 150 at the typical corner | release run |
| DAC throughput | 4 samples a clock | 4.000 in the workload run | release run |
| Clip back-off loop | at most 11 cycles, equal for all channels | 9 cycles, measured for each channel | bench `test=backoff`, release run |
| DAC format | offset binary at DAC_FORMAT 1, mid-scale while `dac_valid` is low, a change on all four lanes at the fifth `clk` edge after the `pclk` edge that completes the write, or the sixth | held in `test=dac_format` (which allows the 5th to 10th edge) on the patched RTL and at gate level on the synthesized and final netlists, from four start states | bench, sign-off gatesim, release run |
| DAC format from `presetn` on | two's complement on all four lanes from the assertion of `presetn`, whatever transfer is on its way | held in `test=format_reset` on the patched RTL: 1,247 `presetn` pulses of 1 to 21 ns across a CTRL write and across the copy's CTRL transfer, 570,847 DAC words, none in the wrong format | `make eco-bench-format`, CI |
| Die area goals | channel at most 1,081,000 um2, top at most 5,270,000 um2 | channel 1,054,446 um2 (1,380.96 x 763.56 um), top 5,150,047 um2 (3,168.48 x 1,625.40 um), both as in release 1.2 | release run |
| Channel utilisation | 56 +- 2% | 57.8% with the spares and diodes (release 1.2: 56.8%) | `make check-layout`, release run |
| Plain channels between partitions | at most 40 um | 37.80 um, both gaps | `make check-layout`, release run |
| Frozen layout | no cell of release 1.2 moved | cells moved, removed and resized 0 at both levels; cells added 1,108 (channel, 316 of them diodes) and 671 (top); nets changed 856 (540 routed again, 316 with a diode branch on their kept wire) and 508, every other wire unchanged | sign-off `frozen`, ECO route check, release run |
| Spare cells | about 1.5% of the channel's cell area and 2% of the top's | 756 spares in 36 clusters (2.02%) and 596 in 36 clusters (2.69%), above the plan (see below); worst register-to-cluster distance 146.3 um and 196.2 um | `make spare-report`, release run |
| Placed cells | planned 32,100 a channel and 11,100 in the top | 32,693 a channel (316 of them diodes), 14,772 in the top | release run |
| Static IR drop, channel share | 0.6% at full load | VDD_CH 0.324%, VSS 0.367% | release run |
| Static IR drop, top share | 1.0% at full load | VDD 0.624%, VDD_CH 0.438%, VSS 0.761% | release run |
| Static IR drop, whole path | 1.6% at full load (2%, 24 mV, at 1.25 times) | VSS 1.128%, VDD_CH 0.762%, VDD 0.624% | `make check-ir`, release run |
| Power goal, channel | at most 34.0 mW on the workload (typical corner) | 31.99 mW; spares 0.36 (1.14%) (release 1.2: 31.57) | release run, `make spare-power` |
| Power goal, block | at most 155.0 mW | 147.37 mW: four channels 127.94, the top's own cells 19.43; spares 0.20 (1.03% of the top's own) (release 1.2: 145.36) | release run, `make spare-power` |
| Top's own power in standby | reported | 14.46 mW (clock network 4.79, registers 9.60, logic 0.07), channels off and clamps on (release 1.2: 14.15); the 28 spare flops and their leaves add to the clock network and registers | `make power-standby`, release run |
| Standby recovery | within 40,000 cycles of power-good | `dac_valid` 94 cycles, and each station's first non-zero sample at its channel's lane outputs 803 cycles, after the `clk` cycle in which power-good rises, at both power-ups and at both formats, bit-exact after each (at the DAC bus, counted from the first edge that samples power-good high: edges 93 and 805) | `make sim-standby`, release run |
| Standby on netlists | nothing unknown on `dac_*` or `apb_prdata` while VDD_CH is off; mid-scale of the selected format | none, with 2,586 flops, 31 clock gate latches, 3 SRAMs (768 words) and 7 outputs of each channel unknown while off; the bus at 0x0000 (DAC_FORMAT 0) and 0x8000 a lane (DAC_FORMAT 1) in every cycle with `dac_valid` low | `make sim-standby`, release run |
| DAC bus with stations disabled | mid-scale from 7 cycles after the last enable falls, for any start state | held in every bench run, from zeros, all ones and random starts, and at gate level | bench, sign-off gatesim, release run |
| Line and branch coverage | 90% each | channel 98.5% / 98.0%, top 98.8% / 98.4% (patched RTL) | release run |
| Mutants caught | 85% of all, 70% of control | channel 26/30, 18/20; top 28/30, 18/20 (patched RTL); the survivors below | release run |
| Scan shift | every chain exactly its reported length | 19 of 19 chains (top 705, 690, 647; channels 673, 637, 638, 638), spare and new flops included | `make sim-scan`, release run |
| Outputs from reset, four-state | none unknown | none unknown from reset into RUN, on the patched RTL | `make sim-four-state`, release run |
| UPF against the netlist | every name found | 16 strategies, 1,148 clamp cells, 1,152 channel pins, 22 supply connections, 0 failures | `make check-upf`, release run |
| DRC, LVS, antennas | clean | clean at both levels | release run |
| Antenna ratio on the GDS, blocks and SRAMs included | 200 (the kit's), a diode counted only from the metal that joins it | no gate over 200 at either level | `make check-antenna`, release run |
| Sine accuracy, S = 8 | reported | 2.0 LSB max, 0.73 LSB RMS | `make model`, d4c2b9d |
| Stereo separation after the ramp | reported | 73.8 dB | `make model`, d4c2b9d |
| Pilot after the ramp | 9% nominal | 9.01% | `make model`, d4c2b9d |

Sign-off reads the cell Liberty of the flow scripts' platform (revision
0.1.3), and the flow, the hand-off views and flat timing read the kit's
(revision 0.1.4), which is slower: the channel's worst setup figure reads
+0.260 ns at 0.1.3, on the recovery path from `rst_n` into
`u_multiplex.digit`, and +0.134 ns at 0.1.4, on the path from `cnt[0]` to
`u_rds.rds_level[6]`, about 0.13 ns apart. Flat timing's worst setup path, +0.110 ns,
and the top's worst path in sign-off, +0.384 ns, are the top's
`s_axis_tvalid` input into `u_ingress/station_valid[3]`, whose input
delay flat timing takes from a channel register's clock.

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact
reference model; the RTL of both levels; the self-checking top-level bench
(twelve runs, from zeros and, in `make bench-random`, from all ones and
random starts) with both levels above their coverage and mutant bars; the
SymbiYosys proofs for the surviving mutants that change no output (`make
mutant-proofs`); constraints for every mode; both levels from RTL to GDS,
signed off by the `signoff` command and at its release bars in release 1.2
and, after the ECO, in release 1.3; flat timing at the kit's Liberty; both
levels and both ECOs rebuilding exactly; the hand-off views (`make
handoff`); the UPF and its check against the netlist; the project's own
scripts, each seen to fail on a bad input; CI; the power goals, with the
power tables of releases 1.1 and 1.2 by kind and unit in `runs/power/`
(`make power-tables`, `make power-compare`) and every clock gate's duty,
slack and place in `runs/gates/` (`make gate-report`). Release 1.3 adds the
DAC format patch and its bench runs `test=dac_format` and
`test=format_reset` (`eco/dac_format/`),
the ECO stages with the held-wire route and its check (`mk/eco.mk`), spare
cells at both levels with their report and power share (`make
spare-report`, `make spare-power`), antenna diodes in the channel with
`make check-antenna` on both levels' GDS, `make check-timing-bars`
against release 1.2's figures, and the ECO configurations
(`signoff/tullow_channel_eco.toml`, `signoff/tullow_exc_eco.toml`), which
CI runs in place of release 1.2's.

Open:
- The channel's own setup at the kit's Liberty 0.1.4 is 45 ps below
  release 1.2's, 5 ps inside the 50 ps that release 1.3 may lose. The
  diode branches along the pin edge still add up to about 1 fF to some nets
  of its worst path, `cnt[0]` to `u_rds.rds_level[6]`, so a further metal
  change near the pin edge can cross that bar; `make check-timing-bars`
  fails it (run record "Diode branches").
- Sign-off's antenna check reads each level's routed database, where a
  channel or an SRAM has no metal or gate of its own (tried again with
  signoff 1.6d at d6c8898), so `make check-antenna` stands in for the GDS
  (row `antenna-gds` in `signoff/pending`). It lists every gate over the
  kit's 200 and fails above 220, a bar that is not the kit's; it runs in
  `make signoff`, not in CI, because it takes about ten minutes a level,
  and CI runs its self-test. The channel's `clk` and `rst_n` inputs and the 330 SRAM
  inputs held by tie cells have no diodes of their own (run record
  "Antenna ratios on the GDS"); the check finds none of them over 200.
  The channel's earlier diode stage, which also put a diode at each input
  pin and routed the input nets again whole on Metal2 and Metal3, runs at
  21c80c8, and no ECO script in the tree is left unused.
- The spares take 2.02% of the channel's cell area and 2.69% of the top's,
  above the planned 1.5% and 2%, because every spare has a tie cell of its
  own: with one tie for each cluster the held-wire route stalled on Metal2
  shorts at the cluster tie nets. Only 19 of the top's 36 clusters hold a
  free flop, multiplexer and XOR, since its gap clusters hold the
  long-wire mix. No metal-only change has yet used a spare.
- `test=format_reset` runs on RTL only, at the nominal clocks and outside
  test mode. It steps the `presetn` start by 1.1 ns across a write and by
  2.2 ns across the copy (each width offset, so the five widths together
  cover a grid of about 0.44 ns), because the bench stops at 5 ms of
  simulated time. Sign-off's gate simulation is full with the released
  runs, so the new run has no gate-level pass. The format's ready flag,
  which gives a `clk` cycle of margin between the request synchronizer's
  stale request and the format reset's release, cannot be seen in
  zero-delay simulation, and no test fails without it.
- The hand-off's standby summary leaves out the line that says what was
  made unknown while VDD_CH is off, because its pattern predates the clock
  gate latches in the log's line; the log itself
  (`build/eco_sim/standby_offset/run/standby.log`) gives 2,586 flops, 31
  clock gate latches, 3 SRAMs and 7 outputs of each channel. The hand-off
  carries the standby run at DAC_FORMAT 1 only; the run at 0 is in the
  release run's logs.
- The ECO scripts repeat some work between them (`flow/eco_edit.tcl` and
  `flow/eco_procs.tcl` each find free sites and make cells and nets), and
  `duplicates` lists 10 pairs of repeated lines among the scripts added
  since release 1.2, and two more between the diode stage and the spare
  and format stages (their start: settings, database and the list of
  unmoved cells). Make also warns that the ECO's rules override release
  1.2's recipes for the ECO's own synthesis and channel abstract (the
  warnings are harmless, because the overridden recipes never run in an
  ECO build, but they are noise in every log).
- The top has no clock gates. Gates on its shadow, status capture and APB
  file (37 in a trial) joined the channels' own clock gate in the tree
  builder's macro tree, which then clocked the top's registers about
  1.2 ns later (TNS -1,088 ns against -131 ns at the tree stage); hanging
  the gates on the register tree after the tree is built was not tried.
  The top's clock saving comes from its `buf_2` leaves alone.
- The clock trees got longer, not shorter. The tree builder balances the
  gated subtrees by delaying the rest, so the channel's insertion delay at
  the slow corner rose from 1.365 to 1.702 ns (39 delay buffers against 8)
  and its skew from 0.192 to 0.323 ns, and the top, which follows the
  channels, now has 8 delay buffers at its root against 4. A trunk of
  `buf_2` and `buf_4` alone at the top clocked its registers 0.3 ns later
  on the release 1.1 placement and about 1.8 ns later with the gated
  channels, so the top keeps its `buf_8` trunk.
- Mutants that no short run reaches: in the channel, the RDS block counter
  with `bit_start` stuck at 0 (first output change at RDS bit 42, 4.9
  million cycles); at the top, two RDS cases in `u_ch3` and `u_ch0` (1.9
  and 7.9 million cycles). Each RDS bit takes 116,413 cycles, and no input
  shortens it, so no bench run within sign-off's time reaches them.
- A clamp stuck open while the channels are off is seen by the bench only
  in part: the sign-off bench may not reach inside the design, so it cannot
  drive the channel outputs unknown while VDD_CH is off. The APB status
  read while off, and the DAC bus held at zero while `dac_valid` is low,
  catch a stuck clamp only on a bit that the channel happens to drive high.
  A model for `make bench-random` that forced the channel outputs to random
  values while off was tried and left out: Verilator kept the forced value
  after the release on a net driven by a channel held in reset.
- The Metal2 spacing marker that a clean rebuild of release 1.0 showed at
  the top was not reproduced, and its cause is not confirmed (run record
  "Release 1.1 runs"). Every top built for this release passed DRC.
- The top keeps a diode at every channel pin (1,152). A top built without
  them passed sign-off's antenna check with 172 diodes in all, but the
  kit's antenna deck with the diode credit taken out (so that a driver
  joined only by a higher metal no longer hides a long net) put 58 gates over the ratio of 200 (38 over 220, up to 401),
  against 3 (one at 228.6) with the blanket diodes, so the flow keeps them.
  The full sign-off of that top was not run.
- The standby simulation compares each station over about 5.6 composite
  periods after power-up and replays only the first part of the bench's
  standby run.
- No UPF-aware tool has read the UPF; `make check-upf` holds its names
  against the netlist and layout only.

Mutants that survived release 1.0 or the release run, and what answers
each (the proofs are in `tests/formal/README.md` and run by `make
mutant-proofs` in CI). Sign-off still counts the proved ones as survivors,
because its own proof does not decide them in its time:

| Mutant | Answer |
|---|---|
| channel `u_interp.slot[1]` and `product_slot` stuck at 1 | proved equivalent: SymbiYosys, k-induction (smtbmc, Yices), depth 32 |
| channel RDS `position == 0` stuck at 1 and inverted for `version_b` | proved equivalent, depth 8, for ticks at least 4 cycles apart (the channel gives 720) with an abstract SRAM model whose pins are proved equal |
| channel `u_rds.u_buffer.read_data` never reset | proved equivalent (sign-off's own proof left it undecided in the release run) |
| channel `u_rds.read_request` never reset | caught by bench `test=test_mode` |
| top clamp bank 0 input bit 128 and bank 1 `input_enable` stuck at 1 | proved by PDR (ABC) that each bank's enable equals the sequencer's, which holds the channel in reset and its clock off while low, so no RTL output changes |
| top `u_shadow.g_station[3].audio_gain` never reset | caught by bench `test=test_mode`, whose timing has 2 to 3 `pclk` cycles of margin each side |
| channel `bit_start`, top `u_ch3` `bit_pending` and `u_ch0` block bit 1 | open, 1.9 to 7.9 million cycles (above) |

The RTL was frozen at commit 48ad3cd. Eight changes followed, each for a
failing check or a review finding: a disabled station adds zero in the
summer (gate-level `test=apb` put a full-scale carrier on the DAC bus from
random starts), one input-enable and one back-off register per clamp bank
(setup -0.362 ns, 382.5 fF), the DAC register at the east port end, a later
`tuser` select in the ingress (all ae9430e), one shared prefix adder,
carry-save adder and row compressor (0130843), the multiplex accumulator's
add through that prefix adder (007e8a5: channel setup -0.029 ns at 17bf237
on a ripple that no ECO could size), and the limiter's add through it too
(40e2396: flat timing -0.204 ns at 182ab14 on a ripple of about 36 `nand2`
stages). The specification's "RTL freeze" section lists them with their
reasons.

The planned size, from the placed-to-synthesized ratio of the signed-off
channel: 32,100 placed cells a channel and 11,100 in the top, 139,500 in the
core, from the synthesis of 0130843 (specification, "Planned size"); the
release run placed 32,400 a channel and 14,106 in the top. The first plan's
18,000 a channel did not hold, because the phase unit, the four sine lanes
and the four level multiplies alone come to about 21,000 synthesized cells.

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci` (20 to 30 minutes): the model's checks, the vector check, the bench from
random starts, `signoff run --only lock,design,bench,mutants` and `--only
coverage` on both ECO configurations (the channel's RTL and bench as
released, the top's patched copies), the bench run `test=format_reset` on
the patched RTL, the channel through global placement
with its checks, `signoff run --early` on both levels, the floorplan
checks, the four-state simulation, the self-tests of the project's own
checks (the scan stage's clock gate check, the power tables, the spare
report, the spare power, the antenna count and the timing bars among
them), the unit
benches and the mutant proofs. A dry run from a clean checkout of d6c8898
with an empty HOME passed 27 of 27 steps in 26 minutes, with a sign-off run
beside it.

`make signoff` builds release 1.2's databases of both levels to GDS,
applies both ECOs (`make eco`), runs the `signoff` command on the ECO
configurations and then the project's own scripts on the ECO'd design:
`make flat-timing`, `make check-timing-bars`, `make check-layout`, `make
check-ir`, `make check-antenna`, `make check-upf`,
`make clock-report`, `make sim-four-state`, `make sim-scan`, `make
sim-standby` (at both formats), `make power-standby`, `make gate-report`,
`make spare-report`, `make spare-power` and `make handoff`. From an
empty build folder it took 104 minutes on eight threads at 8fa150a, with
other builds beside it, and 68 minutes at d6c8898 with release
1.2's databases built and the channel's ECO built again from its diode
stage on. It runs outside CI; `RECORD=--record` renews
`runs/signoff.csv`. `make eco-check-handoff` alone collects the hand-off views of
the ECO'd design of a finished run into `build/eco/handoff/` (`make
handoff` those of release 1.2 into `build/handoff/`): GDS, netlists with and without
supplies, LEFs, Liberty and SPEF at three corners, the SDC of each mode,
the UPF, per-rail IR reports and the standby summary, with a manifest.
`make backend` takes the channel to release 1.2's GDS and routed views,
`make backend-top` the top, `make eco` applies both ECOs, `make
eco-pictures` draws the ECO'd levels, `make flow` takes both levels
through placement, and `make model` prints the model's figures. `make
help` lists the rest.

The project needs, on the PATH: the `signoff` command (the project's
sign-off tool; only its SIGNOFF PASS signs a level off), Yosys with its
Slang frontend, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout,
SymbiYosys (`sby`) with the Yices solver and ABC, Python 3 with numpy, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | reference model, coefficient tables, measurements |
| `rtl/` | `channel/`, `top/` and the wrappers in `lib/` |
| `tb/` | top-level bench and its vectors (generated by the model) |
| `tests/` | cases, unit benches, the project's own simulations |
| `constraints/`, `flow/` | SDC by mode, and the Tcl flow by stage |
| `signoff/` | sign-off configurations and pending items |
| `runs/` | run table, records, pictures and recorded sign-off figures |

# Tullow-EXC

Tullow-EXC is the four-station direct-RF FM exciter core of a combiner-site
exciter chip, in IHP SG13G2 at 138.24 MHz. Each station is a hardened channel
partition (`tullow_channel`, placed four times) that turns stereo audio and
RDS groups from an AXI4-Stream into FM carrier samples, four per clock, for a
552.96 MS/s RF DAC. The always-on top (`tullow_exc`) sums the stations lane by
lane, clips the sum to 16 bits and feeds the excess back as a level back-off,
and holds the APB4 registers, the supply sequencer for the switched VDD_CH
rail and the isolation clamps.

![Final top level: four channels around the spine, the DAC register at the east end of the east gap](runs/pictures/tullow_exc_final_9bc5c20.png)

Both levels are signed off, and so is flat timing across them. Release 1.2
is commit 9bc5c20, which recovers power at the same function, clock,
outline and partitioning as release 1.1 (166cf11): 31 clock gates in the
channel, put in at synthesis, `sg13g2_buf_2` clock leaves at both levels
and downsizing after the channel's hold repair. `make signoff THREADS=8
SIGNOFF_JOBS=3 RECORD=--record` from an empty build folder in a clean
checkout of 9bc5c20 gave SIGNOFF PASS for `tullow_channel` (29 checks
passed) and `tullow_exc` (30 passed) and passed all 15 of its steps, the
project's own scripts with flat timing among them, and `signoff run
--release` then gave SIGNOFF PASS on both levels (see doc/release_1_2.rst
and the run record "Release 1.2 runs"). The figures below come from that
run, the release run, unless the last column says otherwise. They need
eight threads (`THREADS=8`): a second build of both levels from an empty
folder at eight threads gave the same netlist, placement and layout sums
at every stage and the same GDS (channel 01cf5fae7321f40e, top
05b05ba9d85f4feb).

Release 1.3 is in progress and is not signed off. It adds a DAC bus format
(CTRL bit 1, DAC_FORMAT, offset binary at 1) and ID 0x544C_5802 as a patch
to copies of the locked RTL and bench (`eco/dac_format/`, `make eco-rtl
eco-bench eco-bench-rtl`), and spare cells at both levels, as ECOs on
release 1.2's routed databases (`mk/eco.mk`, results under `build/eco/`).
The patched bench, mutants and coverage pass on both ECO configurations
(`signoff/tullow_channel_eco.toml`, `signoff/tullow_exc_eco.toml`), and the
top's gate-level patch passes sign-off's equiv against the patched RTL's
synthesis. The held-wire ECO route is not finished: the channel routes
clean but its splice crashes, and the top ends with 4 Metal2 markers, so
no final ECO database exists and `make signoff`, which now builds release
1.2, applies both ECOs and signs off the ECO configurations, does not pass
yet (see signoff/pending and the run record "Release 1.3 ECO runs"). The
table below is release 1.2's.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, channel | 138.24 MHz (7.2338 ns), setup at the slow corner with 5% OCV, hold at the fast corner too | setup +0.278 ns, hold +0.120 ns, in func and shift | release run |
| Core clock, top | as above, in func, standby and shift | setup +0.403 ns, hold +0.121 ns | release run |
| Flat timing over both levels | no negative slack in any mode | setup +0.092 ns, hold +0.090 ns, in func, standby and shift, with the kit's cell Liberty 0.1.4; every path through a channel port at least +0.227 ns (shift) and +0.506 ns (func); every loaded driver annotated | `make flat-timing`, release run |
| Slew, capacitance, fanout | within the kit's limits | clean at both levels in every mode and corner; worst clock pin 96.4 ps (top) and 114.2 ps (channel) against 150 at the typical corner | release run |
| DAC throughput | 4 samples a clock | 4.000 in the workload run | release run |
| Clip back-off loop | at most 11 cycles, equal for all channels | 9 cycles, measured for each channel | bench `test=backoff`, release run |
| Die area goals | channel at most 1,081,000 um2, top at most 5,270,000 um2 | channel 1,054,446 um2 (1,380.96 x 763.56 um), top 5,150,047 um2 (3,168.48 x 1,625.40 um), both as in release 1.1 | release run |
| Channel utilisation | 56 +- 2% | 56.8% | `make check-layout`, release run |
| Plain channels between partitions | at most 40 um | 37.80 um, both gaps | `make check-layout`, release run |
| Placed cells | planned 32,100 a channel and 11,100 in the top | 31,585 a channel, 14,098 in the top | release run |
| Static IR drop, channel share | 0.6% at full load | VDD_CH 0.321%, VSS 0.364% | release run |
| Static IR drop, top share | 1.0% at full load | VDD 0.610%, VDD_CH 0.432%, VSS 0.746% | release run |
| Static IR drop, whole path | 1.6% at full load (2%, 24 mV, at 1.25 times) | VSS 1.110%, VDD_CH 0.753%, VDD 0.610% | `make check-ir`, release run |
| Power goal, channel | at most 34.0 mW on the workload (typical corner) | 31.57 mW: clock network 5.60, registers 14.01, logic 11.95 (release 1.1: 37.71 = 8.63 + 17.01 + 12.05) | release run, `runs/power/` |
| Power goal, block | at most 155.0 mW | 145.36 mW: four channels 126.26, the top's own cells 19.10 (clock network 4.78, registers 11.21, logic 3.12; release 1.1: 171.73 and 20.90) | release run, `runs/power/` |
| Top's own power in standby | reported | 14.15 mW (clock network 4.64, registers 9.44, logic 0.07), channels off and clamps on | `make power-standby`, release run |
| Standby recovery | within 40,000 cycles of power-good | `dac_valid` 94 cycles after power-good; each station's first non-zero sample 803 cycles after it, at both power-ups; bit-exact after each | `make sim-standby`, release run |
| Standby on netlists | nothing unknown on `dac_*` or `apb_prdata` while VDD_CH is off | none, with 2,550 flops, 31 clock gate latches, 3 SRAMs (768 words) and 7 outputs of each channel unknown while off | `make sim-standby`, release run |
| DAC bus with stations disabled | zero from 7 cycles after the last enable falls, for any start state | held in every bench run, from zeros, all ones and random starts, and at gate level | bench, `make bench-random`, signoff gatesim, release run |
| Line and branch coverage | 90% each | channel 98.5% / 98.0%, top 98.8% / 98.4% | release run |
| Mutants caught | 85% of all, 70% of control | channel 26/30, 18/20; top 28/30, 18/20; the survivors below | release run |
| Scan shift | every chain exactly its reported length | 19 of 19 chains (top 686, 687, 634; channels 637 to 638), every clock gate's test pin on `scan_en` | `make sim-scan`, scan stage, release run |
| Outputs from reset, four-state | none unknown | none unknown from reset into RUN | `make sim-four-state`, release run |
| UPF against the netlist | every name found | 16 strategies, 1,148 clamp cells, 1,152 channel pins, 22 supply connections, 0 failures | `make check-upf`, release run |
| DRC, LVS, antennas | clean | clean at both levels | release run |
| Sine accuracy, S = 8 | reported | 2.0 LSB max, 0.73 LSB RMS | `make model`, d4c2b9d |
| Stereo separation after the ramp | reported | 73.8 dB | `make model`, d4c2b9d |
| Pilot after the ramp | 9% nominal | 9.01% | `make model`, d4c2b9d |

Sign-off reads the cell Liberty of the flow scripts' platform (revision
0.1.3), and the flow, the hand-off views and flat timing read the kit's
(revision 0.1.4), which is slower: the channel's worst setup path reads
+0.278 ns at 0.1.3 and +0.179 ns at 0.1.4 (the channel ECO's closing figure
and flat timing's worst path inside a channel agree to the picosecond).
Flat timing's worst path, +0.092 ns, is the top's `s_axis_tvalid` input,
whose delay flat timing takes from a channel register's clock (3.30 ns)
rather than the top's (2.75 ns at the ingress register).

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact
reference model; the RTL of both levels; the self-checking top-level bench
(twelve runs, from zeros and, in `make bench-random`, from all ones and
random starts) with both levels above their coverage and mutant bars; the
SymbiYosys proofs for the surviving mutants that change no output (`make
mutant-proofs`); constraints for every mode; both levels from RTL to GDS,
signed off by the `signoff` command and at its release bars; flat timing at
the kit's Liberty; a top that rebuilds exactly; the hand-off views (`make
handoff`); the UPF and its check against the netlist; the project's own
scripts, each seen to fail on a bad input; CI; the power goals of release
1.2, with the power tables of both releases by kind and unit in
`runs/power/` (`make power-tables`, `make power-compare`) and every clock
gate's duty, slack and place in `runs/gates/` (`make gate-report`).

Open:
- Release 1.3 (DAC format and spares) is not signed off. Open rows in
  signoff/pending: the top's held-wire route ends with 4 Metal2 markers
  after three rounds of pin access; the channel's route is clean but the
  splice of its wires crashes in `dbWireDecoder::getRule`; no sign-off
  group that needs the final ECO databases has run. The spares take 2.02%
  of the channel's cell area and 2.69% of the top's, above the 1.5% and 2%
  asked for, because each gate has a tie of its own. A `presetn` pulse
  shorter than about three `clk` cycles during a CTRL write that sets
  DAC_FORMAT can let the shadow apply that word after the format's reset
  releases, so the bus returns to offset binary until the copy rewrites
  CTRL; the bench does not test this case. The ECO scripts repeat some
  work between them (`flow/eco_edit.tcl` and `flow/eco_procs.tcl` each
  find free sites and make cells and nets; `duplicates` lists 11 pairs).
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
`make ci` (about 22 minutes on four threads): the model's checks, the
vector check, the bench from random starts, `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, the channel
through global placement with its checks, `signoff run --early` on both
levels, the floorplan checks, the four-state simulation, the self-tests of
the project's own checks (the scan stage's clock gate check and the power
tables among them), the unit benches and the mutant proofs. A dry run from
a clean checkout with an empty HOME passed 23 of 23 steps.

`make signoff` rebuilds both levels to GDS, ECOs included, runs the
`signoff` command on each and then the project's own scripts: `make
flat-timing`, `make check-layout`, `make check-ir`, `make check-upf`, `make
clock-report`, `make sim-four-state`, `make sim-scan`, `make sim-standby`,
`make power-standby`, `make gate-report` and `make handoff`. It took 100
minutes on eight threads in the release run, with a second build of both
levels beside it, and runs outside CI; `RECORD=--record` renews `runs/signoff.csv`. `make handoff`
alone collects the hand-off views of a finished run into `build/handoff/`
(GDS, netlists with and without supplies, LEFs, Liberty and SPEF at three
corners, the SDC of each mode, the UPF, per-rail IR reports and the standby
summary, with a manifest). `make backend` takes the channel to its GDS and
routed views, `make backend-top` the top, `make flow` both levels through
placement, and `make model` prints the model's figures. `make help` lists
the rest.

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

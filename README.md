# Tullow-EXC

Tullow-EXC is the four-station direct-RF FM exciter core of a combiner-site
exciter chip, in IHP SG13G2 at 138.24 MHz. Each station is a hardened channel
partition (`tullow_channel`, placed four times) that turns stereo audio and
RDS groups from an AXI4-Stream into FM carrier samples, four per clock, for a
552.96 MS/s RF DAC. The always-on top (`tullow_exc`) sums the stations lane by
lane, clips the sum to 16 bits and feeds the excess back as a level back-off,
and holds the APB4 registers, the supply sequencer for the switched VDD_CH
rail and the isolation clamps.

![Final top level: four channels around the spine, the DAC register at the east end of the east gap](runs/pictures/tullow_exc_final_182ab14.png)

Both levels are signed off. The closing `make signoff` run from an empty
build folder in a clean checkout at commit 182ab14 gave SIGNOFF PASS for
`tullow_channel` (28 checks passed) and for `tullow_exc` (29 passed), and
`signoff run --release` then gave SIGNOFF PASS on both (release 1.0, see
doc/release_1_0.rst). Of the project's own scripts, all passed but flat
timing, which misses setup by 0.204 ns inside each channel when it reads the
kit's newer cell Liberty (open, below and in `signoff/pending`). The figures
below come from that run (run record "Closing sign-off runs") unless the last
column says otherwise.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, channel | 138.24 MHz (7.2338 ns), setup at the slow corner with 5% OCV, hold at the fast corner too | setup +0.039 ns, hold +0.050 ns, in func and shift | closing run |
| Core clock, top | as above, in func, standby and shift | setup +0.331 ns, hold +0.132 ns | closing run |
| Flat timing over both levels | no negative slack in any mode | setup -0.204 ns (open: each channel's limiter, read with the kit's cell Liberty 0.1.4), hold +0.031 ns; every path through a channel port at least +0.805 ns; every loaded driver annotated | `make flat-timing`, closing run |
| Slew, capacitance, fanout | within the kit's limits | clean at both levels in every mode and corner; worst clock pin 63.3 ps (top) and 54.0 ps (channel) against 150 at the typical corner | closing run |
| DAC throughput | 4 samples a clock | 4.000 in the workload run | closing run |
| Clip back-off loop | at most 11 cycles, equal for all channels | 9 cycles, measured for each channel | bench `test=backoff`, closing run |
| Die area goals | channel at most 1,081,000 um2, top at most 5,270,000 um2 | channel 1,054,446 um2 (1,380.96 x 763.56 um), top 5,150,047 um2 (3,168.48 x 1,625.40 um) | closing run |
| Channel utilisation | 56 +- 2% | 57.5% | `make check-layout`, closing run |
| Plain channels between partitions | at most 40 um | 37.80 um, both gaps | `make check-layout`, closing run |
| Placed cells | planned 32,100 a channel and 11,100 in the top | 32,599 a channel, 14,138 in the top | closing run |
| Static IR drop, channel share | 0.6% at full load | VDD_CH 0.372%, VSS 0.426% | closing run |
| Static IR drop, top share | 1.0% at full load | VDD 0.650%, VDD_CH 0.520%, VSS 0.824% | closing run |
| Static IR drop, whole path | 1.6% at full load (2%, 24 mV, at 1.25 times) | VSS 1.250%, VDD_CH 0.891%, VDD 0.650% | `make check-ir`, closing run |
| Power on the workload | reported | 172.8 mW with four channels, 37.9 mW a channel (typical corner) | closing run |
| Standby recovery | within 40,000 cycles of power-good | `dac_valid` 94 cycles after power-good; each station's first non-zero sample 803 cycles after it, at both power-ups; bit-exact after each | `make sim-standby`, closing run |
| Standby on netlists | nothing unknown on `dac_*` or `apb_prdata` while VDD_CH is off | none in 13,965 cycles, with 2,550 flops, 3 SRAMs (768 words) and 7 outputs of each channel unknown while off | `make sim-standby`, closing run |
| DAC bus with stations disabled | zero from 7 cycles after the last enable falls, for any start state | held in every bench run, from zeros, all ones and random starts, and at gate level | bench, `make bench-random`, signoff gatesim, closing run |
| Line and branch coverage | 90% each | channel 98.5% / 98.0%, top 98.8% / 98.4% | closing run |
| Mutants caught | 85% of all, 70% of control | channel 26/30, 17/20; top 27/30, 18/20 | closing run |
| Scan shift | every chain exactly its reported length | 19 of 19 chains (top 686, 687, 634; channels 637 to 638) | `make sim-scan`, closing run |
| Outputs from reset, four-state | none unknown | none unknown from reset into RUN | `make sim-four-state`, closing run |
| UPF against the netlist | every name found | 16 strategies, 1,148 clamp cells, 1,152 channel pins, 22 supply connections, 0 failures | `make check-upf`, closing run |
| DRC, LVS, antennas | clean | clean at both levels | closing run |
| Sine accuracy, S = 8 | reported | 2.0 LSB max, 0.73 LSB RMS | `make model`, d4c2b9d |
| Stereo separation after the ramp | reported | 73.8 dB | `make model`, d4c2b9d |
| Pilot after the ramp | 9% nominal | 9.01% | `make model`, d4c2b9d |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact
reference model; the RTL of both levels; the self-checking top-level bench
(eleven runs, from zeros and, in `make bench-random`, from all ones and
random starts) with both levels above their coverage and mutant bars;
constraints for every mode; both levels from RTL to GDS, signed off by the
`signoff` command in the closing run and at its release bars; the hand-off
views (`make handoff`); the UPF and its check against the netlist; the
project's own scripts, each seen to fail on a bad input; CI.

Open:
- Flat timing fails setup by 0.204 ns in each channel, from
  `u_limiter.delayed_valid` to `u_limiter.remainder[0]`, in func and
  standby at the slow corner. Sign-off times the same path in the channel at
  +0.039 ns. Flat timing reads the kit's cell Liberty (revision 0.1.4), and
  `signoff` reads the copy in the flow scripts' platform (revision 0.1.3);
  how much of the 0.243 ns comes from the Liberty and how much from the two
  extractions has not been measured. Every path through a channel port has
  at least +0.805 ns, and hold passes (+0.031 ns).
- Channel mutants left alive: an interpolator slot select and an RDS read
  register whose changes no output shows (not proved), and an RDS check-word
  case that needs about 8 million cycles; top: a clamp bank's enable and
  test-mode pins stuck at 1, seen only while the channels are off, a shadow
  register that the copy always rewrites, and two RDS cases.
- The standby simulation compares each station over about 5.6 composite
  periods after power-up and replays only the first part of the bench's
  standby run.
- The top still places a diode at every channel pin (1,152). A trial on
  global routes without them, with the antenna areas of the channel's
  abstract, needed 55 diodes (14 on channel pin nets) and left no net over
  the rule; the detailed route without them was not run.
- No UPF-aware tool has read the UPF; `make check-upf` holds its names
  against the netlist and layout only.

The RTL was frozen at commit 48ad3cd. Seven changes followed, each for a
failing check or a review finding: a disabled station adds zero in the
summer (gate-level `test=apb` put a full-scale carrier on the DAC bus from
random starts), one input-enable and one back-off register per clamp bank
(setup -0.362 ns, 382.5 fF), the DAC register at the east port end, a later
`tuser` select in the ingress (all ae9430e), and one shared prefix adder,
carry-save adder and row compressor (0130843), and the multiplex
accumulator's add through that prefix adder (007e8a5: channel setup -0.029 ns
at 17bf237 on a ripple that no ECO could size). The specification's "RTL
freeze" section lists them with their reasons.

The planned size, from the placed-to-synthesized ratio of the signed-off
channel: 32,100 placed cells a channel and 11,100 in the top, 139,500 in the
core, from the synthesis of 0130843, and 32,700 a channel, 11,000 in the top
and 141,800 in the core from the final synthesis of 182ab14 (specification, "Planned size");
the closing run placed 32,599 a channel and 14,138 in the top. The first
plan's 18,000 a channel did not hold, because the phase unit, the four sine
lanes and the four level multiplies alone come to about 21,000 synthesized
cells.

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci` (about 18 minutes on four threads): the model's checks, the
vector check, the bench from random starts, `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, the channel
through global placement with its checks, `signoff run --early` on both
levels, the floorplan checks, the four-state simulation, the self-tests of
the project's own checks and the unit benches.

`make signoff` rebuilds both levels to GDS, ECOs included, runs the
`signoff` command on each and then the project's own scripts: `make
flat-timing`, `make check-layout`, `make check-ir`, `make check-upf`, `make
clock-report`, `make sim-four-state`, `make sim-scan`, `make sim-standby`
and `make handoff`. It took 77 minutes on eight threads in the closing run, and runs
outside CI; `RECORD=--record` renews `runs/signoff.csv`. `make handoff`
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
Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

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

# Tullow-EXC

Tullow-EXC is the four-station direct-RF FM exciter core of a combiner-site
exciter chip, in IHP SG13G2 at 138.24 MHz. Each station is a hardened channel
partition (`tullow_channel`, placed four times) that turns stereo audio and
RDS groups from an AXI4-Stream into FM carrier samples, four per clock, for a
552.96 MS/s RF DAC. The always-on top (`tullow_exc`) sums the stations lane by
lane, clips the sum to 16 bits and feeds the excess back as a level back-off,
and holds the APB4 registers, the supply sequencer for the switched VDD_CH
rail and the isolation clamps.

![Routed top level: four channels around the spine](runs/pictures/tullow_exc_routed_e588c10.png)

The channel partition signs off: `signoff run signoff/tullow_channel.toml`
gave SIGNOFF PASS on a build from an empty folder at commit d9feba7, and
again in the `make signoff` run at e588c10. The top level is routed to a
GDS with DRC and LVS clean, but it is not signed off: its first whole
sign-off run, in that `make signoff` run, failed eight checks. Two were
faults of the configuration and are mended, and a second run on the same
layout gave SIGNOFF OPEN, with each of the six remaining misses in
`signoff/pending` with its figure. The figures below come
from the commits named in the last column.

The RTL is frozen at commit 48ad3cd.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, channel | 138.24 MHz (7.2338 ns), slow corner with 5% OCV | setup +0.141 ns, hold +0.035 ns (fast), extracted | channel sign-off, d9feba7 |
| Core clock, top | as above | setup -0.362 ns (open), hold +0.155 ns (fast), extracted | top sign-off, e588c10 |
| DAC throughput | 4 samples a clock | 4.000 in the workload run | bench, d9feba7 |
| Clip back-off loop | at most 11 cycles, equal for all channels | 9 cycles, measured for each channel | bench `test=backoff` |
| Die | rectangle, channels in a 2x2 array | 3168.48 x 1617.84 um, channel 1380.96 x 759.78 um | sign-off, e588c10 |
| Power on the workload | reported | 170.5 mW at the top with four channels, 37.85 mW a channel | sign-off, e588c10 |
| Standby recovery | within 40,000 cycles of power-good | 94 cycles to the first valid sample, then bit-exact | bench `test=standby` (RTL) and `make sim-standby` (netlists) |
| Standby on netlists | nothing unknown on `dac_*` or `apb_prdata` while VDD_CH is off | nothing unknown with 2,550 flops, 3 SRAMs and 7 outputs of each channel unknown while off; two power-ups, all four stations bit-exact after each | `make sim-standby`, final netlists, e588c10 |
| Channel utilisation | 56% | 57.7% | channel sign-off, d9feba7 |
| Plain channels between partitions | at most 40 um | 37.8 um, both gaps | `make check-layout`, e588c10 |
| Cells per channel | about 18,000 placed | 32,408 placed (open, see below) | channel sign-off, d9feba7 |
| Cells in the top | about 10,000 | 12,644 placed, 8,788 logic cells | top sign-off, e588c10 |
| Static IR drop, channel share | 0.6% at full load | 0.430% (5.16 mV, VSS) | channel sign-off, d9feba7 |
| Static IR drop, top share | 1.0% at full load | VDD 1.273% (open), VDD_CH 0.867%, VSS 0.811% | top sign-off, e588c10 |
| Channel power on the workload | reported | 37.85 mW | channel sign-off, d9feba7 |
| Line and branch coverage | 90% each | channel 98.6% / 98.0%, top 98.9% / 98.4% | CI, 2b232f6 |
| Mutants caught | 26 of 30, 14 of 20 | channel 26/30, 17/20; top 28/30, 18/20 | CI, 2b232f6 |
| Sine accuracy, S = 8 | reported | 2.0 LSB max, 0.73 LSB RMS | `make model`, d4c2b9d |
| Stereo separation after the ramp | reported | 73.8 dB | `make model`, d4c2b9d |
| Pilot after the ramp | 9% nominal | 9.01% | `make model`, d4c2b9d |
| Outputs from reset, four-state | none unknown | none unknown from reset into RUN | `make sim-four-state`, RTL |
| Scan shift | every chain exactly its reported length | channel 4 of 4 chains exact (637 to 638 flops), top with four channels 19 of 19 | `make sim-scan`, final netlists, e588c10 |
| Flat timing, top with four channels | no negative slack in any mode | func setup -0.781 ns (open), hold +0.014 ns (fast); 2,016 drivers a channel unannotated | `make flat-timing`, e588c10 layouts |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact
reference model; the RTL of both levels, bit-exact with the model and
frozen; the self-checking top-level bench (ten runs, about 19 s at RTL)
with both levels above their coverage and mutant bars; constraints for
every mode; the channel partition from RTL to a signed-off GDS with its
routed views; the project's own scripts for flat timing, layout, IR drop
and the three simulations, each with a bad input that it is seen to fail
on; CI.

Open:
- The top's sign-off misses, from the run at e588c10: setup -0.362 ns on
  the clamp enable into the channels' inputs; 86 slew and 96 load misses on
  the ingress and DAC nets across the gaps, which have no repeaters; 6
  antenna nets after two repair rounds; 4 shorts where the top's Metal1
  rails touch the channels' obstructions; VDD drop 1.273% at the DAC
  buffers against 1.0%; and gate-level `test=apb` from random starts,
  whose cause is not yet found.
- The top's flow at 3ba7672 routes the top with no router marker and no
  antenna violation and clears the shorts and the gap buses' slew and load
  misses, but has had only a partial sign-off (setup -0.016 ns on one
  ingress path, back-off register outputs at 382.5 fF against 300). The
  figures above and `signoff/pending` are those of e588c10.
- Flat timing across the levels misses setup by 0.781 ns on the same clamp
  enable, and reads 2,016 drivers in each channel without parasitics,
  whose net names hold the characters `/` and `:`.
- The channel has 32,408 placed cells against the estimate of 18,000. It
  is inside the specification's limit of 36,000, and the segment trial
  found no setting of S that comes near the estimate.
- The UPF is written for standard tools and is not read by the flow.
- The prefix-adder and carry-save functions are repeated in the phase unit,
  the sine lane and the level multiply. They would be one shared module,
  but the RTL is frozen.
- The four-state and standby benches repeat the top's port hookup of the
  top-level bench.
- The standby simulation compares each station over about 5.6 composite
  periods after power-up, and replays only the first part of the bench's
  standby run, because the bench does not elaborate in Icarus.

Every miss of the top stands in `signoff/pending` with its figure.

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci` (about 14 minutes on four threads): the model's checks, the
vector check, `signoff run --only lock,design,bench,mutants` and `--only
coverage` on both levels, the channel through global placement with its
checks, `signoff run --early` on both levels, the floorplan checks, the
four-state simulation, the self-tests of the project's own checks and the
unit benches.

`make signoff` rebuilds both levels to GDS, runs the `signoff` command on
each and then the project's own scripts: `make flat-timing`, `make
check-layout`, `make check-ir`, `make sim-four-state`, `make sim-scan` and
`make sim-standby`. It takes hours and runs outside CI. `make backend`
takes the channel to its GDS and routed views, `make backend-top` the top,
`make flow` both levels through placement, and `make model` prints the
model's figures. `make help` lists the rest.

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

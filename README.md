# Tullow-EXC

Tullow-EXC is the four-station direct-RF FM exciter core of a combiner-site
exciter chip, in IHP SG13G2 at 138.24 MHz. Each station is a hardened channel
partition (`tullow_channel`, placed four times) that turns stereo audio and
RDS groups from an AXI4-Stream into FM carrier samples, four per clock, for a
552.96 MS/s RF DAC. The always-on top (`tullow_exc`) sums the stations lane by
lane, clips the sum to 16 bits and feeds the excess back as a level back-off,
and holds the APB4 registers, the supply sequencer for the switched VDD_CH
rail and the isolation clamps.

![Placed top level: four channels around the spine](runs/pictures/tullow_exc_place_ab81900.png)

The design is not signed off. Both levels are placed and meet setup at
placement; the channel has also been routed to a GDS once, on older RTL.
Clock trees and routing of the top, the standby simulation on the final
netlist, IR drop and a whole sign-off run are the next work. The figures
below come from the commits named in the last column.

## Targets and results

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock | 138.24 MHz (7.2338 ns), slow corner with OCV | placed WNS +0.056 ns channel, +0.339 ns top (ideal clocks) | second placement, ab81900 |
| DAC throughput | 4 samples a clock | 4.000 in the workload run | bench, ab81900 |
| Clip back-off loop | at most 11 cycles, equal for all channels | 9 cycles, measured for each channel | bench `test=backoff`, ab81900 |
| Standby recovery | within 40,000 cycles of power-good | 94 cycles to the first valid sample, then bit-exact (RTL only) | bench `test=standby`, d3314fd |
| Channel utilisation | 56% | 55.3% | second placement, ab81900 |
| Plain channels between partitions | at most 40 um | 37.8 um | second placement, ab81900 |
| Cells per channel | about 18,000 placed | 30,825 placed (open) | second placement, ab81900 |
| Cells in the top | about 10,000 | 10,481 placed | second placement, ab81900 |
| Sine accuracy, S = 8 | reported | 2.0 LSB max, 0.73 LSB RMS | `make model`, d4c2b9d |
| Stereo separation after the ramp | reported | 73.8 dB | `make model`, d4c2b9d |
| Pilot after the ramp | 9% nominal | 9.01% | `make model`, d4c2b9d |
| Mutants caught (bar 85% and 70%) | all, control | top 28/30, 18/20; channel 26/30, 17/20 | CI run, ab81900 |
| Line and branch coverage (bar 90%) | each level | lines 98.6%, branches 98.0% channel; 98.9%, 98.4% top | coverage check, ten runs |
| Static IR drop | 2% on each rail | not run yet | |
| Flat timing, top with four channels | no negative setup or hold slack in any mode, 0.22 ns and 0.05 ns uncertainty, 5% derates | not a pass, since the top has no extraction yet. Setup WNS +0.088 ns (func), hold WNS +0.070 ns (fast), worst path across a channel port +1.276 ns | `make flat-timing`, channel routed, top placed, ideal clocks |
| Final layout against the plan | channel 56% utilisation, gaps at most 40 um, every pin on its planned edge | channel 57.6% routed, top placed with gaps of 37.8 um and a spine at 46.7% (at most 52%), every pin in place | `make check-layout`, channel routed, top placed |
| Static IR drop by level, full load | channel 0.6%, top 1.0%, at most 1.6% on a rail | channel 0.128% VDD_CH and 0.114% VSS, top not run yet | `make check-ir`, channel routed |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact
reference model; the RTL of both levels, bit-exact with the model; the
self-checking top-level bench (ten runs, about 19 s at RTL) with both
levels above their mutant and coverage bars; constraints for every mode; the flow through
placement of both levels on the planned floorplans, meeting setup; the UPF;
CI.

Open:
- The channel has about 30,800 placed cells against the estimate of 18,000
  (`runs/segment_trial.rst`).
- Clock trees and routing: the channel has been routed once on older RTL
  (`runs/channel_backend.rst`), the top stops at global route on
  congestion.
- Not run yet: gate-level simulation, equivalence, crossings,
  sign-off timing with parasitics, power and IR drop, DRC and LVS, the scan
  shift simulation, the four-state simulation, the standby simulation on
  the final netlist and flat timing.
- The UPF is written for standard tools and is not read by the flow.
- The prefix-adder and carry-save functions are repeated in the phase unit,
  the sine lane and the level multiply; they should become one shared
  module.

Every miss stands in `signoff/pending` with its figure.

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs
`make ci`: the model's checks, the vector check, `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, the channel through global
placement with its checks, `signoff run --early` on both levels, the
floorplan checks, the self-tests of the physical checks and the unit
benches. `make help` lists the other targets; `make flow` takes both levels
through placement, `make backend` takes the channel on to its GDS, and `make
model` prints the model's figures. `make flat-timing`, `make check-layout`
and `make check-ir` hold the finished levels to the plan. They read the
sign-off runs in `build/signoff` and the flow's databases, and build
nothing.

The project needs, on the PATH: the `signoff` command (the project's
sign-off tool; only its SIGNOFF PASS signs a level off), Yosys with its
Slang frontend, OpenROAD, OpenSTA (`sta`), Verilator, Python 3 with numpy,
and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | reference model, coefficient tables, measurements |
| `rtl/` | `channel/`, `top/` and the wrappers in `lib/` |
| `tb/` | top-level bench and its vectors (generated by the model) |
| `tests/` | cases, unit benches |
| `constraints/`, `flow/` | SDC by mode, and the Tcl flow by stage |
| `signoff/` | sign-off configurations and pending items |
| `runs/` | run table and records |

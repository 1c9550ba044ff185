# Proofs for surviving mutants

The sign-off mutant run replaces a mutant only when its own proof shows that
no output changes. Some mutants of the RDS encoder, the interpolator and the
clamp banks change no output either, but that proof does not decide them
within its time, so they are counted as survivors. `make mutant-proofs`
proves them here with SymbiYosys (Yosys with its Slang frontend, the yices
solver) in about two minutes.

## Miters

Each miter holds the unit from `rtl/` and a copy of it in which every module
is renamed `NAME_mutant` and one edit makes the mutant. Both copies get the
same inputs, and the first cycle is in reset. The miter asserts that every
output is equal in every cycle, together with the register relations that
make the assertion inductive, and smtbmc proves the whole set by
k-induction. An edit must match its source exactly once, so a change in
the RTL stops the run instead of proving something else.

In the RDS miter each copy reads its buffer through `sram_256x16_read.v`, a
stand-in for the kit macro whose output loads an unconstrained word on each
read and holds it until the next, as the kit model does. Both copies read
the same word, and the miter asserts that their macro pins are equal in
every cycle, so a pair of real buffers would hold and return the same
words. Ticks come at any spacing of four cycles or more (the channel gives
720). The proof needs that spacing, because a block read lands in the read
register three cycles after its tick, where the bit update takes it.

| Proof | Mutant (sign-off's text) | Result |
|---|---|---|
| `interp_product_slot` | tullow_interp.v:162: u_interp.product_slot stuck at 1 | equivalent |
| `interp_slot_bit1` | tullow_interp.v:162: u_interp.slot[1] stuck at 1 in 'slot != 6'd0' | equivalent |
| `rds_version_position_stuck` | tullow_rds.v:212: 'position == 5'd0' stuck at 1 (u_rds.version_b) | equivalent |
| `rds_version_position_inverted` | tullow_rds.v:212: 'position == 5'd0' inverted (u_rds.version_b) | equivalent |
| `rds_read_data_unreset` | tullow_sram_256x16.v:37: u_rds.u_buffer.read_data is never reset | equivalent |

The interpolator's extra add in slot 0 changes only the accumulator, and the
first product of every pass reloads both halves before either output
register takes it. The version B flag is written again within block B, but
the read register holds block B for the whole block. The read register's
value from before the first read after a reset is never used, because a
bit that uses it always starts with a read.

## Clamp banks

`clamp_check.sv` proves, with the channels as black boxes and the shadow's
standby and loaded flags left free, that each bank's input-enable copy
equals the sequencer's input enable, and that while this enable is low the
channel reset is asserted and the outputs are isolated. The same enable
drives the channel clock gate, so outside test mode no channel clock edge
comes while an input clamp is closed. In the channel RTL the only input
with a path to an output that passes no register is `s_axis_tuser`, which
selects between two ready flags that the reset clears. An input clamp bit
or a bank's input enable stuck at 1 therefore changes nothing that the RTL
can show (sign-off's tullow_clamp.v:15, bank 0 bit 128, and
tullow_exc.v:288, bank 1). On silicon the difference is current into the
unpowered rail, which no RTL simulation models.

A bench that drives the channel outputs unknown from the fall of
`vdd_ch_en` until power-good rises would see a stuck output clamp. It has
to force `dut.u_ch0` to `dut.u_ch3`, and `signoff run --only design,bench`
fails it (bench/inside: the bench reaches inside the design), so the bench
does not do it. The output clamps are seen through the ports instead, in
part. `test=apb` reads every STATUS register while the channels are off and
expects 0, where a stuck clamp on the top bit of the gain would pass the
256 that a channel holds in reset. Every run checks that the DAC bus is 0
while `dac_valid` is low, which sees a stuck lane clamp at a power-down,
in the cycle after the isolation closes, when the lanes still carry the
carrier and the stuck bit happens to be 1. A stuck clamp on the other
status bits or on the ready flag shows only if a status capture falls in
that cycle, and the bench does not aim for it.

## Self-tests

Three entries are real changes and must fail with a counterexample: the RDS
read request held through a reset, the interpolator's first high half added
to the old accumulator, and a sequencer that releases the channel reset in
SETTLE. The script fails when sby is missing, when a proof ends UNKNOWN or
times out, and when a self-test passes.

## Left open

Three control mutants of the RDS encoder first change an output deep in a
group, and each RDS bit takes 116,413 cycles. The bench runs about 40,000
cycles a second with four stations, and sign-off gives each mutant run 12
seconds of processor time, so no bench run reaches them. No input shortens
the bit clock, which follows the composite counter.

| Mutant | First output change | Cycles from the group start |
|---|---|---|
| tullow_rds.v:89, bit_start stuck at 0 for u_rds.block (channel) | check word of block B, bit 42 | 4.9 million |
| tullow_rds.v:205, bit_pending stuck at 1 for u_ch3.u_rds.check (top) | first check bit of block A, bit 16 | 1.9 million |
| tullow_rds.v:89, bit 1 of block + 1 stuck at 0 for u_ch0.u_rds.block (top) | check word of block C, bit 68 | 7.9 million |

The unit bench in `tests/unit/composite` drives the encoder alone with a
tick every four to nine cycles and compares whole groups with the model,
version B groups included, but sign-off counts only benches of each level's
top.

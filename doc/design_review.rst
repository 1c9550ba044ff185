Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards. A second reading of the plan
added the cases S1 to S4, and the changes made to close the layout (from
commit ae9430e) were read against the same cases and added C1 to C3. The power recovery of release 1.2 (clock gates, a leaner
tree and downsizing, at the same function, clock and outline) was read
against the released design and added P1 to P5. The functional ECO of
release 1.3 (the DAC format and the spare cells, made on release 1.2's
frozen layout) was read against release 1.2 as released and added E1 to
E5. Every finding below has a
failing case, a fix in the specification or the flow, and a bench run,
assertion or named run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Power-good rises and the channels are out of reset within a few
       cycles, but every SRAM is empty. The look-ahead alone needs 184,320
       cycles to refill and an RDS bit 116,413, so no station can match an
       uninterrupted run within 40,000 cycles.
     - high
     - Correct output is defined as bit-exact agreement with the model
       restarted at the channel reset release. The power-up path is about
       93 cycles. The standby simulation makes every channel flop, SRAM
       word and output unknown while off.
     - bench ``test=standby``; standby simulation on the final netlist
   * - R2
     - The 65th RDS group for one station holds the shared stream until a
       group is freed, up to 87.6 ms, while each audio buffer covers 5.3
       ms, so all four stations underrun.
     - high
     - RDS never holds the stream for a full buffer. A group that finds its
       buffer full is dropped and sets a sticky overflow flag. A disabled
       station drops its beats.
     - bench ``test=buffers``
   * - R3
     - Standby is cleared 100 ns after the enable drops. Power-good still
       reads high from the collapsing rail, and the sequencer releases reset
       and isolation onto it.
     - high
     - After dropping the enable, the sequencer waits for synchronized
       power-good to read low and for 2,048 cycles before it raises the
       enable again.
     - bench ``test=standby`` (stale power-good held by the board model)
   * - R4
     - A linear ramp between 192 kHz samples has a sinc squared response,
       0.878 at 38 kHz, so a tone in L alone decodes with a separation of
       23.7 dB and RDS lands 2.6 dB low.
     - high
     - A seven-tap droop-compensation FIR at 192 kHz, flat within 0.2 dB to
       57 kHz, ahead of the limiter.
     - ``make model`` (separation, pilot and RDS levels after the ramp)
   * - R5
     - ``rst_n`` alone returns the shadow to its reset values while the APB
       file keeps the carrier word, so the stations run on defaults while
       APB reads the programmed carrier.
     - medium
     - After either reset the whole APB file is copied into the shadow, and
       the channels stay off, in reset and isolated until the copy is done.
     - bench ``test=reset_clk``
   * - R6
     - The reset synchronizers sit in the top's chains, so shifting a 0
       through their last stage resets the domain, and the ``vdd_ch_en``
       flop shifts too and cuts VDD_CH during the channels' shift.
     - medium
     - In ``test_mode`` every synchronized reset comes from its port and
       ``vdd_ch_en`` is held high.
     - bench ``test=apb`` (test mode check); scan shift simulation
   * - R7
     - If the delay holds the whole composite, a limiter gain of 0.5 halves
       the pilot. If pilot and RDS are added after the delay, the pilot
       leads the delayed subcarrier by 240 degrees at 38 kHz.
     - medium
     - The delay word holds the audio multiplex and the pilot-plus-RDS field
       as two halves built from one pilot phase. The limiter scales only
       the audio half.
     - bench ``test=workload`` (bit-exact with the limiter active)
   * - R8
     - A buffer level stepping from 127 to 128 changes every bit, so an
       unsynchronized ``pclk`` read can return 0 or 255, and a one-cycle
       underrun flag is seen a third of the time.
     - medium
     - Sticky ``clk``-side flags, captured in one cycle on a handshake
       request from ``pclk``. APB reads the ``pclk`` copy, and a read
       clears only the flags it returned.
     - bench ``test=buffers`` (level and flag reads)
   * - R9
     - The registers planned in the top come to about 1,400 scan flops,
       leaving 7.1 um2 for each of the other 8,600 cells, less than a
       ``nand2_1``.
     - medium
     - The top is budgeted at about 175,000 um2 in a spine of about 240 um,
       and the first placement replaces the figure.
     - placement run of the top (runs/)
   * - R10
     - 18,000 and 82,000 are placed counts. Sized at synthesis, a channel
       would place at about 21,000 cells.
     - medium
     - The segment count is set from the placed count, with the ratio of
       placed to synthesized cells measured at the first placement.
     - segment-count trial (runs/)
   * - S1
     - A beat accepted into the slice as standby begins waits with
       ``tvalid`` high. After power-up the channel is out of reset four or
       more cycles before isolation opens, sees its own ready high and takes
       the beat every cycle, while the slice sees the clamped ready low.
     - high
     - The top gates each channel's ``s_axis_tvalid`` with the isolation
       signal that clamps its ``s_axis_tready``.
     - bench ``test=standby`` (audio level after power-up)
   * - S2
     - A short ``rst_n`` just after standby dropped the enable resets the
       sequencer's off-time guard, and the next power-up trusts a stale
       power-good.
     - high
     - ``rst_n`` puts the sequencer in its off state, and every power-up
       needs power-good low and the full off time counted from the release.
     - bench ``test=reset_clk``; unit test of the sequencer
   * - S3
     - With VDD_CH off the top still drives about 100 ``cfg_*`` wires, the
       ingress data and the clock into each channel. An antenna diode to the
       supply on a high input forward-biases and feeds VDD_CH from VDD.
     - high
     - Every channel input, the clock included, is held low from the cycle
       after channel reset is asserted until power-good, and restored
       before the reset is released.
     - unit test of the top (every channel input pin 0 while off)
   * - S4
     - ``presetn`` during a settings transfer clears the held data while
       the ``clk`` side is about to load it, so an on-air station takes the
       reset value or a mixture.
     - medium
     - The transfer's address and data sit in registers that ``presetn``
       does not reset and that change only while no request or
       acknowledge is active.
     - bench ``test=reset_apb`` (presetn swept across a transfer); unit
       test of the top
   * - C1
     - Test mode entered with ``rst_n`` high releases the channels at the
       instant their clock starts. A channel whose reset never acted still
       holds its start values, and the summer put three such samples on the
       DAC bus with every station disabled (7fff7fffa5a108d5).
     - high
     - The summer clears a station's inputs while its shadow enable,
       delayed as the channel delays it, is low, so the DAC bus never
       depends on a disabled channel's state.
     - bench DAC-bus monitors in every run; ``make bench-random``;
       signoff gatesim from random starts and all ones
   * - C2
     - One input-enable register drives about 400 input clamps in all four
       banks across the spine, 0.36 ns over the clock at the slow corner.
     - medium
     - Each clamp bank has its own copy of the register beside it, loaded
       from the same next value, so the sequence is unchanged.
     - top sign-off setup; ``make flat-timing``
   * - C3
     - The channel's timing view took its checks at ideal slews, without
       the 5% derates and from nominal capacitance, so the top read the
       boundary paths up to 0.42 ns better than flat timing.
     - medium
     - The view's checks are tables over data and clock slew from the
       derated worst slack at each port, at each corner's capacitance.
     - ``make flat-timing`` against the top's sign-off; ``make
       clock-report``
   * - P1
     - The bench's ``test=test_mode`` run holds ``test_mode`` high and
       ``scan_en`` low and compares every DAC sample. A gate held open by
       ``test_mode`` reloads its registers every cycle (the shadow's station
       registers would take ``word_data``), and a gate from synthesis has
       its test pin tied low, so in shift it stays shut wherever the
       shifted state decodes its enable to 0.
     - high
     - Every gate from synthesis has its test pin on the scan enable (in a
       channel, its clamped ``scan_en`` pin). The scan stage moves each
       tied pin there and fails on a gate that does not trace to
       ``scan_en``. The channels' own gate in the top stays on
       ``test_mode``, and the top has no other gate.
     - ``make scan-gates-selftest``; signoff gatesim (bench on both
       netlists); ``make sim-scan``
   * - P2
     - The kit's fanout limit of 8 binds clock nets, so leaves keep at most
       8 sinks, and ``sg13g2_slgcp_1`` gives about 0.167 ns of slew into a
       39 fF leaf at the typical corner, over the 150 ps clock pin limit.
     - high
     - Clusters stay at 8. The saving comes from ``sg13g2_buf_2`` leaves
       (about 0.09 ns into 40 fF) and the subtrees below closed gates. The
       tree builder puts a buffer below each gate, and the tree stage gives
       any clock driver with more than 8 loads a buffer for each 8 of them.
     - signoff ``electrical`` and ``clocks``; run record "Release 1.2 runs"
   * - P3
     - The channel catches 26 of 30 drawn mutants against a bar of 26.
       Gates written into the RTL would change the draw, and one new
       survivor fails the channel under a bench that cannot change.
     - high
     - Gates go in at synthesis (Yosys ``clockgate``), so the RTL and its
       draw stay as released.
     - signoff ``mutants`` at both levels
   * - P4
     - The top's worst path starts at the ingress beat registers on the
       late ``head_free``, and five of the channel's ten worst endpoints at
       Liberty 0.1.4 start or end on phase-unit enable registers. A gate
       adds 0.26 to 0.33 ns at the slow corner, and the enable is checked
       at the gate's earlier clock.
     - high
     - Only named channel groups are gated, each with launch and enable
       slack above 0.33 ns at both Liberty revisions before gating (``make
       gate-candidates``). The phase unit, the ingest's words and five
       channel groups short of slack stay on their multiplexers. The top
       has no gates: in a trial its gates joined the channels' gate in the
       tree builder's macro tree, and the top's registers were clocked
       1.2 ns later.
     - ``make gate-report``; signoff timing; ``make flat-timing``
   * - P5
     - ``repair_timing`` cannot run on the routed database, and the ECO
       only upsizes, so downsizing after the ECO has no tool and would use
       up the margin that the ECO keeps for routed results.
     - medium
     - Power recovery runs in the clock tree stage after hold repair, with
       the ECO's setup margin, and hold is repaired again after it.
     - signoff timing; the ECO's closing figure against ``make
       flat-timing``
   * - E1
     - Release 1.2's timing ECO replays its edits on the global-route
       database and routes every net again, because the router cannot read
       back the wires that end off the grid at the SRAM pins and ports
       (DRT-1010). Routing every net again moved untouched paths by up to
       0.13 ns, more than the 50 ps that release 1.3 may lose.
     - high
     - Only the nets that the ECO makes or changes are routed, in a scratch
       session from the DEF in which every other net is held as special
       wiring, and their wiring is spliced back. The stage fails if any
       other net's wiring differs from the start.
     - ``flow/eco_route_held.tcl`` report; signoff ``frozen`` and timing
   * - E2
     - The frozen check leaves fill and diodes out and fails an ``except``
       entry that matches no change, so fillers listed there fail both
       levels, and the channel, which removes nothing, could never pass.
     - high
     - ``except`` names only logic cells that the ECO removes. Neither ECO
       removes one, so neither configuration has an ``except``.
     - signoff ``frozen`` at both levels
   * - E3
     - With DAC_FORMAT at 1, ``rst_n`` alone clears a ``clk``-side format
       register reset like STANDBY and the DAC register, so every lane
       carries 0x0000, negative full scale in offset binary, for the reset
       and the 40 to 60 cycles of the copy after it, while APB still reads
       the format as 1.
     - high
     - The register keeps two's complement and one XOR a lane after it
       inverts the sign bit. The ``clk``-side format is cleared by
       ``presetn`` through its own synchronizer and never by ``rst_n``, and
       takes only a word captured at least a cycle after that
       synchronizer releases.
     - bench ``test=dac_format`` (``rst_n`` alone and ``presetn`` alone
       with the format at 1) and ``test=format_reset`` (``presetn`` pulses
       swept across a CTRL transfer)
   * - E4
     - A spare flop on a leaf behind one of the channel's 31 clock gates,
       or behind the top's gate for the channel clocks, cannot become a
       working register by rewiring its data and reset, and loading the
       channel-pin tree moves the clock that flat timing is balanced to.
     - medium
     - Spare flops join only leaves of the free-running tree of their own
       clock, or a leaf buffer of their own on its trunk.
     - ``make spare-report`` (fails on a spare behind a gate)
   * - E5
     - Copying the fan-in cones of the DAC register's sign bits from the
       new synthesis puts fresh gates from the summer's sum registers
       beside the DAC register, so about 1.4 mm of unbuffered wire crosses
       the east gap again, a path that missed setup by 0.53 ns until the
       closure's timing ECO buffered it.
     - medium
     - Release 1.2's cones stay. The patch adds one gate at each changed
       register's D pin, one XOR a sign bit between the DAC register and
       its output buffer, and the format register beside them.
     - signoff ``equiv`` against the patched RTL's synthesis; signoff
       timing

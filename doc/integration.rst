Integration notes
=================

Tullow-EXC is delivered as one hard block, ``tullow_exc``, that holds four
placed copies of the channel partition ``tullow_channel``. This note covers
what the chip around it has to provide and what it can rely on.

Clocks and resets
-----------------

``clk`` must be 138.24 MHz, a quarter of the DAC's sample clock, and in a
fixed phase with it, since the DAC bus carries four samples a cycle. ``pclk``
may be any clock up to 50 MHz, with no phase relation to ``clk``. Both
resets may be asserted at any time and released asynchronously. The block
synchronizes their release.

After ``rst_n`` alone the block restores its settings from the APB file by
itself and powers the channels up again. After ``presetn`` the settings are
at their reset values, STANDBY included, and software must program them
again.

Bringing the stations up
------------------------

The block comes out of reset in standby, with VDD_CH off. Software writes
each station's CARRIER, LEVEL, SUBCARRIER and CONTROL registers, then writes
0 to CTRL. The sequencer then raises ``vdd_ch_en``, waits for ``vdd_ch_good``,
and releases the channels. ``s_axis_tready`` rises when the stations can take
data, and the first audio frames and RDS groups of each station should arrive
within about 700 cycles of that, or the station starts with silence and sends
no RDS until its first group arrives. SEQ_STATUS shows the sequencer's state.

Board load switch
-----------------

``vdd_ch_en`` high asks the board for VDD_CH. ``vdd_ch_good`` must rise only
once the rail is within its limits and must fall as soon as it leaves them.
After dropping the enable, the sequencer waits for power-good to read low and
at least 2,048 ``clk`` cycles (14.8 us) before it raises the enable again, so
the switch may take that long to discharge the rail. A fall of power-good
that was not requested is treated as a fault: the channels are isolated
within a few cycles and SEQ_STATUS sets its sticky fault flag, but the
samples of those few cycles are not guaranteed.

While VDD_CH is off, every channel input, the clock included, is held low by
the top, and every channel output is clamped to 0, so the always-on logic
never drives the unpowered rail.

Data interfaces
---------------

The AXI4-Stream port takes one 64-bit beat a clock for any station. An audio
beat waits while its station's buffer is full, which holds the shared stream
for at most one frame time (2,880 cycles). An RDS group is never held for a
full buffer: it is dropped and flagged. A disabled station takes and drops
its beats. The DAC bus is registered, lane 0 in bits 15:0, and ``dac_valid``
is high while the samples are live. ``dac_data`` is 0 whenever ``dac_valid``
is low.

Test
----

In ``test_mode`` the isolation is open, the channels' clock runs and every
reset comes straight from its port, and ``vdd_ch_en`` is held high. The scan
chains are listed in the interface document. They are not stitched yet.

Known limitations
-----------------

* The interpolation filter is flat to 15 kHz but takes only 9.5 dB off audio
  between 19 and 24 kHz, while it rejects the 48 kHz images by 59 dB. The
  audio source must be band-limited to 15 kHz, as broadcast audio
  processors usually are.
* The RDS biphase symbols are not shaped.
* On rare full-scale material the limiter's gain has not settled when a loud
  sample leaves the delay, and the final clamp bounds the deviation instead
  (7 composite clip events in 6,000 samples of full-scale noise in the
  model).
* The channel is about 30,800 placed cells against the estimate of 18,000.

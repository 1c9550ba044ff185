Tullow-EXC specification
========================

Tullow-EXC is the four-station direct-RF FM exciter core of a combiner-site
exciter chip, built in IHP SG13G2. It runs on one 138.24 MHz clock (``clk``)
and feeds a 552.96 MS/s RF DAC with four samples per clock. Each station is a
hardened channel partition (``tullow_channel``, instances ``u_ch0`` to
``u_ch3``) that turns stereo audio and RDS groups into carrier samples. The
always-on top (``tullow_exc``) adds the four stations lane by lane, clips the
sum to 16 bits, feeds the clip excess back to the stations as a level
back-off, and holds the APB4 register file, the supply sequencer and the
isolation clamps. The channels sit on the switched supply VDD_CH, the top on
VDD.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Every arithmetic step below is exact: the model
and the RTL must agree bit for bit. Port and register details are in the
interface document, the review findings in the design review document.

Rates and timing
----------------

Every rate in a channel is an integer division of ``clk``.

========================  ===============  ============================
Quantity                  Value            In ``clk`` cycles
========================  ===============  ============================
DAC sample rate           552.96 MS/s      4 samples a cycle (lanes)
composite sample rate     192 kHz          one sample every 720 cycles
audio frame rate          48 kHz           one frame every 2,880 cycles
pilot                     19 kHz           exactly 19/192 of a composite sample
RDS bit rate              1,187.5 bit/s    16 pilot cycles (not an integer)
========================  ===============  ============================

Channel time
~~~~~~~~~~~~

Channel time ``t`` counts rising edges of ``clk`` after the channel reset is
released. A register's value "at ``t``" is its value after ``t`` edges, so
every register holds its reset value at ``t = 0``. The composite counter
``cnt`` is 0 at ``t = 0`` and counts 0 to 719, wrapping. A *tick* is the edge
at which ``cnt`` wraps to 0, so ticks fall at ``t = 720 m`` for ``m >= 1``.
Period ``m`` is the span ``720 m <= t < 720 (m + 1)``.

Composite sample ``n`` (``n >= 0``) is computed during period ``n + 1``,
from the state that the tick at ``t = 720 (n + 1)`` leaves, and its result
``c[n]`` is ready at least 20 cycles before the tick at ``t = 720 (n + 2)``,
which is the first to use it. The phase unit needs that lead to form its
reload values, and the channel meets it with about 265 cycles to spare. The schedule of the work inside a period is free. Only the values
at ticks are specified. In the RTL the signal ``tick`` is high in the cycle
before a tick edge (``cnt = 719``), and every unit acts on the edge at which
``tick`` is high.

Frequency word and phase
------------------------

The phase is a 44-bit unsigned number, 32 integer bits of a carrier cycle
and 12 fraction bits, with modulo-2^44 arithmetic everywhere. The carrier
word ``cfg_carrier`` is ``round(f_carrier / 552.96 MHz * 2^32)``, so one LSB
is 0.1287 Hz and 98.1 MHz is 0x2D6A_AAAB (an example, not a default).

The composite maps to frequency by a fixed constant. A composite value ``c``
(16-bit signed) gives the deviation ``d(c) = c * 72816`` in 44-bit units, so
full scale (32,767) is 74,995.9 Hz and the limiter's bound of 32,767 holds
the deviation inside 75 kHz.

The frequency word ``f`` and the ramp step ``s`` are registers, both reset
to 0, and ``p`` is the phase register, reset to 0. With ``c[j] = 0`` for
``j < 0``:

* at a tick ``t = 720 m``:
  ``f = (cfg_carrier << 12) + d(c[m-3])`` and
  ``s = ((c[m-2] - c[m-3]) * 103560) >>> 12``;
* at any other edge: ``f <- f + 4 s`` and ``s`` holds;
* at every edge: ``p <- p + 4 f + 6 s`` (old values of ``f`` and ``s``).

``>>>`` is an arithmetic shift right (floor). The products are exact signed
integers. ``103560 / 4096 * 2880`` is 72,815.6 against 72,816, so a ramp
ends short of the next start value by at most 0.4 of a 44-bit LSB per
composite step plus one step of ``s``, about 1e-4 Hz, and the reload then
sets the start exactly. During period ``m`` the frequency therefore ramps linearly from
``d(c[m-3])`` towards ``d(c[m-2])``, a first-order hold. The channel registers
``cfg_carrier`` at its input every cycle, and the tick uses that register,
so a carrier change reaches the tick one cycle later than it reaches the
port. Before the first tick ``f`` is 0 and the lanes output
the sine of phase 0.

At every ``t`` the four lane phases are

* ``phi0 = p``
* ``phi1 = p + f``
* ``phi2 = p + 2 f + s``
* ``phi3 = p + 3 f + 3 s``

that is ``p + k f + s k (k - 1) / 2`` for lane ``k``, lane 0 the earliest.
The unit that computes them may register them in any pipeline, but the sine
lane outputs are defined from them as below.

Sine lanes
----------

Each lane maps the top 18 bits of its phase to a 16-bit signed sine by the
factorized second-order interpolation ``y = (a x + b) x + c`` of the first
reference document (Wang et al., "74-dBc SFDR 71-MHz Four-Stage Pipeline
ROM-Less DDFS Using Factorized Second-Order Parabolic Equations", Section II)
over ``S`` equal segments of a quadrant.

``S`` is the RTL parameter ``SEGMENTS`` of ``tullow_channel`` (4, 8 or 16),
``L = log2(S)`` and ``W = 16 - L``.

1. ``q = phi[43:42]`` (quadrant), ``u = phi[41:26]`` (16 bits).
2. Fold: ``v = q[0] ? ~u : u`` (16-bit ones' complement).
3. ``j = v[15:16-L]`` (segment), ``x = v[W-1:0]`` (unsigned, ``W`` bits).
4. From the constant table: ``A[j]`` (16-bit signed), ``B[j]`` (16-bit
   unsigned) and ``C[j]`` (17-bit unsigned).
5. ``inner = (A[j] * x) >>> W``
6. ``slope = B[j] + inner``
7. ``y2 = (slope * x) >>> 14``
8. ``y = (y2 + C[j] + 2) >>> 2``, then clamped to 0 to 32,767: ``mag``.
9. ``sine = q[1] ? -mag : mag``.

The tables approximate ``32767 * sin(pi/2 * (v + 0.5) / 65536)``, so the fold
is exact and a quadrant and its mirror give equal magnitudes. ``B`` and
``C`` carry 16 and 2 fraction bits, and ``A`` carries ``16 + W``. The tables
are those that ``model/coefficients.py`` writes into
``rtl/channel/tullow_sine_coef.v`` for all three values of ``S``, and their
values are part of this specification. The accuracy of each ``S`` is
measured by the model over all 65,536 values of ``v`` and given in the table
below, filled by ``make model``.

=====  ===============  ===============
S      max error (LSB)  RMS error (LSB)
=====  ===============  ===============
4      12.94            5.71
8      2.00             0.73
16     0.72             0.31
=====  ===============  ===============

These are the figures of ``make model`` at the model's first version. Only
``S = 16`` stays under one LSB. The table ``C`` is unsigned, so segment 0 of
the ``S = 4`` table is fitted with ``C = 0``, which costs it about 2 LSB.

Lane pipeline
~~~~~~~~~~~~~

The pipeline depths are fixed, because the DAC samples are compared with the
model cycle by cycle:

* ``sine_k(t) = SIN(phi_k(t - 5))`` for ``t >= 5``, and 0 before. Here
  ``phi_k(t)`` is the value computed from ``p``, ``f`` and ``s`` at ``t``,
  and five register stages follow it: the phase unit's output register and
  four stages in the sine lane.
* ``level(t) = LEVEL(backoff_in(t - 1))`` for ``t >= 1``, and 0 at ``t = 0``
  (the effective-level register).
* ``lane_k(t) = (sine_k(t - 3) * level(t - 3) + 32768) >>> 16`` for
  ``t >= 3``, and 0 before (two multiply stages and the lane output
  register).

``backoff_in`` is the channel's back-off input register, loaded from the
``clip_backoff`` port at every edge and reset to 0. The effective level is

* 0 when ``cfg_enable`` is 0;
* ``cfg_level`` when ``cfg_backoff_enable`` is 0;
* otherwise ``cfg_level - backoff_in`` when that is positive, else 0.

``cfg_level`` is unsigned, so full scale 65,535 gives a peak of 32,766.
``lane_data`` carries ``lane_0`` in bits 15:0 up to ``lane_3`` in bits
63:48, straight from the lane output registers.

Composite generator
-------------------

At each tick the composite generator computes one 192 kHz sample ``n`` in
two 16-bit halves: the audio multiplex ``a`` and the pilot-plus-RDS field
``r``. Every configuration input is sampled at the tick that starts the
sample.

Audio buffer and frame consumption
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256x48 audio buffer holds frames as ``{right[23:0], left[23:0]}``, in
the order of arrival. It is a FIFO of up to 240 frames plus the 16 most
recent consumed frames, which are the interpolator's history. ``rd`` is the
address of the next frame to consume, ``level`` the number of frames stored
and not consumed (0 to 240) and ``hv`` the number of valid history frames
(0 to 16). All three reset to 0.

At the tick of a sample with ``n mod 4 = 0``, a frame is consumed:

* if ``level > 0``: ``rd <- rd + 1``, ``level <- level - 1``,
  ``hv <- min(hv + 1, 16)``;
* otherwise the buffer has run dry: ``hv <- 0`` and the audio underrun event
  is raised.

``level`` is taken as it stands before that edge, and a frame counts in it
from the cycle after it is written into the buffer. A frame that the station
accepts while enabled is written at the first ``clk`` edge after its
acceptance, or at the second when an interpolator read or a frame ahead of
it in staging takes the first. The first consumption is at ``t = 720``, so a
frame that arrives by then is played from sample 0.

Interpolation and lowpass
~~~~~~~~~~~~~~~~~~~~~~~~~

One 64-tap FIR ``h`` (18-bit signed, 17 fraction bits, passband gain 4) does
the 15 kHz lowpass and the 48 to 192 kHz interpolation as four polyphase
branches. With ``phase = n mod 4`` and ``x_i`` the frame at address
``rd - 1 - i`` (the newest consumed frame is ``x_0``):

``acc = sum over i = 0..15 with i < hv of h[4 i + phase] * x_i``

for the left and the right sample separately, and
``left16 = sat16((acc + 2^24) >>> 25)``, likewise ``right16``. Taps beyond
``hv`` count as zero, so the interpolator never reads a word that was not
written since the channel reset. ``h`` is the table that
``model/coefficients.py`` writes into ``rtl/channel/tullow_interp_coef.v``,
and its values are part of this specification.

Multiplex
~~~~~~~~~

The tone table ``TONE(k) = round(32767 sin(2 pi k / 192))``, ``k`` in 0 to
191, is written by ``model/coefficients.py`` as
``rtl/channel/tullow_tone_table.v``. The product is rounded in double
precision, so ``TONE(16)`` and ``TONE(80)`` are 16,383 and ``TONE(112)``
is -16,383. The pilot phase is ``ph = (19 n) mod 192``, so the pilot, the
38 kHz subcarrier and the 57 kHz RDS carrier are locked to one phase:

* ``mono = (left16 + right16) >>> 1``
* ``side = cfg_stereo ? (left16 - right16) >>> 1 : 0``
* ``mpx = mono + ((side * TONE(2 ph mod 192)) >>> 15)`` (17 bits)
* ``audio = sat16((mpx * cfg_audio_gain) >>> 15)``; ``cfg_audio_gain`` is
  unsigned with 0x8000 as unity
* ``pilot = (cfg_pilot_level * TONE(ph)) >>> 15``; the level is 12 bits
  unsigned in composite LSBs
* ``rds = (cfg_rds_level * (sym * TONE(3 ph mod 192))) >>> 15`` where
  ``sym`` is +1, -1 or 0 from the RDS encoder, and 0 while ``cfg_rds_enable``
  is 0
* ``field = pilot + rds``

A composite value of 32,767 is 75 kHz deviation, so the usual levels are a
pilot of 9% (``cfg_pilot_level`` 2,949) and RDS of 3% (983).

RDS encoder
~~~~~~~~~~~

The RDS bit clock comes from the pilot phase. The number of pilot cycles
completed by sample ``n`` is ``w = floor(19 n / 192)``, bit ``b`` covers the
samples with ``floor(w / 16) = b`` (161.68 samples a bit), and the first half
of a bit covers those with ``floor(w / 8)`` even. Sample 0 starts bit 0.

The 256x16 RDS buffer holds up to 64 groups, each as blocks A, B, C and D at
addresses ``4 g`` to ``4 g + 3``. ``rds_level`` counts groups stored and not
fully read (0 to 64).

At the first sample of each bit:

* inside a group, the next bit of the group is sent;
* otherwise, if ``cfg_rds_enable`` is 1 and ``rds_level > 0``, a new group
  starts with its first bit;
* otherwise the bit is idle (``sym = 0``), and the RDS underrun event is
  raised if ``cfg_rds_enable`` is 1.

A group is 104 bits: each block's 16 information bits, most significant
first, then its 10 check bits, most significant first. The check bits are
the remainder of the information word times ``x^10`` divided by
``x^10 + x^8 + x^7 + x^5 + x^4 + x^3 + 1``, exclusive-or the offset word of
the block: A 0x0FC, B 0x198, C 0x168 (C' 0x350 when bit 11 of block B is
set, a version B group) and D 0x1B4. A block is read from the buffer when its
first bit starts, and the group's slot is freed (``rds_level - 1``) at the
tick that starts block D. A group counts in ``rds_level`` from the cycle in
which the ingest hands it over, and the overflow decision uses the level of
that cycle. The hand-over is at the first edge after acceptance, or, while an
earlier group is still being written, at the edge that writes that group's
last block, at most four edges after acceptance.

Each sent bit ``d`` is differentially encoded, ``e <- d xor e`` with ``e``
reset to 0, and sent as a biphase symbol: ``sym = +1`` in the first half and
``-1`` in the second half when ``e = 1``, the reverse when ``e = 0``. Idle
bits leave ``e`` unchanged. The symbol is not shaped.

Droop compensation
~~~~~~~~~~~~~~~~~~

The linear frequency ramp is a first-order hold with a response of
``sinc^2(f / 192 kHz)``, which would take 1.13 dB off the 38 kHz subcarrier
and 2.6 dB off RDS. A seven-tap symmetric FIR ``g`` (16-bit signed, 14
fraction bits) flattens it to within 0.2 dB up to 57 kHz. Each half has its
own history of six samples, reset to 0:

``audio_c = sat16((sum over i = 0..6 of g[i] * audio[n - i] + 2^13) >>> 14)``

and ``field_c`` likewise from ``field``. ``g`` is the table that
``model/coefficients.py`` writes into ``rtl/channel/tullow_droop_coef.v``,
and its values are part of this specification.

Deviation limiter
-----------------

The limiter bounds every composite sample to +-32,767 (75 kHz) with a
look-ahead of ``D = cfg_lookahead + 1`` samples (1 to 256, 256 by default).
It scales only the audio multiplex, so pilot and RDS keep their levels.

The 256x32 delay memory holds ``{field_c, audio_c}``. The delayed pair
``(ad, fd)`` is the sample written ``D`` samples earlier, or ``(0, 0)`` while
fewer than ``D`` samples have been written since the channel reset.

For each new sample the limiter finds the largest gain that keeps it in
range, in units of 2^-15:

* ``need = 32768`` when ``|audio_c| + |field_c| <= 32767``;
* otherwise ``need = floor((32767 - |field_c|) * 32768 / |audio_c|)``, and 0
  if ``|field_c|`` were 32,768, which the tables never allow (it stays below
  about 14,600).

The target gain ``T`` (reset 32,768), hold count ``H`` (reset 0) and applied
gain ``G`` (reset 32,768) then move:

* if ``need <= T``: ``T <- need`` and ``H <- D``;
* else if ``H > 0``: ``H <- H - 1``;
* else ``T <- min(T + 8, need)``;
* then ``G <- G + ((T - G) >>> 4)`` with the new ``T``.

The output is ``c[n] = ((ad * G) >>> 15) + fd`` with the new ``G``, clamped
to -32,767 to 32,767, so the deviation stays within 74,995.9 Hz on either
side. The limiting event is raised when ``G < 32768`` and the
composite clip event when the clamp acts. The hold keeps the target down for ``D`` samples after the
loudest recent sample entered. A later sample whose ``need`` lies just above
``T`` does not restart the hold, so ``T`` can rise before that sample leaves
the delay. The final saturation bounds the deviation in that case too, and
the model counts it as a composite clip (7 events in 6,000 samples of
full-scale noise at ``D = 256``). A linear ramp never leaves the range of its end points,
so the frequency stays inside 75 kHz between samples too.

Ingest
------

The channel's AXI4-Stream port takes one 64-bit beat a cycle. ``tuser`` 0
is an audio frame (``tdata[23:0]`` left, ``tdata[47:24]`` right, bits 63:48
ignored), ``tuser`` 1 an RDS group (block A in ``tdata[15:0]`` up to D in
``tdata[63:48]``).

* A disabled station (``cfg_enable`` 0) accepts and drops every beat.
* An audio frame is accepted when the audio buffer has room, counting the
  frames still waiting in the ingest's two-entry staging queue. It waits only while
  the buffer is full, or at most 16 cycles while the interpolator reads.
* An RDS group is accepted at once when no earlier group of the station is
  still being written, and within four cycles otherwise. A group that finds
  ``rds_level = 64`` is accepted, dropped and raises the RDS overflow event.

Each buffer has one owner that arbitrates its port by fixed priority, reader
first, and the ingest waits a cycle when it loses. While the channel is in
reset ``s_axis_tready`` is low. ``s_axis_tready`` comes from two registered
flags, audio ready and RDS ready, selected by the offered beat's
``s_axis_tuser``. The ingest registers ``cfg_enable``, so a station's enable
reaches its accept decision one cycle after the port.

Top level
---------

Summer, clipper and back-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top cycles count the same edges as channel time. For each lane ``k``:

* ``in_ch(t) = iso ? 0 : lane_data of channel ch at t - 1`` (summer input
  register, behind the clamp);
* ``sum(t) = in_0(t-1) + in_1(t-1) + in_2(t-1) + in_3(t-1)`` (18 bits);
* ``dac(t) = sat16(sum(t-1))`` and ``excess(t)`` = ``sum - 32767`` above
  32,767, ``-32768 - sum`` below -32,768, else 0, from ``sum(t-1)``. The clip
  register is the DAC output register.

The back-off register ``B`` (16 bits, reset 0, held at 0 while the channels
are isolated) takes ``M``, the largest ``excess`` of the four lanes of the
previous cycle:

* if ``M > 0``: ``B <- min(B + (M >> 2) + 1, 65535)`` (attack);
* else if ``B > 0``: ``B <- B - 1`` (release, 1 LSB a cycle);

and ``clip_backoff = B`` goes to every channel through its input clamp.

Back-off loop latency
~~~~~~~~~~~~~~~~~~~~~

======  =============================================  ==========
Cycle   Register                                       Level
======  =============================================  ==========
0       lane output register                           channel
1       clamp, then summer input register              top
2       four-way sum per lane                          top
3       clip and excess (DAC output register)          top
4       back-off register ``B``                        top
5       back-off input register                        channel
6       effective level                                channel
7, 8    level multiply                                 channel
9       lane output register                           channel
======  =============================================  ==========

The loop is 9 cycles against the limit of 11, and every channel has the same
registers on it. Seen at the DAC bus, a clipped sample at cycle ``t`` first
changes the samples of the stations with ``cfg_backoff_enable`` set at cycle
``t + 9``.

DAC bus
~~~~~~~

``dac_data`` is the clip register, lane 0 in bits 15:0. It is placed at
the port end of the east gap, and the clipped sum crosses the gap ahead of
it. ``dac_valid`` is high when every summer input of the sample was taken
with the clamps open: it is the isolation signal delayed by three registers,
inverted. After channel reset release the isolation opens at ``t = 16`` and
the first valid sample, at ``t = 19``, is the sum of the lane outputs at
``t = 16``.

A disabled station adds zero to the sum, whatever its channel holds. The
summer delays each station's shadow enable (CONTROL bit 0) by four
registers, as the channel's level register and level multiply do, and
clears that station's summer inputs while the delayed enable is low. When
the shadow enable changes at the clock edge ``t``, the station's lanes leave
(or join) the summer input register at ``t + 5`` and the DAC bus at ``t +
7``, the same cycles in which the channel's own output would reach them.
The rule holds for any start state of the channels, also in test mode,
where the channels may be released from reset as their clock starts and
still hold samples from before.

The DAC register holds each lane's sample in two's complement, and the
register and everything ahead of it are as in release 1.2. Between the
register and the port, one XOR a lane inverts the sign bit when the shadow's
DAC_FORMAT is 1, so the bus carries offset binary. The XORs share one
``clk``-side format register beside them, so a format change reaches the
four lanes in the same cycle. The register that feeds the XORs is cleared by
``presetn`` through its own reset synchronizer and never by ``rst_n``,
because the APB file keeps DAC_FORMAT through ``rst_n`` and a cleared format
would put 0x0000, negative full scale in offset binary, on every lane for
the reset and the copy after it (design review, finding E3). It takes a
CTRL word only through a capture flag and a load flag of its own, which
follow the shadow's capture and load and which ``presetn`` clears through
the same synchronizer, so a word that the shadow captured before
``presetn`` never sets it. The capture flag also stays low for the first
cycle after that synchronizer releases, because the request synchronizer
can show a request that ``presetn`` has just cleared on the ``pclk`` side
until about then.

The DAC register therefore reads zero, and the bus mid-scale of the
selected format (0x0000 or 0x8000 a lane):

- while the synchronized ``rst_n`` is asserted, and from its release until
  seven cycles after the copy from the APB file has set a station's enable;
- from seven cycles after the shadow enables of all four stations are low,
  in every mode;
- in every cycle in which ``dac_valid`` is low, outside test mode.

After ``presetn`` alone the copy sets the enables to the APB file's reset
value (low), so the DAC register reads zero from seven cycles after the
copy's CONTROL transfers.

Configuration and status
------------------------

The APB file (``pclk``) holds the settings. A shadow copy in the ``clk``
domain drives the channels' ``cfg_*`` wires and the sequencer, and changes a
whole register in one cycle. Settings reach the shadow one register at a
time through a four-phase request and acknowledge handshake. The pclk side
holds the transfer's address and data in registers that ``presetn`` does not
reset and that change only while neither request nor acknowledge is high, so
a reset in mid-transfer can never load a mixture.

After either reset ends, the whole file is copied: a START transfer clears
the shadow's loaded flag, every shadowed register follows, and DONE sets the
flag again if START was seen since the last ``rst_n``. The sequencer keeps
the channels off, in reset and isolated while the flag is clear, so the
shadow never disagrees with what APB reads back. The pclk side starts a copy
whenever its synchronized copy of the flag reads 0, no copy is running and
four ``pclk`` cycles have passed since the last one ended.

Status travels the other way. Each channel's ``status_*`` outputs are levels
and one-cycle events. The top keeps a sticky ``clk``-domain flag for each
event, and a free-running handshake from ``pclk`` captures every status word
in one cycle, clearing the sticky flags that it took. The pclk copy ORs the
captured flags into its own, and a read of the status register clears those
that it returned, so no event is lost and a read never sees a word that is
changing.

Resets
------

============  ===============================================================
Reset         What it does alone
============  ===============================================================
``rst_n``     Clears the ``clk`` domain: shadow, sticky status, summer,
              back-off, ingress slice and sequencer. The sequencer goes to
              its off state (isolated, channels in reset, ``vdd_ch_en`` low)
              and waits for power-good to read low and the minimum off time,
              counted from the release of the synchronized ``rst_n``, before
              it may power up again. The APB file keeps its contents and
              copies them into the shadow once ``clk`` runs again. While
              ``rst_n`` is asserted no status capture is taken, except one
              whose acknowledge had already reached the ``pclk``
              synchronizer, which completes within two ``pclk`` cycles of
              the assertion with every level 0 and no event. Status reads
              return the last copy until the first capture after the
              release.
``presetn``   Clears the APB file to its defaults, which include STANDBY, so
              the channels power down, and DAC_FORMAT, which it also clears
              on the ``clk`` side at once. Transfer holding registers keep
              their value. Reads return 0 and PREADY is low while it is
              asserted and for the three ``pclk`` cycles of the synchronizer
              after it. Status events captured but not yet taken by ``pclk``
              are lost. Status registers read their reset values until the
              first status capture after the release, up to ten ``pclk``
              cycles after it with ``pclk`` at up to 50 MHz.
channel       Driven by the sequencer. Clears every channel register. SRAM
              contents become unknown and are never read before they are
              written again.
============  ===============================================================

Both port resets are asserted asynchronously and released through a
two-stage reset synchronizer. No port accepts a transfer while the logic
behind it is in reset: ``s_axis_tready`` is low during ``rst_n``, during
channel reset and while isolated, and PREADY is low during ``presetn``.

Supply sequencer
----------------

=================  ========================================================
State              Action
=================  ========================================================
OFF                isolated, channel reset asserted, channel inputs and
                   clock held low, ``vdd_ch_en`` low. Leaves when STANDBY is
                   0, the shadow is loaded, synchronized power-good reads 0
                   and 2,048 cycles have passed since OFF was entered
                   (after ``rst_n``, since the synchronized reset released).
WAIT_GOOD          ``vdd_ch_en`` high; waits for synchronized power-good.
SETTLE             64 cycles.
CLOCK              channel inputs and clock restored, reset still asserted,
                   8 cycles.
RELEASE            channel reset released, isolation kept, 16 cycles.
RUN                isolation open, ``dac_valid`` follows three cycles later.
DOWN_ISOLATE       isolation closed (one cycle).
DOWN_RESET         channel reset asserted (one cycle).
DOWN_CLAMP         channel inputs and clock held low (one cycle), then
                   ``vdd_ch_en`` drops and the state is OFF.
=================  ========================================================

From RUN, a STANDBY request or a cleared loaded flag starts the power-down.
The same request in WAIT_GOOD, SETTLE, CLOCK or RELEASE stops the power-up
and runs the same three power-down steps, each of which changes only its own
output, so reset and clamps are never released on the way out.
If synchronized power-good falls in SETTLE, CLOCK, RELEASE or RUN without a
request, the same power-down runs at once and the sticky power fault flag is
set. The rail has already sagged by then and the synchronizer adds two
cycles, so that case cannot promise clean samples. Only a requested standby
cycle is held to the no-unknown rule.

From power-good to live output the path is the synchronizer (2 cycles),
SETTLE (64), CLOCK (8), RELEASE (16) and the DAC pipeline (3), 93 ``clk``
edges from the first that samples power-good high to ``dac_valid`` at the
DAC bus, against the 40,000 cycles allowed. All SRAM contents are lost, so audio and
the look-ahead refill from empty, and the stations resume bit-exact with the
model restarted at the channel reset release.

In ``test_mode`` the isolation is open, the input clamps pass, the channel
clock runs, every synchronized reset and the channel reset come straight
from the ``rst_n`` and ``presetn`` ports, and ``vdd_ch_en`` is held high, so
that shifting never resets a chain or cuts the channels' supply.

Standby simulation on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-standby`` runs the restart case on the final netlists of both
levels in Icarus, with the kit's cell models and 100 ps on every flop and
latch output but no other delay, and its summary
goes into the hand-off. It covers: a power-up from reset, a requested
standby whose request is withdrawn 100 ns after ``vdd_ch_en`` falls, while
power-good is still high, and the second power-up that follows. From the fall of ``vdd_ch_en`` to the rise of
power-good, every flop, every SRAM word and every output of each channel
is driven unknown. On every edge and every change it checks that none of
``dac_data``, ``dac_valid``, ``apb_prdata``, ``apb_pready``,
``apb_pslverr``, ``s_axis_tready``, ``vdd_ch_en`` and ``scan_out`` is
unknown; it compares the DAC bus with the model for 4,000 samples after
each power-up and each station's lanes cycle by cycle; and it measures the
cycles from power-good to ``dac_valid`` and to each station's first
non-zero sample equal to the model's, each held to the 40,000 allowed.

It leaves out: an unrequested fall of power-good; the top's own flops,
which stay powered; the part of the bench's standby run after the second
power-up; any comparison past about 5.6 composite periods after each
power-up; timing, supply current and the rail's own behaviour; and any
power-intent tool, since the bench drives the unknowns itself rather than
reading the UPF.

Clocks and timing budgets
-------------------------

==========  =====  ==================================  =======================
Clock       Port   Period                              Domain
==========  =====  ==================================  =======================
``clk``     clk    7.2338 ns (138.24 MHz), 40 ns in    channels, ingress,
                   scan shift                          summer, sequencer,
                                                       shadow, status capture
``pclk``    pclk   20 ns (50 MHz), asynchronous to     APB register file
                   ``clk``, 40 ns in scan shift
==========  =====  ==================================  =======================

The channels' clock passes one clock gate (``sg13g2_slgcp_1``) in the top,
which the sequencer closes while the channels are off and ``test_mode``
holds open.

Clock gates
~~~~~~~~~~~

Register groups that share an enable and hold their value in most cycles
are clock-gated in the channel. The RTL keeps its enables, and synthesis
(Yosys ``clockgate``) replaces each listed group's recirculating
multiplexers by one ``sg13g2_slgcp_1`` that clocks the whole group, so the
RTL and its mutant draw are those of release 1.1. The groups are named by
module and register in the channel's flow settings, and synthesis lists the
gates it made in ``reports/1_synth_clock_gates.txt``.

=============================================  ==============================================
Gated (31 gates, 624 registers)                Left on their multiplexers
=============================================  ==============================================
the multiplex's filter rings, accumulator,     the phase unit, the ingest's beat and group
terms and tick registers, the limiter's        words, the interpolator's accumulator,
divider and look-ahead registers, the          product and step, the limiter's remainder and
interpolator's audio words, the RDS encoder,   compare word, the multiplex's ``audio_c``
the audio buffer's pointers, ``comp_start``
and ``comp_end``
=============================================  ==============================================

A group is gated when its enable is low in most workload cycles and its
launch and enable paths had at least 0.33 ns of setup slack at the slow
corner before gating, at both cell Liberty revisions, which is more than a
gate and the buffer below it take from a path. The enable is checked at the
gate's clock pin, which the tree clocks earlier than the group by the gate
and its subtree. On the workload a gate draws about 2 uW, mostly while its
enable is low, and every register clock pin that it stops saves about
4.2 uW, so a gate pays for itself with one or two registers. The smallest
group is four registers, so that every gate also pays for its branch of the
tree.

The top has no gates of its own. Its candidates (the shadow, the status
capture and the APB file) were gated in a trial, but the tree builder put
their gates into the macro tree of the channels' clock gate and then
clocked the top's registers about 1.2 ns later to balance it, which broke
the clamp paths into the channels.

Each gate's test enable (``SCE``) is on the scan enable (the channel's
``scan_en`` pin, clamped in the top), never on ``test_mode``, so a gate
follows its enable in every functional run, ``test_mode`` high or not, and
passes the clock while the chains shift. Setup is timed at the slow corner (1.08 V, 125 C) with 5%
derates and 0.22 ns of uncertainty, hold at the fast corner too with 50 ps.

=====================================  ====================================================
Path                                   Budget
=====================================  ====================================================
SRAM read data to its register         5.5 ns access into the wrapper's register, no logic
AXI4-Stream ports                      3.3 ns outside, then up to 1.4 mm through the west
                                       gap to the ingress slice
DAC bus                                3.6 ns outside, from the DAC register across the
                                       east gap
APB ports                              8 ns each way of 20 ns, so read data and PSLVERR
                                       come from registers taken in the setup phase
Channel ports                          2.0 ns outside each way (derived below)
``pclk`` and ``clk`` crossings         ``set_max_delay`` 7 ns, register to register
``vdd_ch_good``, ``vdd_ch_en``         asynchronous, two-stage synchronizer, 7 ns bound
=====================================  ====================================================

Every channel port meets a top register across at most 0.7 mm of wire and an
AND clamp. At the slow corner the buffered wire takes about 0.45 ns, the
clamp 0.25 ns, a top register 0.45 ns from clock to output and 0.15 ns of
setup, and 0.5 ns is kept for the skew between the levels. That is 1.65 ns
outside the channel for inputs and 1.35 ns for outputs. Both get 2.0 ns, so
the channel registers its inputs close to the pin and drives its outputs
straight from registers.

Floorplan
---------

The die is a rectangle with a vertical spine of top logic between a west and
an east column of channels. Each column holds two channels with a plain
horizontal gap of at most 40 um between them. The copies are mirror images
(``u_ch0`` R0 north-west, ``u_ch1`` MY north-east, ``u_ch2`` MX south-west,
``u_ch3`` R180 south-east), so every channel's pin edge faces the spine and
its lane outputs sit near the middle of the die. The ingress enters through
the west gap and the DAC bus leaves through the east gap. The APB, supply
control, clocks, resets and scan pins sit on the south edge under the spine.

Inside a channel the three SRAMs form one row along the outer edge (north in
the R0 master), unrotated, pins facing the logic, with halos of 40 um. All
signal pins are on the east edge, the lane outputs and ``clip_backoff`` at
its south end.

The sizes were derived from the first placement (commit ef2445e); the
second placement (ab81900), with the timing fixes, grew the channel to
1,380.96 x 759.78 um and the die to 3,107.04 x 1,617.84 um by the same
rules:

* The SRAM row is 596.48 + 416.64 + 236.80 = 1,249.92 um of macros plus three
  halos of 40.48 um, which sets the core width at 1,371.36 um.
* The core area is the synthesized cell area times the measured growth,
  plus the SRAMs, over the 56% utilisation: (379,293 x 1.07 + 148,465) /
  0.56 = 989,836 um2, so the core is 721.98 um tall. With margins the
  channel is 1,380.96 x 737.10 um.
* The top's core is two channels and a gap tall, 2 x 737.10 + 37.8 = 1,512
  um, and two channels and the spine wide. The spine is 294 um, sized for
  the top's 202,981 um2 of placed cells with the guides that hold them. With
  30 um margins for the supply taps the die is 3,116.64 x 1,572.48 um.

The first routed top (commit 41dae5a) widened the spine to 345.6 um, because
about 760 nets cross its middle and the narrower spine overflowed in global
route (run record "Top first pass to GDS"), and the accumulator's prefix
adder (007e8a5) added one row to the channel. The die is now 3,168.48 x
1,625.40 um, with the channel at 1,380.96 x 763.56 um. Both lie inside the
outlines that a 56% channel gives (1,380.96 x 782.46 um and 3,168.48 x
1,663.20 um), which are the goals on their die areas.


Planned size
~~~~~~~~~~~~

The first plan put a channel at about 18,000 placed cells and the top at
about 10,000. We now plan from the synthesized units, scaled to placed
cells by the ratio of the signed-off channel. The channel build that signed
off at commit d9feba7, and again at e588c10, synthesized to 29,504 cells
and placed 32,408 in its final layout, so placement, clock tree and repair
add 9.8%.

At commit 182ab14, the RTL of 007e8a5, the channel synthesizes to 29,777
cells and 519,495 um2, the three SRAM macros included. The table below gives
its units as Yosys counts them before the channel is flattened (29,956
cells, flow/synth.tcl's units report). Flattening removes some logic across
the unit boundaries, and then the last buffers and ties are added. Each
unit includes the coefficient and tone tables that it instantiates, and
each SRAM wrapper includes its macro. The areas are the report's cell
counts times the slow corner Liberty's cell areas.

=====================================  ======  ===========  ==========
Channel unit                           Copies  Cells each   um2 each
=====================================  ======  ===========  ==========
Phase unit                             1       5,216        61,807
Sine lane                              4       3,036        33,907
Level multiply                         4       1,256        14,589
Multiplex                              1       2,944        43,172
Interpolator                           1       1,364        19,545
Limiter                                1       1,357        17,194
RDS encoder                            1       717          11,294
Ingest                                 1       575          12,421
Audio buffer                           1       174          2,513
SRAM wrapper 256x48                    1       50           73,210
SRAM wrapper 256x32                    1       34           51,065
SRAM wrapper 256x16                    1       18           28,920
Channel level, outside the units       1       339          5,849
Total before flattening                        29,956       520,974
=====================================  ======  ===========  ==========

The multiplex grew by about 60 cells at 007e8a5, when its accumulator took
the shared prefix adder.

The four sine lanes and the four level multiplies hold 57% of the cells.
At commit 0130843 the top synthesized to 10,088 cells of its own, besides
the four channels, in the units below; its RTL has not changed since, and at
182ab14 it synthesizes to 10,059.

=====================================  ===========  ==========
Top unit                               Cells        um2
=====================================  ===========  ==========
APB register file                      3,834        59,083
Lane summer, clipper and back-off      2,986        44,057
Isolation clamps, all eight banks      1,144        10,378
Shadow registers                       1,115        31,855
Ingress slice                          361          10,090
Status capture                         351          11,117
Supply sequencer                       134          1,867
Enable and back-off copies             68           3,331
DAC stage                              65           3,184
Synchronizers and clock gate           23           452
Total before the last buffers          10,081       175,415
=====================================  ===========  ==========

With the ratio of 1.098, the synthesis of 0130843 planned one channel at
32,100 placed cells and the top at 11,100, so the core came to 4 x 32,100 +
11,100 = 139,500 placed cells. The final synthesis (182ab14) gives 32,700 a
channel and 11,000 in the top by the same ratio, and 141,800 in the core; the closing run placed
32,599 cells a channel and 14,138 in the top. The channel stays inside its limit of 36,000. Note that the
ratio understates the top: its layout at commit e588c10 already held
12,644 placed cells, with less logic than the top has now.

Power grid and IR drop
----------------------

The channel routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
vertical TopMetal1 straps, which are its supply pins, and Metal5 straps over
the SRAMs that cross their Metal4 supply pins. The top routes up to
TopMetal1, and its grid reaches the channels' TopMetal1 pins from TopMetal2.

The top's own cells stand in the spine and in the two gaps, so all of the
top's VDD current runs along the spine from its ends and then out along the
gaps, up to 1.4 mm, to the ingress repeaters at the west edge and the DAC
output buffers at the east edge. The top's grid is built for that path.

=========  ========  =======  ========  ===================================
Layer      Net       Width    Pitch     Where
=========  ========  =======  ========  ===================================
Metal1     VDD, VSS  0.44 um  one row   rails of every row
TopMetal1  VDD, VSS  5.0 um   37.8 um   spine and gaps
TopMetal1  VDD_CH    2.2 um   37.8 um   spine and gaps
TopMetal2  VDD_CH    4.8 um   37.8 um   whole die
TopMetal2  VSS       5.0 um   37.8 um   whole die
TopMetal2  VDD       5.0 um   37.8 um   whole die
=========  ========  =======  ========  ===================================

The TopMetal2 pitch equals the height of a gap (ten rows, 37.8 um), and the
pattern is laid from the middle of the gap, so each gap holds one whole set
of three straps with at least 5.5 um to either channel. The gap's loads
thus reach the spine over a 5 um VDD and a 5 um VSS strap. The grid before
had one 3 um VDD strap joined to the gap's TopMetal1, and its VDD drop rose
along the gaps. No TopMetal2 strap is wider than 5 um. A wider strap needs
5 um to its neighbours under the kit's spacing table, and OpenROAD's grid
generator then dropped nearly all straps of that net without a message,
which is why the grid script counts them. TopMetal1 VDD and VSS are 5 um
wide because they carry the top's whole current about 780 um along the
spine, from the taps to the gaps. The via stacks from the rails up to them
are five cuts wide, as under 2.2 um straps, because full-width stacks took
a tenth of the Metal2 and Metal4 tracks. VDD_CH has no load in the top,
and its TopMetal1 straps only tie the north and south channels into one
net.

Every supply enters at TopMetal2 taps on the north and south edges. Each
tap is a 20 um block pin on the outermost TopMetal2 strap of its net, and
sign-off feeds each net over exactly these pins. The positions below are
those of the 3,168.48 um wide die.

=======  ====  ============================================================
Net      Taps  Position
=======  ====  ============================================================
VDD      4     both ends of the spine, a quarter of the spine's width
               either side of its middle (x = 1,497.7 and 1,670.8 um)
VDD_CH   4     above ``u_ch0`` and ``u_ch1``, below ``u_ch2`` and ``u_ch3``,
               at each channel's middle (x = 720.7 and 2,447.8 um)
VSS      6     both edges, at the middle of each column and of the spine
               (x = 720.7, 1,584.2 and 2,447.8 um)
=======  ====  ============================================================

The taps follow the load map. Every VDD load lies in the spine or in a gap,
and the gaps are fed through the spine, so VDD enters at the spine's ends.
VDD_CH serves only the channels and has one tap for each, and VSS serves
both, with a tap for each column and one for the spine.

The static drop limit is 2% (24 mV) at 1.25 times full-load power. Drop is
linear in current, so at the full-load workload the whole path may drop
1.6%. The levels' drops add, so the channel gets 0.6% and the top 1.0% at
full load. The channel's own run feeds its grid where the top joins it,
at the outer ends of its TopMetal1 straps. Most of the channel's drop lies
along those straps, so they are 4.4 um wide at a 75.6 um pitch. The first
routed channel, with 2.2 um straps, dropped 0.785% on VSS, and the second
0.430% (run record "Channel sign-off runs"). The top's drop on each rail,
before and after the present grid, is in the run record "Top power grid".

Scan and test
-------------

Every flop is a scan flop. Each channel has four chains stitched inside it,
on its own scan ports. The top has two ``clk`` chains and one ``pclk`` chain,
so no chain crosses a clock domain or the VDD_CH boundary, and none ends on a
synchronizer's first stage. Scan shift runs both clocks at 25 MHz.

Spare cells
-----------

Release 1.3 placed spare cells at both levels, so that a later fix can be
made in the metal layers alone. They stand in clusters on a pitch of about
150 um over every row region that holds logic: the channel's rows outside
the rows cut around the SRAMs, and the top's spine and both gaps, with a
cluster beside the DAC register, the ingress slice, the APB file and the
sequencer. A register cluster holds a scan flop with asynchronous reset
(``sg13g2_sdfrbpq_1``), a 2:1 multiplexer, XOR, XNOR, AOI, OAI, two-input
NAND and NOR, an inverter and a ``buf_4``. A cluster in a gap holds what a
long-wire fix needs: two ``buf_4``, an inverter, a NAND and a NOR. The
plan was about 1.5% of the channel's cell area and 2% of the top's. Every
spare has a tie cell of its own, because one tie for a
cluster left Metal2 shorts that the held-wire route could not clear, and
the spares take 2.02% of the channel's cell area and 2.69% of the top's. The
channel's utilization stays within 56 +- 2%. Their settings are in
``flow/eco_spares_tullow_channel.tcl`` and ``flow/eco_spares_tullow_exc.tcl``.

Every combinational spare has its inputs on tie cells and its output open,
and is ``dont_touch``. A spare flop is an ordinary sink of the free-running
tree of its own clock (``clk`` or ``pclk`` at the top, the ``clk`` pin in
the channel), never behind a clock gate, on a leaf with room under the
kit's fanout limit of 8 or on a leaf buffer of its own beside a sibling
leaf. It sits in a scan chain of its clock, with its data tied low and its
reset tied high, so that a change that uses it rewires only its data and
reset. ``make spare-report`` lists the spares of each final database by
type and cluster, gives the worst distance from a register to a cluster
with a free flop, multiplexer and XOR, and fails on a spare that is
missing, resized, has an open input or sits behind a clock gate.

RTL freeze
----------

The RTL was frozen at commit 48ad3cd. Scan stitching, routing, the timing
ECO after routing and the project's own simulations and checks called for
no change until the first whole sign-off (e588c10). The changes since then
each answer a failing check or a review finding, named with it:

=========  ==============================================  ==============================================
Commit     Change                                          Reason
=========  ==============================================  ==============================================
ae9430e    the summer drops a disabled station's lanes      gate-level ``test=apb`` from random starts put
                                                            7fff7fffa5a108d5 on the DAC bus with every
                                                            station disabled
ae9430e    one input-enable register per clamp bank         top setup -0.362 ns (flat -0.781 ns) from one
                                                            register into about 400 clamps
ae9430e    one back-off copy per clamp bank                 ``u_summer`` back-off outputs at 382.5 fF
                                                            against 300 fF
ae9430e    DAC register in its own module, placed at the    gap buses needed a register at the port end
           east port end
ae9430e    ingress selects ``tuser`` in the last stage      setup -0.016 ns from ``s_axis_tdest[1]``
0130843    shared prefix adder, carry-save adder and row    code review: the same functions copied in
           compressor                                       three units
007e8a5    the multiplex accumulator adds through the       channel setup -0.029 ns at the slow corner in
           shared prefix adder                              the sign-off run at 17bf237, on a ripple of 27
                                                            ``nand3_1`` cells that no ECO could size
40e2396    the limiter's shared 18-bit adder goes through   flat timing at the kit's cell Liberty 0.1.4
           the shared prefix adder                          (closing run at 182ab14): setup -0.204 ns in
                                                            every channel, ``u_limiter.delayed_valid`` to
                                                            ``remainder[0]``, on a ripple of about 36
                                                            ``nand2`` stages from 3.4 to 7.3 ns
=========  ==============================================  ==============================================

Release 1.3 keeps this RTL unchanged. Its DAC format change is the patch
``eco/dac_format/rtl.patch``, which make applies to a copy, and the layout
takes it as an ECO on release 1.2's routed databases.

Synthesis also gives every net a plain name since 0130843, because flat
timing read 2,016 drivers per channel without parasitics on nets named
after function-call sites.

Tullow-EXC interface
====================

This document gives what is seen at the ports and in the registers of both
levels. Arithmetic and timing inside the stations are in the specification.

Top ports (``tullow_exc``)
--------------------------

=====================  ====  =====  ============  =====  =========================================
Port                   Dir   Width  Clock         Edge   Use
=====================  ====  =====  ============  =====  =========================================
``clk``                in    1                    south  core clock, 138.24 MHz
``rst_n``              in    1                    south  ``clk`` domain reset, active low
``pclk``               in    1                    south  APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in    1                    south  APB reset, active low
``apb_psel``           in    1      ``pclk``      south  APB4 select
``apb_penable``        in    1      ``pclk``      south  APB4 enable
``apb_pwrite``         in    1      ``pclk``      south  APB4 write
``apb_paddr``          in    12     ``pclk``      south  byte address
``apb_pwdata``         in    32     ``pclk``      south  write data
``apb_pstrb``          in    4      ``pclk``      south  write byte strobes
``apb_prdata``         out   32     ``pclk``      south  read data
``apb_pready``         out   1      ``pclk``      south  ready (low to wait)
``apb_pslverr``        out   1      ``pclk``      south  error
``s_axis_tvalid``      in    1      ``clk``       west   ingress beat valid
``s_axis_tready``      out   1      ``clk``       west   ingress ready
``s_axis_tdata``       in    64     ``clk``       west   one stereo frame or one RDS group
``s_axis_tdest``       in    2      ``clk``       west   station 0 to 3
``s_axis_tuser``       in    1      ``clk``       west   0 audio, 1 RDS
``dac_data``           out   64     ``clk``       east   four 16-bit samples, lane 0 in bits 15:0
``dac_valid``          out   1      ``clk``       east   samples are live
``vdd_ch_en``          out   1      asynchronous  south  VDD_CH load switch enable
``vdd_ch_good``        in    1      asynchronous  south  VDD_CH power-good
``scan_en``            in    1                    south  scan shift enable
``test_mode``          in    1                    south  test mode
``scan_in``            in    19                   south  scan chain inputs
``scan_out``           out   19                   south  scan chain outputs
=====================  ====  =====  ============  =====  =========================================

Scan chains 0 and 1 are the top's ``clk`` chains, chain 2 its ``pclk``
chain, and chains ``3 + 4 k`` to ``6 + 4 k`` those of channel ``k``.

Channel ports (``tullow_channel``)
----------------------------------

=========================  ====  =====  =============================================
Port                       Dir   Width  Use
=========================  ====  =====  =============================================
``clk``                    in    1      clock, gated in the top
``rst_n``                  in    1      channel reset from the sequencer, active low
``s_axis_tvalid``          in    1      beat valid for this station
``s_axis_tready``          out   1      ready
``s_axis_tdata``           in    64     frame or group
``s_axis_tuser``           in    1      0 audio, 1 RDS
``cfg_carrier``            in    32     carrier frequency word
``cfg_level``              in    16     carrier level, unsigned
``cfg_audio_gain``         in    16     audio multiplex gain, 0x8000 unity
``cfg_pilot_level``        in    12     pilot amplitude in composite LSBs
``cfg_rds_level``          in    12     RDS amplitude in composite LSBs
``cfg_lookahead``          in    8      limiter look-ahead minus one, in samples
``cfg_enable``             in    1      station on
``cfg_stereo``             in    1      stereo subcarrier on
``cfg_rds_enable``         in    1      RDS on
``cfg_backoff_enable``     in    1      level follows ``clip_backoff``
``clip_backoff``           in    16     level back-off from the top
``lane_data``              out   64     four 16-bit station samples, lane 0 in bits 15:0
``status_audio_level``     out   8      frames stored, 0 to 240
``status_rds_level``       out   7      groups stored, 0 to 64
``status_gain``            out   9      limiter gain ``G >> 7``, 0 to 256
``status_events``          out   5      one-cycle events, bits below
``scan_en``                in    1      scan shift enable
``test_mode``              in    1      test mode
``scan_in``                in    4      scan chain inputs
``scan_out``               out   4      scan chain outputs
=========================  ====  =====  =============================================

``status_events`` bits: 0 audio underrun, 1 RDS overflow, 2 RDS underrun,
3 limiting, 4 composite clip.

Every channel output reaches the top through an AND clamp on VDD that holds
it at 0 while isolated. Every channel input, ``clk`` included, is held low
from the cycle after the channel reset is asserted until the supply is good
again and the sequencer restores them, so that no always-on signal drives
the unpowered rail through an input or an antenna diode.

Register map
------------

Registers are 32 bits at word addresses. Writes honour ``apb_pstrb``. An
access to an address not listed, or a write to a read-only register, ends
with PSLVERR and changes nothing. Reads of write-only bits return 0. Bits
outside the listed fields read 0 and ignore writes.

Station ``k`` (0 to 3) has its registers at ``0x100 * (k + 1)``.

=========  =================  ======  ======================================================  ===========
Address    Name               Access  Fields                                                  Reset
=========  =================  ======  ======================================================  ===========
0x000      ID                 RO      0x544C_5802                                             0x544C_5802
0x004      CTRL               RW      [0] STANDBY, 1 requests standby,
                                      [1] DAC_FORMAT, 1 selects offset binary                 0x0000_0001
0x008      SEQ_STATUS         RO      [3:0] sequencer state, [4] power-good (synchronized),
                                      [5] shadow loaded, [8] power fault (sticky)             0x0000_0000
0x00C      CLIP_STATUS        RO      [15:0] back-off ``B``, [16] clipped (sticky)            0x0000_0000
k+0x00     CARRIER            RW      [31:0] carrier word                                     0x0000_0000
k+0x04     LEVEL              RW      [15:0] carrier level, [31:16] audio gain                0x0000_0000
k+0x08     SUBCARRIER         RW      [11:0] pilot level, [27:16] RDS level                   0x0000_0000
k+0x0C     CONTROL            RW      [0] enable, [1] stereo, [2] RDS enable,
                                      [3] back-off enable, [15:8] look-ahead minus one        0x0000_FF00
k+0x10     STATUS             RO      [7:0] audio level, [14:8] RDS level,
                                      [24:16] limiter gain, [25] limiting, [26] audio
                                      underrun, [27] RDS overflow, [28] RDS underrun,
                                      [29] composite clip                                     0x0000_0000
=========  =================  ======  ======================================================  ===========

Sticky bits (SEQ_STATUS bit 8, CLIP_STATUS bit 16, STATUS bits 25 to 29)
clear when the register is read, except for events captured in the same
cycle, which stay set. Sequencer states are numbered OFF 0, WAIT_GOOD 1,
SETTLE 2, CLOCK 3, RELEASE 4, RUN 5, DOWN_ISOLATE 6, DOWN_RESET 7 and
DOWN_CLAMP 8.

The status registers are copies taken through the status handshake, which
runs free, one round every seven or eight ``pclk`` cycles at 50 MHz (19 to
23 ``clk`` cycles). A read takes the copy in its setup phase, so at 50 MHz
it returns the ``clk`` domain as it stood 13 to 33 ``clk`` cycles before the
``pclk`` edge that completes the read. The age grows with the ``pclk``
period: below about 34 MHz a round takes six ``pclk`` cycles and the age
runs from five ``pclk`` cycles less three ``clk`` cycles to ten ``pclk``
cycles less two, 52 to 108 ``clk`` cycles at 12.5 MHz. An event is reported
by the first read that follows its capture and by no later one.

DAC_FORMAT selects the number format of ``dac_data``. At 0 each lane
carries its sample in two's complement. At 1 it carries the same sample in
offset binary, which is the two's-complement word with bit 15 inverted. In
every cycle in which ``dac_valid`` is low, outside test mode, each lane
carries mid-scale of the selected format: 0x0000 at DAC_FORMAT 0 and 0x8000
at 1. A change of DAC_FORMAT reaches all four lanes in the same ``clk``
cycle, with the shadowed-write latency below, so no DAC word mixes formats.

Release 1.2 had no DAC_FORMAT (CTRL bit 1 read 0 and ignored writes) and its
ID read 0x544C_5801.

CTRL and the four station registers are shadowed. A write to a shadowed
register returns PREADY low until the previous transfer is acknowledged and,
during a copy after a reset, until the copy ends; the new value then reads
back at once and reaches the shadow at the fifth ``clk`` edge after the
``pclk`` edge that completes the write, or the sixth when the synchronizer
misses the first. Reads never wait.

Where requests meet
-------------------

The tables give the outcome wherever two requests meet on one register,
port, state or memory. A case not listed here has no ordering rule beyond
the sections above.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

A copy after a reset is 19 transfers (START, CTRL, the 16 station registers
and DONE) and takes about 380 ``clk`` cycles at the nominal clocks.

==========================================  ============================================================
Case                                        Outcome
==========================================  ============================================================
APB write to a shadowed register while a    PREADY stays low until that transfer's acknowledge has come
transfer is in flight, to the same          back to ``pclk``, then the write is taken. The shadow takes
register or another                         the words in the order of the writes, so the last one stands.
APB write to a shadowed register in the     The copy goes first. The write waits until the copy ends and
cycle a copy transfer starts, or during     is never overwritten by it.
the copy
APB read in the cycle a transfer starts,    The read does not wait and returns the APB file, which
or during a copy                            already holds the newest write.
Status read in the ``pclk`` cycle in which  The read returns the word from before the capture. An event
a status capture is taken                   captured in that cycle stays set for the next read.
APB access whose setup phase is in the      PREADY is low for up to three ``pclk`` cycles while the
first ``pclk`` cycle after ``presetn``      synchronizer releases. A read then returns the reset value. A
alone                                       shadowed write also waits for the copy of the reset values,
                                            then is taken, and the copy does not undo it.
APB access in the first ``pclk`` cycle      The APB file is not reset. A read does not wait and returns
after ``rst_n`` alone                       the file. A shadowed write may wait for the copy, and either
                                            way the shadow ends with the written value.
``rst_n`` alone with DAC_FORMAT at 1        The ``clk``-side format is not reset, so every lane carries
                                            0x8000 during the reset and the copy after it, and live
                                            samples return in offset binary.
Shadowed transfer not yet applied when      It lands at the fifth ``clk`` edge after the synchronized
``rst_n`` is asserted, or shadowed write    ``rst_n`` releases, ahead of the copy. A DAC_FORMAT in it
completed while it is asserted              reaches the bus at that edge.
``presetn`` alone with DAC_FORMAT at 1      DAC_FORMAT clears in the APB file and, through a reset
                                            synchronizer of its own in the ``clk`` domain, on the
                                            ``clk`` side, both when ``presetn`` is asserted. From then
                                            on every lane is in two's complement, on all four lanes at
                                            once, and 0x0000 while ``dac_valid`` is low. The ``clk``
                                            side takes a format only from a word captured at least a
                                            cycle after its synchronizer releases, so a CTRL transfer
                                            cut short by ``presetn`` never sets it. The copy after
                                            ``presetn`` writes 0 again.
``presetn`` during a transfer               The holding registers keep their value, so every shadow
                                            register but DAC_FORMAT (row above) gets the old or the
                                            new value, never a mixture.
==========================================  ============================================================

Ingress
~~~~~~~

The stream keeps its order, so a beat that waits holds back every beat
behind it, whatever their station.

==========================================  ============================================================
Beat for a station that is                  Outcome
==========================================  ============================================================
in reset (``rst_n`` or channel reset)       ``s_axis_tready`` is low and the beat waits at the port.
isolated, as in standby or a power-up       ``s_axis_tready`` is low. A beat still held in the two-entry
                                            ingress slice when the isolation closes is written exactly
                                            once after the next power-up. One that reached its station
                                            before is lost with the station.
disabled (CONTROL bit 0 low)                Accepted at the slice's pace and dropped, so the buffers stay
                                            empty.
holding 64 RDS groups, offering a group     Accepted and dropped, with the RDS overflow event.
holding 240 frames, offering a frame        The beat waits until a consumption frees a place.
==========================================  ============================================================

Supply sequencer
~~~~~~~~~~~~~~~~

==========================================  ============================================================
Case                                        Outcome
==========================================  ============================================================
Standby request in WAIT_GOOD, SETTLE,       The power-up stops and the three power-down steps run. No
CLOCK or RELEASE                            power fault is flagged and ``dac_valid`` never rises.
Standby request and a rising power-good     STANDBY wins: a rising power-good in OFF or WAIT_GOOD is
                                            ignored while STANDBY is 1.
Power-up request (STANDBY cleared) during   The power-down completes, then OFF waits for power-good low
a power-down                                and the off time.
==========================================  ============================================================

A write that clears STANDBY waits for the acknowledge of the request before
it, so it reaches the shadow only after the three power-down steps.

Memories
~~~~~~~~

==========================================  ============================================================
Case                                        Outcome
==========================================  ============================================================
Audio SRAM: interpolator read and ingest    Read first. The frame waits in staging, and the beat stalls
write in one cycle                          only if staging is still full.
RDS SRAM: encoder read and group write      Read first. The group write resumes in the next cycle.
Delay SRAM: write and read of one sample    Done in two cycles of one period, in either order.
==========================================  ============================================================

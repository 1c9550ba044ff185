Integration notes
=================

Tullow-EXC is delivered as one hard block, ``tullow_exc``, that holds four
placed copies of the channel partition ``tullow_channel``. The block runs on
two supplies of its own, the always-on VDD and the switched VDD_CH of the
channels, with VSS shared, and the board switches VDD_CH under the control
of the block's sequencer. These notes give what the chip around the block
has to provide and what it can rely on. The block is release 1.3, which
adds a DAC bus format, spare cells and antenna diodes in the channel to
release 1.2 by ECOs on its layout. Measured figures come from release
1.3's own ``make signoff`` run at commit d6c8898 (run record "Diode
branches") unless another run is named with them.

Pins and budgets
----------------

Every signal pin is on the west, east or south edge. The north edge carries
supply taps only. The budgets below are the time outside the block, counted
from the mean arrival of the block's clock at its own registers, with an
``sg13g2_buf_2`` driving each input and 10 fF on each output.

=====  ========================================  ========  ======================  ==============
Edge   Pins                                      Clock     Outside, functional     Outside, shift
=====  ========================================  ========  ======================  ==============
west   ``s_axis_tvalid``, ``s_axis_tdata``,      ``clk``   3.3 ns in, 3.3 ns out   10 ns
       ``s_axis_tdest``, ``s_axis_tuser``,
       ``s_axis_tready``
east   ``dac_data``, ``dac_valid``               ``clk``   3.6 ns out              10 ns
south  ``clk``, ``pclk``                         clocks
south  ``rst_n``, ``presetn``                    none      asynchronous assertion
south  ``apb_*``                                 ``pclk``  8.0 ns in, 8.0 ns out   10 ns
south  ``vdd_ch_en``, ``vdd_ch_good``            none      asynchronous
south  ``scan_en``, ``test_mode``, ``scan_in``,  ``clk``   1.8 ns in, 1.8 ns out   10 ns
       ``scan_out`` (all but chain 2)
south  ``scan_in[2]``, ``scan_out[2]``           ``pclk``  5.0 ns in, 5.0 ns out   10 ns
=====  ========================================  ========  ======================  ==============

The west pins sit on the gap between the two western channels and the east
pins on the gap between the eastern ones. Both buses cross about 1.4 mm of
gap inside the block, which the budgets already allow for. The south pins
sit under the spine. ``clk`` and ``pclk`` are placed by hand in its middle on
Metal2, 19.2 um apart, with 4.8 um of edge kept free on either side because
their nets carry a wider spacing rule. Other pins are on Metal3 and Metal5
(west and east) and on Metal2 and Metal4 (south).

Inside the block, ``vdd_ch_good`` and both resets are bounded to 7 ns to
their synchronizers, and ``vdd_ch_en`` to 7 ns from its register. The chip
need not time them against a clock.

Clocks
------

``clk`` must be 138.24 MHz, a quarter of the DAC's sample clock and in a
fixed phase with it, since the DAC bus carries four samples a cycle. ``pclk``
may be any clock up to 50 MHz, with no phase relation to ``clk``. In scan
shift both run at 25 MHz.

Inside the block, ``clk`` feeds the top's registers and, through one clock
gate (``u_channel_clock_gate``), the four channels' clock pins. Each channel
has its own tree behind its pin.

===============================================  ============  ============  ============
Insertion delay (ns, earliest to latest)         slow          typical       fast
===============================================  ============  ============  ============
channel ``clk`` pin to the channel's registers   1.421-1.795   0.882-1.121   0.576-0.750
``clk`` port to the four channel ``clk`` pins    1.381-1.578   0.853-0.981   0.554-0.644
``clk`` port to the ingress slice                2.766-3.255   1.709-2.018   1.136-1.342
``clk`` port to the DAC register                 2.909-3.372   1.819-2.108   1.221-1.421
``pclk`` port to the APB registers               0.844-1.034   0.519-0.639   0.335-0.414
===============================================  ============  ============  ============

The first row is read from the channel's timing views with 0.02 ns of
slew at its pin, and the other rows from the top's routed database with the
channels as those views (``make clock-report``). The channel's insertion
delay grows with the slew at its pin.

Each port budget is counted from the clock edge at the block register
whose arrival is nearest the mean insertion delay of the block's registers.
The chip's tree must therefore reach the block's ``clk`` pin earlier than
its own registers on the AXI4-Stream and DAC interfaces by that mean
insertion delay (for ``clk`` 2.991 ns at the slow corner, 1.853 ns at
the typical one and 1.234 ns at the fast one, as the sign-off run measured
it), or take the difference out of the budgets
above. The same holds for ``pclk`` and the APB master. Setup is timed at the
slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns of uncertainty, hold
at the fast corner too with 50 ps.

Resets
------

Both resets may be asserted at any time and are released asynchronously. The
block synchronizes each release with two flops. After ``rst_n`` alone the
block restores its settings from the APB file by itself and powers the
channels up again. After ``presetn`` the settings are at their reset values,
STANDBY included, and software must program them again.

DAC bus format
--------------

Release 1.3 lets software choose the number format of ``dac_data`` for the
RF DAC on the board. CTRL bit 1, DAC_FORMAT, resets to 0 on ``presetn``,
which keeps the bus in two's complement as in release 1.2. Written to 1, it
puts each lane in offset binary (bit 15 inverted) and makes the idle value
mid-scale (0x8000 a lane) in every cycle in which ``dac_valid`` is low
outside test mode, during standby and any reset included. A change reaches
all four lanes at the same ``clk`` edge, the fifth after the ``pclk`` edge
that completes the write, or the sixth when the synchronizer misses the
first, so the DAC never sees a word that mixes formats. ``rst_n``
alone does not clear the format, because the APB file keeps it, so an
offset-binary DAC sees mid-scale, never negative full scale, through a
reset of the ``clk`` domain. ID reads 0x544C_5802 in release 1.3 and
0x544C_5801 in release 1.2, so software can tell them apart. The
interface description gives the register and the outcome of each reset.

The format is applied after the DAC register, by one XOR a lane on the sign
bit, so the DAC bus keeps release 1.2's register and output budget.

Supplies
--------

========  =======================================  ============================================
Net       Feeds                                    Taps
========  =======================================  ============================================
VDD       the top: APB file, sequencer, clamps,    four, two at each end of the spine (north
          summer, ingress and DAC register         and south)
VDD_CH    the four channels, switched on the       four, above ``u_ch0`` and ``u_ch1`` (north)
          board                                    and below ``u_ch2`` and ``u_ch3`` (south)
VSS       both                                     six, one above and one below each column and
                                                   the spine
========  =======================================  ============================================

Each tap is a block pin on the outermost TopMetal2 strap of its net, 20 um
long along the edge and as wide as that strap. Its name gives the net, the edge and the x position in microns
(``VDD_CH_north_721`` for example), and the block's LEF and its netlist
with supplies show each tap as a pin of its own. Behind the taps the
block's TopMetal2 straps cross the whole die and land on the channels' own
TopMetal1 straps, which are the channels' supply pins. The chip's grid must
join every tap on TopMetal2 and must not route over the block on
TopMetal2.

=========  =====  ==========  =========  ==========
Tap        Edge   x (um)      Layer      Width (um)
=========  =====  ==========  =========  ==========
VDD        north  1,497.7     TopMetal2  5.0
VDD        north  1,670.8     TopMetal2  5.0
VDD        south  1,497.7     TopMetal2  5.0
VDD        south  1,670.8     TopMetal2  5.0
VDD_CH     north  720.7       TopMetal2  4.8
VDD_CH     north  2,447.8     TopMetal2  4.8
VDD_CH     south  720.7       TopMetal2  4.8
VDD_CH     south  2,447.8     TopMetal2  4.8
VSS        north  720.7       TopMetal2  5.0
VSS        north  1,584.2     TopMetal2  5.0
VSS        north  2,447.8     TopMetal2  5.0
VSS        south  720.7       TopMetal2  5.0
VSS        south  1,584.2     TopMetal2  5.0
VSS        south  2,447.8     TopMetal2  5.0
=========  =====  ==========  =========  ==========

The static drop limit is 2% (24 mV) at 1.25 times full-load power, counted
from the taps. At the full-load workload the block may therefore drop 1.6%,
which is split into 0.6% inside the channel and 1.0% in the top. Any drop
in the chip's grid up to the taps comes on top of this and is the chip's
to budget.

==========  ======================  ======================
Rail        Channel (limit 0.6%)    Top (limit 1.0%)
==========  ======================  ======================
VDD         none                    0.624%
VDD_CH      0.324%                  0.438%
VSS         0.367%                  0.761%
==========  ======================  ======================

Summed along the whole path from the taps, at 1.25 times full load against
the 2% (24 mV), the drops were 16.91 mV (1.409%) on VSS, 11.44 mV (0.953%)
on VDD_CH and 9.36 mV (0.780%) on VDD (hand-off IR reports). On the
workload the block drew 147.37 mW at the typical corner, of which
127.94 mW on VDD_CH (31.99 mW a channel) and 19.43 mW in the top. At
1.2 V that is about 107 mA on VDD_CH and 16 mA on VDD, which the board's
load switch and the chip's grid must carry with margin. In standby, with
the channels off and clamped, the top draws 14.4 mW (about 12 mA on VDD),
most of it in its clock tree (4.8 mW) and at its registers' clock pins
(9.6 mW), from a 1,000-cycle window of the standby simulation on the final
netlists (``make power-standby``).

Power-down and power-up
-----------------------

The block comes out of reset in standby, with ``vdd_ch_en`` low. Software
writes each station's CARRIER, LEVEL, SUBCARRIER and CONTROL registers, then
writes 0 to CTRL. From then on the sequencer drives the board's load switch
through ``vdd_ch_en`` and watches the rail through ``vdd_ch_good``.

The board's side of the switch must behave as follows:

* ``vdd_ch_en`` high asks for VDD_CH, and low allows the board to remove it.
* ``vdd_ch_good`` rises only once the rail is within its limits, and falls
  as soon as it leaves them. It is taken through a two-flop synchronizer,
  so it needs no timing relation to ``clk``.
* The ramp may take as long as it needs, because the sequencer waits for
  power-good with the channels isolated.

Power-up runs from ``vdd_ch_en`` rising. The table counts ``clk`` edges
from the first that samples ``vdd_ch_good`` high (edge 0) and takes the
samples at the DAC bus:

==================  ============  ===============================================
Step                Edge          What the block does
==================  ============  ===============================================
WAIT_GOOD           before 0      ``vdd_ch_en`` high, waits for power-good
synchronizer        0 to 2        power-good seen
SETTLE              2 to 66       the rail settles, channels still held
CLOCK               66 to 74      channel inputs and clock released, reset held
RELEASE             74 to 90      channel reset released, outputs still clamped
RUN                 from 90       output clamps open
first valid sample  93            ``dac_valid`` rises (0.67 us after power-good)
first station word  805           first non-zero word of the enabled stations
==================  ============  ===============================================

The specification allows 40,000 cycles (289 us) from power-good to the first
valid sample. The stations restart from empty buffers, so the audio and RDS
sources should send within about 700 cycles of ``s_axis_tready`` rising, or
a station starts with silence. ``make sim-standby`` counts from the ``clk``
cycle in which power-good rises, one edge before the table's edge 0, and
takes each station's samples at its channel's lane outputs, three edges
ahead of the DAC bus. On the final netlists of the release run it measured
``dac_valid`` at cycle 94 after the standby (the table's 93) and each
station's first non-zero sample equal to the model's at cycle 803 at both
power-ups (the table's 805 at the DAC bus); every station was bit-exact
after each.

Power-down starts when software writes STANDBY. The sequencer closes the
output clamps, asserts the channel reset and holds the channel inputs and
clock low, one cycle each, and then drops ``vdd_ch_en``. Before it raises
``vdd_ch_en`` again, ``vdd_ch_good`` must have read low, and at least 2,048
cycles (14.8 us) must have passed since it dropped the enable, so the switch
may take that long to discharge the rail. After ``rst_n``, which drops the
enable at once, the 2,048 cycles are counted from the release of the
synchronized ``rst_n``.

A fall of ``vdd_ch_good`` that was not requested is treated as a fault. The
channels are isolated within about three cycles and SEQ_STATUS sets its
sticky fault flag, but the samples of those cycles are not guaranteed. In
``test_mode`` the sequencer holds ``vdd_ch_en`` high.

Power intent
------------

The UPF of the block (``upf/tullow_exc.upf``, IEEE 1801-2013) describes the
two domains, one supply port for each tap under the name of its pin in the
layout, the channels' supply pins (VDD_CH and VSS) and the clamps. The
hand-off carries it as committed. The clamps are kit AND cells instantiated in the RTL, one for every channel
pin, so the UPF names them with ``set_isolation -instance`` as isolation
that already exists, and a UPF-aware tool should insert none of its own.
The controls are named by their nets in the netlist:

===========================  ====================================================
Net                          Use
===========================  ====================================================
``output_enable``            output clamps of all four channels, low to clamp
``g_clamp[k].input_enable``  input clamps of channel ``k``, low to clamp, from
                             that bank's own copy of the sequencer's register
``sequencer_input_enable``   the channel clock gate
``channel_rst_n``            the channels' reset, low while VDD_CH is off
===========================  ====================================================

No tool of the flow reads the UPF. Synthesis and the back end build the
clamps from the RTL, and the sign-off tool takes every supply as on and does
not judge power intent. ``make check-upf`` reads the UPF for names and
connections only. It holds every instance, pin, net and supply port that the
UPF names against the top's netlist (flat or hierarchical), its DEF and the
channel's LEF, traces each clamp to its channel pin and its enable, and
fails on any clamp, channel pin or tap that the UPF leaves out. It passed on
the final netlist of the release run (16 strategies, 1,148 clamp cells, 1,152 channel pins and 22 supply
connections). No UPF-aware simulation or
static power-intent check has been run.

Scan and test
-------------

Every flop is a scan flop. The block has 19 chains on ``scan_in[18:0]`` and
``scan_out[18:0]``:

======================  ==========  ===================================  =================
Chains                  Clock       Where                                Length (flops)
======================  ==========  ===================================  =================
0, 1                    ``clk``     top                                  705, 690
2                       ``pclk``    top (APB file)                       647
``3 + 4 k`` to          ``clk``     channel ``k``, through its input     673, 637, 638,
``6 + 4 k``                         and output clamps                    638
======================  ==========  ===================================  =================

The top's chains are stitched after placement by location. No chain crosses a clock domain or the VDD_CH boundary, and
none ends on a synchronizer's first stage. The spare flops and the new
flops of release 1.3 sit in chains 0 to 2 and in each channel's first
chain, with their reset tied high, so the first unload after reset shows
them unknown (6, 8 and 32 bits in chains 0, 2 and each channel's first).

``test_mode`` opens the output clamps, passes the input clamps, opens the
channel clock gate, keeps ``vdd_ch_en`` high and takes every synchronized
reset and the channel reset straight from the ``rst_n`` and ``presetn``
ports, so shifting never resets a chain or cuts the channels' supply. The
tester must hold both resets high while it shifts. ``make sim-scan``
shifted every chain of the release run's final netlists with exactly its
reported length.

Antenna at the block edge
-------------------------

An abstract as OpenROAD writes it carries no antenna areas on its pins, so
at first (e588c10) the top's router could not tell how much gate hung on a
channel input. The top's flow therefore places an ``sg13g2_antennanp``
diode just outside the channel's edge beside every input pin, and one at
every top gate that a channel output drives, before global routing (1,152
diodes, and 89 more from the antenna repair in the release 1.2 run, and 3
from the ECO's route in release 1.3). The
flow also adds to each abstract the gate and diffusion areas of the cells
behind each pin, and writes the top's hand-off LEF the same way, so the
chip's router can check the nets it routes to the block. A top built to GDS
without the 1,152 diodes, repairing from those areas only, needed 172
diodes in all and passed sign-off's antenna check, but the kit's antenna
deck with diodes left uncounted (so that a driver joined only by a higher
metal no longer hides a long net) put 58 gates over the ratio of 200, up to
401, against 3 with the diodes at the pins (run record "Release 1.1 runs").
The flow keeps the diodes. The top's hand-off LEF has not been read back
here. Where a LEF of the block without those areas is used, the
chip should put a diode on each net that it routes to a block input.

Neither sign-off's antenna check nor the kit's deck counts a diode only
from the metal that joins it, while the top's wire into a channel input
arrives on Metal3 and its diode at the pin joins through whatever metal
the top's router chose. The channel therefore carries a diode of its own
beside every gate behind a channel input other than ``clk`` and ``rst_n``,
and one at each SRAM input that logic drives, each joined to the gate or
SRAM pin on Metal2 and Metal3, so that each of those gates has a diode at
every layer where the top's metal reaches it. ``make check-antenna`` runs
the kit's deck with that count on the GDS of both levels, and finds no
gate over 200. These diodes sit on VDD_CH, so a channel
input must stay low while the rail is off, as the sequencer holds it.

Spare cells
-----------

Release 1.3 placed spare cells at both levels for later fixes in the metal
layers alone, in 36 clusters at each level on a pitch of about 150 um. The
channel's clusters stand in its logic rows, and the top's in the spine and
both gaps, with one beside the DAC register, the ingress slice, the APB
file and the sequencer. A spare is named after its cluster
(``spare_c07_3`` is spare 3 of cluster 7), its tie cells carry ``tie_lo``
or ``tie_hi`` in their names, and a flop's leaf buffer of its own is
``clkbuf_spare_c07_0``. Combinational spares have every input on
a tie cell of their own and their output open, and are ``dont_touch``.
Spare flops (``sg13g2_sdfrbpq_1``) are ordinary sinks of the free-running
``clk`` or ``pclk`` tree, never behind a clock gate, sit in a scan chain of
their clock and have data tied low and reset tied high, so a fix that uses
one rewires only its data and reset. ``make spare-report`` lists every
spare of the final databases by kind and cluster, with its position.

Estimated figures
-----------------

Some figures above come from models, not from a full analysis:

* Power is taken at the typical corner only (1.2 V, 25 C), with activity
  from a run without cell delays, so glitch power is left out. Each channel
  counts with its own run.
* IR drop is static, with ideal supplies at the taps. The top's run sees
  each channel as a load on its pins, and the channel's own run gives its
  share.
* The top is timed through the channels' Liberty views, which leave out
  the paths inside them. Flat timing over both levels (``make flat-timing``)
  annotates every loaded driver and reads the kit's cell Liberty (revision
  0.1.4), slower than the copy that the sign-off tool reads (revision
  0.1.3). With it the block meets setup by 0.110 ns and hold by 0.098 ns
  in every mode, and every path through a channel port by at least
  0.426 ns in the functional mode and 0.220 ns in scan shift. The worst
  setup path is the ``s_axis_tvalid`` input into
  ``u_ingress/station_valid[3]``, whose input delay flat timing takes from
  a channel register's clock. The channel's own closing report gives
  +0.134 ns at 0.1.4 and sign-off +0.260 ns at 0.1.3, so a chip that times
  the block with the older Liberty sees about 0.13 ns more margin than it
  has with the current one.
* The kit's extraction rules are nominal only, so the maximum and minimum
  RC corners are its capacitance times 1.12 and 0.88.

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
* The channel has about 32,000 placed cells against the first plan's
  18,000; the specification's "Planned size" states the corrected figure.

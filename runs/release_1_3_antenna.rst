Antenna ratios on the GDS
=========================

Release 1.3 as signed off at 7f6503e passed sign-off's antenna check at both
levels, but its top GDS held channel inputs whose metal, counted with the
metal and gates inside the channels and SRAMs, was well over the kit's ratio
of 200. This record covers the stricter count that shows them, the diodes
that the channel's ECO now adds, and the sign-off run of the result.

The stricter count
------------------

Sign-off's ``antennas`` check and OpenROAD's ``check_antennas`` read each
level's routed database, in which a channel or an SRAM is an abstract with
no metal or gate of its own. The kit's antenna deck reads the GDS, but it
takes a net as protected (ratio limit 20,000) once any diffusion joins it
through any metal, so a driver or diode that only a higher metal reaches
still hides a long run of lower metal at the gate. ``make check-antenna``
makes a copy of the deck at run time that counts a diode or driver at a
layer only when the metal up to that layer joins it, and holds every gate to
200 without the diode allowance. It runs on the GDS of both levels side by
side, about ten minutes on four threads each, and names the cell, and for
an SRAM the nearest input pins, behind each gate shape that it flags.
``make checks-selftest-antenna`` draws three inverters on 300 um of Metal2
and one on 169 um: the bare one and the one whose diode only a Metal3 jump
joins fail (372.6), the one with a diode on Metal2 beside it passes, and the
one at 210.1 is listed.

On 5e0271b's layout (channel GDS 9c5c5fd4218ace84, top fe946aebe160ba4a,
rebuilt from an empty folder this session)::

    FAIL antenna tullow_exc: ... ratio 312.9 at Ant.b_Metal3; u_ch2/hold9347 (sg13g2_dlygate4sd3_1) A=cfg_audio_gain[12]
    FAIL antenna tullow_exc: ... ratio 258.7 at Ant.b_Metal4; u_ch3/hold9575 (sg13g2_dlygate4sd3_1) A=s_axis_tdata[40]
    OVER antenna tullow_exc: ... ratio 206.8 at Ant.b_Metal3; tullow_channel/u_limiter.u_delay.u_macro A_BIST_ADDR[5] A_ADDR[5] ...
    OVER antenna tullow_exc: ... ratio 206.2 at Ant.b_Metal3; u_ch2/hold9387 (sg13g2_dlygate4sd3_1) A=cfg_rds_level[9]
    OVER antenna tullow_exc: ... ratio 204.1 at Ant.b_Metal3; tullow_channel/u_limiter.u_delay.u_macro A_DIN[31] ...
    antenna tullow_exc: 10 gate shapes over a limit, 4 of them over 220 or on another rule

The channel's own GDS showed the two SRAM gates and, at its port, the hold
buffer of ``cfg_carrier[14]`` at 202.8 (Metal5). Every flagged gate behind a
channel input is the delay cell that holds the input for hold time, whose
input gate is 0.1092 um2. On the top's ``ch_cfg_lookahead[29]`` into
``u_ch3``, for example, the top's wire runs 74 um on Metal3 into the pin,
and its diode beside the pin joins it through a hop on Metal4, so at Metal3
nothing but the gate takes the charge.

Diodes in the channel's ECO
---------------------------

``flow/eco_diodes.tcl`` runs after the spare stage on the channel and
places, at the nearest free site without moving any cell, an
``sg13g2_antennanp`` beside each gate that a channel input drives and one
at each input pin, and one at each SRAM input that logic drives. The net's
fanout stays within 8. SRAM inputs held by a tie cell (330 of 459, the BIST
port, the bit masks and ``A_DLY``) get none: the halo keeps every cell 40 um
from the pins, and the tie cell's own diffusion drives the net from the
first rows below it, 49 to 54 um from the pins on average, where a diode
would stand too (42.4 um on average for the diodes placed).

The clock and reset inputs keep their released wiring, after two trials:

- With diodes on every input and SRAM pin, the ``clk`` port net's two
  diodes, 30 and 39 um away, made the flow's clock network 37 to 54 ps
  later, and the top's tree is balanced to the channel's insertion delay.
  Clock nets (the port and the SRAMs' ``A_CLK``) were left out.
- The next build signed off (SIGNOFF PASS, 30 checks), but ``rst_n``'s two
  diodes, 39 and 64 um away, added about 20 fF to the port net and made the
  recovery path into ``u_multiplex.digit`` the channel's worst, +0.175 ns
  against +0.265 ns, more than the 50 ps that release 1.3 may lose. The
  stage now also leaves out any input that reaches asynchronous reset pins
  through buffers, which is ``rst_n`` alone.

The stricter count judges both nets as they are. The final stage::

    Antenna diodes of tullow_channel, from build/eco/flow/tullow_channel/9_1_spares.odb
    507 diodes on 316 nets; 459 SRAM input pins, 330 of them tied
    distance from the pin to the diode's centre: mean 42.4 um, largest 82.8 um
    fillers: 481 removed, 262 added
    cells of the start that moved or went: 0
    Clock and reset inputs, left as they are: clk, rst_n
    Pins left without a diode by the fanout limit: 0

Those are 378 diodes on the 187 other channel inputs that drive a gate (191
beside gates and 187 at pins) and 129 at SRAM pins.
The diode's p side sits in the channel's n-well on VDD_CH, so a channel
input driven high while VDD_CH is off would feed the rail through it. The
top holds every channel input low from the cycle after the channel's reset
until power-good (design review, finding S3), so none is. The pin edge is
full, so the diodes stand 13 to 65 um from the gates and pins that they
serve.

.. image:: pictures/tullow_channel_eco_21c80c8.png
   :alt: The channel after the ECO: spare clusters in orange and the antenna diodes in cyan, along the pin edge on the right and in the rows below the SRAMs

Routing the input nets low
--------------------------

With the held-wire route as before, the check on the top's GDS still found
one gate over 200, on ``cfg_lookahead[5]`` into ``u_ch3``, at 215.0 in one
build and 248.7 in the next, as the rst_n change moved the route. The top's
wire arrives at the channel pin on Metal3 (every channel input pin is on
Metal3) and runs 74 um on it. Inside the channel the pin reaches
``hold9337`` on Metal2 and Metal3, but the route joined the gate's diode,
36 um away, through a jog on Metal4 and the pin's, 65 um away, through
Metal4 and Metal5, and the top's diode at the pin joins through Metal4 too::

    - cfg_lookahead[5] ( PIN cfg_lookahead[5] ) ( eco_diode_147 A ) ( eco_diode_146 A ) ( hold9337 A )
      ...
      NEW Metal3 ( 1339200 458220 ) ( 1343040 * )
      NEW Metal4 ( 1343040 458220 ) ( 1344000 * )
      NEW Metal4 ( 1344000 457380 ) ( * 458220 )
      NEW Metal3 ( 1344000 457380 ) ( 1346880 * )

So at Metal3 the top's wire, the pin and 30 um of the channel's own Metal3
stub charge the gate alone. The ECO's route now keeps the 187 input nets
with diodes at or below Metal3, the layer of every channel input pin, so
that a diode joins the gate and the pin below any metal that the top adds.
A first attempt routed those nets alone on Metal2 and Metal3 in a stage
before the rest, and its Metal2 wires covered nine pins of two spare
clusters, so the next stage stopped::

    Error: eco_route_held.tcl, 200 9 listed pins lie under held Metal2 wires on every track

Marking those nets as clock nets, to give them the global router's clock
layer range in one pass, changed nothing: with the cell views loaded the
router takes its clock nets from the timing graph (``Found 0 clock nets``).
The first stage (``9_2_route_inputs``) therefore routes every listed net on
Metal2 and Metal3, and the second (``9_2_route``) keeps the input nets'
wires from it and routes the rest again on every layer::

    9_2_route_inputs: listed nets: 856, old wires removed: 388, unrouted: 0
    router markers: 0, nets over the antenna ratio: 0, diodes added: 0
    unlisted nets compared: 31358, wiring differs on 0
    run time: 340 s
    9_2_route: listed nets: 669, old wires removed: 669, unrouted: 0
    router markers: 0, nets over the antenna ratio: 0, diodes added: 0
    unlisted nets compared: 31545, wiring differs on 0
    run time: 85 s

Every path of the 187 input nets in the final DEF now lies on Metal1 to
Metal3, against 347 paths on Metal4 and 57 on Metal5 after the single
route. The pin access
trials, on every layer as before, left 32, 7 and 0 markers (30, 7 and 0
with the spares alone). The top's database does not change: its GDS takes
the new channel.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` in a clean
checkout of 21c80c8, with release 1.2's databases and the ECO stages
current, passed all 20 steps in 51 minutes, with a CI dry run beside it::

    SIGNOFF PASS tullow_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tullow_exc_eco: 31 passed; not applicable: rebuilt, faults, record
    check-antenna: deck runs ended with 0 and 0 in 681 s
    PASS antenna tullow_channel: no gate shape over 220
    antenna tullow_exc: 0 gate shapes over a limit, 0 of them over 220 or on another rule
    signoff: 20 passed, 0 failed

From a clean checkout of 7a7deb2, which holds the recorded figures, on the
same build::

    signoff run signoff/tullow_channel_eco.toml --release --out build/signoff/rel_channel_eco
    SIGNOFF PASS tullow_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/tullow_exc_eco.toml --release --out build/signoff/rel_exc_eco
    SIGNOFF PASS tullow_exc_eco: 32 passed; not applicable: rebuilt, faults

=====================================  =====================  =====================
Figure                                 7f6503e                21c80c8
=====================================  =====================  =====================
stricter count, channel GDS            6 shapes, up to 206.8  none over 200
stricter count, top GDS                10 shapes, up to 312.9 none over 200
channel cells (fill apart)             32,377                 32,884
channel utilisation                    57.7%                  57.9%
channel nets rerouted by the ECO       540                    856
channel setup / hold, sign-off         +0.265 / +0.122 ns     +0.255 / +0.122 ns
channel setup / hold, flow (0.1.4)     +0.167 / +0.096 ns     +0.105 / +0.104 ns
flat timing setup / hold (0.1.4)       +0.111 / +0.096 ns     +0.105 / +0.098 ns
channel-port paths, func / shift       +0.460 / +0.223 ns     +0.360 / +0.217 ns
top setup / hold, sign-off             +0.384 / +0.107 ns     +0.384 / +0.107 ns
channel power, workload                31.98 mW               31.99 mW
channel GDS                            9c5c5fd4218ace84       d2c34d9fb643c88e
top GDS                                fe946aebe160ba4a       e869837445cc5309
=====================================  =====================  =====================

The 7f6503e column is from its release run, except the stricter counts,
which come from 5e0271b's layout rebuilt here (the same GDS). IR drop, the
standby simulation (94 and 803 cycles, nothing unknown), the scan shift
(19 chains), the UPF check, the spare reports and the top's standby power
(14.46 mW) gave the figures of 7f6503e.

The channel's own setup at Liberty 0.1.4 is the one figure that moved past
what release 1.3 may lose against release 1.2 (50 ps): +0.105 ns against
+0.179. Its path, ``cnt[0]`` to ``u_rds.rds_level[6]``, read +0.170 before
the diodes, +0.132 to +0.136 after the full-layer routes and +0.105 after the
low route, each stage 1 to 6 ps slower as the rerouted nets came to run
beside it. Sign-off, at Liberty 0.1.3, reads the channel 23 ps below
release 1.2, and flat timing at 0.1.4 reads +0.105 ns against +0.092. The
paths through the channel ports lost 0.10 ns in func, since the top now
drives the diodes' wire on each input, and keep +0.360 ns.

Not run
-------

The stricter count runs outside CI, in ``make signoff``, because it takes
about ten minutes a level; CI runs its self-test. Its standing bar of 220
is not the kit's: every gate over 200 is listed, and the kit's own deck
passes them. The kit's unchanged antenna deck was not run on the final
GDS, and the diode stage's final route was built at eight threads only (a
trial with the diodes on ``rst_n`` gave the same route at four and eight).
The channel's paths through its input ports were not timed apart from
flat timing.

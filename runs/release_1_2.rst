Release 1.2 runs
================

Release 1.2 recovers power at the same function, clock, outline and
partitioning as release 1.1 (166cf11), which drew 171.7 mW on the sign-off
workload at the typical corner, 37.7 mW a channel. The goals are 34.0 mW a
channel and 155.0 mW for the block. Every power figure below comes from
``flow/power_table.py`` on sign-off's power results, and the tables
themselves are in ``runs/power/``.

Where the power went
--------------------

The release 1.1 table (``runs/power/power_166cf11.rst``) splits the channel
into 8.63 mW of clock network (557 cells, almost all ``sg13g2_buf_8``),
17.01 mW of registers and 12.05 mW of logic. A register whose data never
changes still draws about 4.2 uW at its clock pin, and synthesis had mapped
1,157 of the channel's 2,550 flops as enable flops with a recirculating
multiplexer, most of them loading once a composite sample (720 cycles) or
once a frame (2,880). So the two levers were clock gates on those groups
and smaller leaf buffers.

Choosing the groups
-------------------

``make gate-candidates`` read every candidate group on the release 1.1
layout at both cell Liberty revisions (``runs/gates/``). At 0.1.4 seven
channel groups had less than 0.33 ns on their launch or enable paths, which
is about what a gate and its buffer take::

    interp_accumulator (+carry)  47   launch 0.452  D 0.176
    interp_product               42   launch 0.176  D 0.231
    limiter_remainder            18   launch 0.785  D 0.252
    limiter_comp                 16   launch 5.941  D 0.242
    multiplex_audio_c            16   launch 0.328  D 3.137
    phase_products               60   launch 0.443  D 0.197
    phase_offset                 33   launch 0.556  D 0.114

These, the rest of the phase unit and the ingest's words stay on their
multiplexers, and the interpolator's 4-bit ``step`` too (its flops toggle
at 26 MHz). Synthesis gates the rest, 31 groups in the channel. The top's
groups all had more than 1.6 ns, except the ingress beat registers (0.377 ns),
which were left out as planned.

First gated build (a910e5d)
---------------------------

The channel signed off every check but two and drew 31.57 mW. The
electrical check failed on the clock fanout::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0__19247_/X 16 (at most 8)

Below the gates of the two 96-register filter rings the tree builder gave
the first buffer 16 leaf buffers. The tree stage now puts a buffer for each
8 loads under any clock driver above the limit and fails if one is left
(db98183). Setup was +0.215 ns against +0.316 ns before, on an ungated
multiplex path (``rds_digit`` to ``operand_double``) whose cells power
recovery had sized down to the ECO's 0.15 ns margin at the placement
estimate. Recovery now keeps 0.30 ns.

The ECO's replay also stopped on the first try::

    [ERROR STA-0125] instance 'eco_setup_179639' not found.

``insert_buffer`` takes ``-buffer_name`` as a prefix and adds a number of
its own, which the replay session does not repeat, so a later upsize of
that buffer named a cell that the replay never made. Every ECO buffer is
now renamed to the name asked for, in the ECO and in its replay (a910e5d).

The top of that build used a trunk of ``buf_2`` and ``buf_4`` only. Its
registers were clocked at 4.69 ns at the slow corner, behind six delay
buffers and twelve levels, against about 3.6 ns for the channel registers
behind their pins, and its closing timing was -0.180 ns at the clamps into
``u_ch3``.

The top's gates
---------------

Two tops were built on the channel of 0062141, with the release 1.1 trunk
and ``buf_2`` leaves, one with the top's 37 gates and one without. At the
tree stage::

                        registers' clock (ns)     setup WNS   TNS
    with top gates      mean 3.59, max 4.07       -1.705      -1,088.7
    without             mean 2.42, max 3.38       -1.193        -131.4
    release 1.1         mean 2.13, max 3.00       -1.335        -128.5

The tree builder takes every gate's clock pin as a macro sink, so the top's
gates joined the channels' own clock gate in one macro tree of 19 sinks,
and the register tree was delayed to balance it. The release has no gates
at the top, and the top's saving comes from its ``buf_2`` leaves alone.

Second gated build (db98183)
----------------------------

With the fanout repair and 0.30 ns of recovery margin the channel gave
SIGNOFF PASS with 29 checks passed and 31.56 mW. Its setup was +0.249 ns,
on the reset's recovery check into the gated ``read_pointer`` registers of
the audio buffer, still 17 ps below release 1.1's +0.316 ns less 50 ps. The
ECO's setup margin in the channel went from 0.15 to 0.20 ns for the release.

The release run (9bc5c20)
-------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=3 RECORD=--record`` ran from an empty
build folder in a clean checkout of 9bc5c20 and passed all 15 steps in
100 minutes, with another build beside it::

    SIGNOFF PASS tullow_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tullow_exc: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: 15 passed, 0 failed

The 0.20 ns ECO margin took the channel's closing figure at Liberty 0.1.4
from +0.048 to +0.179 ns, and sign-off's from +0.249 to +0.278 ns. The
channel's worst path inside flat timing is +0.179 ns too, so the ECO's
closing figure and flat timing agree. The block's worst flat path
(+0.092 ns) is the top's ``s_axis_tvalid`` input: flat timing takes the
input delay from a channel register's clock (3.30 ns), later than the
ingress register's (2.75 ns).

=====================================  ==================  ==================
Figure                                 release 1.1         release 1.2
=====================================  ==================  ==================
channel power                          37.71 mW            31.57 mW
  clock network                        8.63 mW             5.60 mW
  registers                            17.01 mW            14.01 mW
  logic                                12.05 mW            11.95 mW
block power                            171.73 mW           145.36 mW
top's own cells                        20.90 mW            19.10 mW
  clock network                        6.45 mW             4.78 mW
top's own cells in standby             15.97 mW            14.15 mW
channel setup, 0.1.3 / 0.1.4           +0.316 / +0.077 ns  +0.278 / +0.179 ns
channel hold, 0.1.3 / 0.1.4            +0.091 / +0.074 ns  +0.120 / +0.090 ns
top setup / hold, 0.1.3                +0.415 / +0.127 ns  +0.403 / +0.121 ns
flat setup / hold, 0.1.4               +0.077 / +0.074 ns  +0.092 / +0.090 ns
channel clock cells (buf_8, buf_2)     498, 0              336, 292
channel clock gates                    0                   31 (624 registers)
top clock cells (buf_8, buf_4, buf_2)  409, 0, 0           129, 85, 200
channel insertion, slow corner         1.365 ns            1.702 ns
channel skew (sign-off)                0.192 ns            0.323 ns
top insertion / skew (sign-off)        2.488 / 0.391 ns    2.917 / 0.408 ns
worst clock pin slew, typical corner   55.3 / 62.6 ps      114.2 / 96.4 ps
placed cells, channel / top            32,400 / 14,106     31,585 / 14,098
=====================================  ==================  ==================

The release 1.1 standby figure is the same script's on the release 1.1
build. The top's ``buf_4`` clock cells are ``buf_2`` leaves that the ECO
sized up to hold its 0.150 ns clock slew bound at the slow corner (86
drivers). The gates' enables were high in 0.0% to 18.5% of the workload's
cycles, the highest on the multiplex accumulator, and each gate's GATE
pin kept at least 1.44 ns of setup slack at 0.1.4 (``runs/gates/``).


The release bars, ``signoff run --release`` on the release run's build
from a clean checkout of 3877916 (9bc5c20 with the recorded figures), each
into a folder of its own::

    SIGNOFF PASS tullow_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tullow_exc: 31 passed; not applicable: frozen, rebuilt, faults

A second build of both levels at 9bc5c20 from an empty folder, at eight
threads (``make backend-top``), gave the same synthesized netlists, the
same sums in every ``reports/STAGE_fingerprint.txt`` of both levels and the
same GDS::

    tullow_channel 8_final.gds  01cf5fae7321f40e   (both builds)
    tullow_exc     8_final.gds  05b05ba9d85f4feb   (both builds)

Not run here: a UPF-aware check, and the strict antenna deck on the new
top.

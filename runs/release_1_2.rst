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

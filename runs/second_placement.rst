Second placement
================

Both levels were placed again from a clean checkout of commit ab81900, with
the timing fixes of the channel (da7c7d7) and the top (48ad3cd) and a repair
margin of 0.1 ns in placement (``make flow``, 8 threads, 6 min 28 s).

Both levels now meet setup at the slow corner with ideal clocks, against the
bar of -0.36 ns::

    tullow_channel_func: WNS 0.056 ns, TNS 0.000 ns, setup violations 0
    tullow_exc_func: WNS 0.339 ns, TNS 0.000 ns, setup violations 0

===================  ===========================  ===========================
Figure               first (ef2445e)              second (ab81900)
===================  ===========================  ===========================
channel WNS / TNS    -1.573 / -26.6 ns            +0.056 / 0.0 ns
channel cells        30,812, 405,948 um2          30,825, 416,537 um2
channel die          1380.96 x 737.10 um          1380.96 x 759.78 um
channel utilisation  56.0%                        55.3%
top WNS / TNS        -1.371 / -78.8 ns            +0.339 / 0.0 ns
top cells            11,293, 202,981 um2          10,481, 206,872 um2
top die              3116.64 x 1572.48 um         3107.04 x 1617.84 um
===================  ===========================  ===========================

What changed in the RTL, path by path:

* ``u_multiplex`` (-1.57 ns): the doubled and tripled pilot phases, the
  operand and its Booth digit, and the accumulator's base select are
  registered, and the stages that read the accumulator wait two cycles.
  ``c[n]`` is now ready at count 455, 265 cycles before its tick.
* ``u_phase`` (-0.73 ns): ``cfg_carrier`` is registered at the channel's
  input every cycle.
* ``u_limiter`` (-0.19 ns): the schedule decode is a set of flags registered
  a cycle ahead.
* The channel's ``s_axis_tready`` comes from registered audio and RDS ready
  flags, 1.51 ns after the clock at the port.
* ``u_summer`` (-1.37 ns): the clip stage registers each lane's attack step
  and the lane with the largest excess, and the back-off register keeps only
  a select and a 16-bit saturating add. The loop is still 9 cycles.
* The ``pclk`` to ``clk`` crossing (-1.18 ns): the shadow copies the held
  transfer word into ``clk`` registers and decodes it from there.
* APB read data and PSLVERR come from registers taken in the setup phase.

The timing repair fixed paths to exactly zero slack, and legalisation then
moved a few of them by up to 30 ps, so three placements of the same channel
read +0.024, +0.001 and -0.026 ns. A repair margin of 0.1 ns keeps them
positive.

After the fixes the bench still passes bit-exact on all nine runs, and the
mutants of commit ab81900 are caught at 28 of 30 and 18 of 20 (top) and 26
of 30 and 17 of 20 (channel).

Not checked: these figures are before clock tree synthesis and use the
placed channel's abstract at the top, an estimate. The top's flow SDC,
which leaves ``test_mode`` free, still reads -0.778 ns on test-mode paths
that the sign-off modes hold by case analysis.

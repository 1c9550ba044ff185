First placement
===============

Both levels were taken through placement with the RTL and flow of commit
ef2445e: synthesis at the slow corner, floorplan, power grid, scan flop
replacement, global placement, repair and detailed placement. The top
placed against the abstract and Liberty model of the placed channel, which
are estimates until the channel is routed.

Results
-------

================  ==============================  ==============================
Figure            tullow_channel                  tullow_exc (own logic)
================  ==============================  ==============================
synthesized       28,895 cells (27,475 without    10,188 cells (9,591)
                  ABC buffers and ties)
placed            30,812 cells, 405,948 um2       11,293 cells, 202,981 um2
die               1380.96 x 737.10 um             3116.64 x 1572.48 um
utilisation       56.0% (SRAMs 148,465 um2)       spine 294 um, gaps 37.8 um
setup WNS / TNS   -1.573 / -26.6 ns               -1.371 / -78.8 ns
failing           73 endpoints                    225 endpoints
hold WNS          +0.873 ns                       +1.431 ns
================  ==============================  ==============================

The channel's report (``tullow_channel_func_summary.txt``) reads::

    tullow_channel_func: WNS -1.573 ns, TNS -26.589 ns, setup violations 73

and its worst endpoints group into the multiplex, the phase unit and the
limiter::

    u_multiplex.addend[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.66    8.23   -1.57 (VIOLATED)
         18 u_limiter.remainder
         15 u_limiter.comp
         13 u_multiplex.addend
         12 u_phase.h
         12 u_phase.double_f

The top's worst paths::

    apb_prdata[11] (output)                                 11.78   13.02   -1.24 (VIOLATED)
    u_summer/backoff[14]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.68    7.88   -1.20 (VIOLATED)
    u_shadow/cfg_carrier[75]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.38    7.11   -0.74 (VIOLATED)

Diagnosis
---------

Every failing path is in the RTL, not in the floorplan: the worst ones span
a few hundred micrometres at most.

* ``u_multiplex``: the operand select and the multiply of the composite
  arithmetic sit in one cycle, although the unit has 720 cycles a sample.
* ``u_phase``: the carrier word comes from a port with a 2.0 ns budget and
  goes through a 44-bit add in the same cycle.
* ``u_limiter``: one step of the restoring division does too much.
* ``apb_prdata``: the read mux sat between ``apb_paddr`` and ``apb_prdata``,
  while the two 8 ns budgets leave 4 ns of the 20 ns period.
* ``u_summer``: the largest excess of four lanes and the saturating attack
  add are in one cycle, and synthesis made the add a ripple carry.
* The ``pclk`` to ``clk`` crossing: the shadow decodes the held transfer
  word on its way into about 400 registers across the spine, against the
  7 ns bound on crossings.
* The channel's ``s_axis_tready`` comes 4.4 ns after the clock, so the
  top's slice cannot pop in time (-0.41 ns).

Fixes
-----

The APB read was moved into the setup phase in commit aee94f8. The other
paths are being restructured in the RTL, with the cycle behaviour that the
bench compares left exactly as it is. The next placement run records the
result.

Release 1.3 bench for the DAC format
====================================

The bench of release 1.2 is locked, so release 1.3 runs a patched copy of it
(``eco/dac_format/tb.patch``, applied by ``make eco-bench`` to
``build/eco/dac_format/tb``) on the patched RTL. The patch changes only the
checks that DAC_FORMAT changes, and adds the run ``+test=dac_format``. In
every run that never sets DAC_FORMAT the bus checks below are the release
1.2 checks exactly, because mid-scale of two's complement is 0.

Checks that the patch changes
-----------------------------

=============================================  ==========================================  ==============================================
Check (runs)                                   Release 1.2                                 Release 1.3, and why
=============================================  ==========================================  ==============================================
ID reads (``apb``: reset value, after a        0x544C_5801                                 0x544C_5802, the new ID value of the register
refused write, first read after ``presetn``                                                map
in test mode; ``reset_apb``: after
``presetn``)
CTRL read-back (``apb``)                       0xFFFF_FFFE reads 0x0, 0xFFFF_FFFF reads    0x2 and 0x3, because CTRL bit 1 (DAC_FORMAT) is
                                               0x1                                         read-write. A further write of 0xFFFF_FFFD must
                                                                                           read 0x1, which also returns DAC_FORMAT to 0
                                                                                           for the rest of the run.
Bus while ``rst_n`` is asserted and for the    ``dac_data`` is 0                           mid-scale of the DAC_FORMAT that the bench
cycles after its release (every run)                                                       follows (0x0000 or 0x8000 a lane), because
                                                                                           ``rst_n`` does not reset the ``clk``-side
                                                                                           format
Bus with every station disabled (every run)    ``dac_data`` is 0                           mid-scale of the followed format, because the
                                                                                           DAC register reads 0 and the bus carries it in
                                                                                           the selected format
Bus in every cycle with ``dac_valid`` low,     ``dac_data`` is 0                           mid-scale of the followed format, as the
outside test mode (every run)                                                              interface requires
Closing register write of a case (every run    the last write is CTRL = 0                  the last write is CTRL with STANDBY clear and
that loads a case)                                                                         DAC_FORMAT either way, because the
                                                                                           offset-binary vectors end with CTRL = 0x2
=============================================  ==========================================  ==============================================

The bench follows DAC_FORMAT from its own CTRL writes and from ``presetn``.
The three bus checks take either format's mid-scale for 14 cycles after the
PREADY of a CTRL write that changes the format and for 2 cycles after
``presetn`` falls, and only the followed format at any other time.

Apart from the checks, the patch reads the vectors from the folder beside the
bench source, so that the copy reads its own folder, which also holds the
offset-binary vectors of the workload (``workload_offset_*.hex``, made by
``make eco-bench`` with ``model/scenario.py --dac-format 1``).

The run test=dac_format
-----------------------

The run first plays the workload exactly as ``+test=workload`` does, in two's
complement and bit-exact against the model, and prints the same figure. The
steps that follow are:

- In standby, DAC_FORMAT is set, cleared and set again. Each change must
  reach the idle bus on all four lanes in one cycle, 5 to 10 ``clk`` cycles
  after its transfer starts, and the bus must then hold mid-scale.
- The workload runs in offset binary from a power-up, bit-exact against the
  model's offset-binary words, with mid-scale in every cycle before the first
  valid sample.
- ``rst_n`` alone in mid-traffic, with a read of CTRL in the first ``pclk``
  cycle after it (0x2, no wait states). Mid-scale 0x8000 must hold through
  the reset and the copy after it, and the stream comes back in offset
  binary.
- In that stream the format changes to two's complement and back. Every
  word must equal the model's word of one format, so a word that mixes
  formats fails, and each change must come 5 to 10 cycles after its
  transfer starts and at no other time.
- ``presetn`` alone in mid-traffic. The words must turn to two's complement
  in the cycle in which ``presetn`` falls, and a read of CTRL in the first
  ``pclk`` cycle after it returns 0x1 within three wait states.
- A write of CTRL in the first ``pclk`` cycle after ``presetn`` and after
  ``rst_n``, whose format the copy must not undo.
- Standby requested from traffic in offset binary, after which the bus must
  hold 0x8000 on every lane.

Sign-off allows twelve runs, so the design file of release 1.3 lists
``+test=dac_format`` in place of ``+test=workload``, whose scenario it runs
first. The run prints ``FIGURE workload_end_ns`` where the workload part
ends, which can bound the power window. ``make eco-bench-rtl`` runs all
thirteen scenarios, ``+test=workload`` among them.

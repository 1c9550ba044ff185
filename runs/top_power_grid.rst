Top power grid
==============

At the first whole sign-off (e588c10) the top's VDD dropped 1.273%
(15.3 mV) at the DAC output buffers on the east edge, against the top's
share of 1.0%. This record covers the new top grid and how it was judged.

Cause
-----

All of the top's VDD loads stand in the spine and the two gaps. VDD
entered at four taps at the spine's ends, ran about 780 um along the spine
on 2.2 um TopMetal1 straps, and then out along each gap on a single 3 um
TopMetal2 strap, 1.4 mm long. The gap had a second VDD strap, but it lay
over the north channel's edge and met none of the gap's TopMetal1. At
e588c10 the worst point was the outer row of the east gap, whose rail met
no TopMetal1 VDD strap at all, so its drop climbed from 7.7 mV at the
spine to 15.3 mV at the east edge. The drop map of e588c10 below shows VDD
at the cells, on a scale of 0 to 12 mV (1.0%), with white above it.

.. image:: pictures/tullow_exc_drop_vdd_e588c10.png

The flow of 3ba7672 cuts the gap rows beside the channels, which took that
row away, but its repeated buses put clusters of repeaters into the gaps,
such as 65 ``sg13g2_buf_8`` near x = 2,610 um in the east gap. We ran
sign-off's power and ir checks on its routed layout (``signoff run
signoff/tullow_exc.toml --only power,ir``)::

    drop/VSS 1.0012 % (at most 1), 12 mV at wire1517 (2612.12, 801.057)
    drop/VDD_CH 0.86742 % (at most 1), 10.4 mV at u_ch0 (729.04, 1207.71)
    drop/VDD 0.86858 % (at most 1), 10.4 mV at wire1467 (2620.76, 805.592)

So VSS was now over the share, at the DAC bus repeaters, and VDD was close
to it. The drop map of VDD splits its 10.4 mV into 2.7 mV from the taps
into the grid, 5 mV along the spine to its middle and 2 to 3 mV along the
gaps, and VSS is split much the same way.

Fix
---

The grid is described in the specification, section "Power grid and IR
drop". In short:

* TopMetal2 has one strap of each net every 37.8 um, the height of a gap,
  laid from the middle of the gap, so each gap holds a whole set (VDD_CH
  4.8 um, VSS 5 um, VDD 5 um) clear of the channels. Before, the pattern
  was 3 um straps of all three nets every 24 um.
* TopMetal1 VDD and VSS are 5 um wide, VDD_CH stays at 2.2 um. The via
  stacks from the rails are held to five cuts (``-max_columns 5``), as
  under the 2.2 um straps.
* The taps keep their places and counts (VDD four at the spine's ends,
  VDD_CH four, VSS six), because the load map still puts all VDD loads in
  the spine and the gaps.

Two trials shaped this. First, straps wider than 5 um (VSS at 6 um, VDD at
6 and 9 um) made pdngen drop nearly all straps of that net without a
message, and the grid check still passed for VDD, which stays joined
through TopMetal1. The grid script now counts the TopMetal2 straps of
every net and stops when any are missing. A 6 um VDD strap was seen to
stop it::

    Error: ... VDD has 0 TopMetal2 straps across the die, 41 expected

Second, with full-width stacks under the 5 um straps the Metal2 and Metal4
resources fell by about a tenth and global routing needed 2,490,753 um of
wire against 1,684,065 um, so the stacks were held to their former width.

Results
-------

The "after" figures come from the same routed layout of 3ba7672 with its
supply wires and taps removed and the new grid script run on it. The
signal wires were not rerouted, so that layout is only fit for the power
and ir checks, which we ran in the same way as before. For the trials we
ran OpenROAD's ``analyze_power_grid`` with the kit's resistances and the
power check's instance power, in scripts that are not in the repository.
Those runs matched the sign-off figures on both grids.

==================================  =========  =========
Rail, top share 1.0%                Old grid   New grid
==================================  =========  =========
VDD                                 0.869%     0.408%
VDD_CH                              0.867%     0.514%
VSS                                 1.001%     0.578%
==================================  =========  =========

Each rail's drop map on the same scale follows, old grid above, new grid
below. The Metal1 maps (VDD and VSS) show the cells of the spine and the
gaps, and the VDD_CH map shows the TopMetal2 straps over the channels.

VDD:

.. image:: pictures/tullow_exc_drop_vdd_old_grid.png
.. image:: pictures/tullow_exc_drop_vdd_new_grid.png

VSS:

.. image:: pictures/tullow_exc_drop_vss_old_grid.png
.. image:: pictures/tullow_exc_drop_vss_new_grid.png

VDD_CH:

.. image:: pictures/tullow_exc_drop_vdd_ch_old_grid.png
.. image:: pictures/tullow_exc_drop_vdd_ch_new_grid.png

================  ===========  =============  ===========  ==========
Rail, grid        From taps    Spine middle   East end     Worst
================  ===========  =============  ===========  ==========
VDD, old          2.7 mV       7.7 mV         9.7 mV       10.42 mV
VDD, new          0.8 mV       3.4 mV         4.3 mV       4.89 mV
VSS, old          6.5 mV       9.3 mV         11.4 mV      12.02 mV
VSS, new          3.1 mV       5.3 mV         6.4 mV       6.94 mV
================  ===========  =============  ===========  ==========

``make check-ir`` with the channel's sign-off report of e588c10 and the
new grid's report gave::

    PASS path: VDD: 0.408% tullow_exc = 0.408%, bar 1.6%
    PASS path: VDD_CH: 0.380% tullow_channel + 0.513% tullow_exc = 0.893%, bar 1.6%
    PASS path: VSS: 0.430% tullow_channel + 0.578% tullow_exc = 1.008%, bar 1.6%
    CHECK IR PASS

The new grid was also taken from the floorplan of 3ba7672 through
placement, scan, the clock tree and global routing, on four threads. The
placed timing estimate was the same as before (setup -1.154 ns), and
global routing had no overflow:

==========  ==================  ==================
Layer       Old grid, usage     New grid, usage
==========  ==================  ==================
Metal2      38,960 / 111,484    39,689 / 112,452
Metal3      65,050 / 190,408    65,428 / 190,406
Metal4      62,629 / 204,247    62,525 / 205,203
Metal5      19,758 / 235,483    19,820 / 235,475
TopMetal1   3,563 / 27,225      2,906 / 22,828
Total       0 overflow          0 overflow
Wire        1,684,065 um        1,688,680 um
==========  ==================  ==================

Sign-off's grid and macros checks (``--only grid,macros``) passed on the
regridded layout, so every supply net is whole, has its taps, and reaches
every channel's supply pins.

Not done
--------

The top was not detail routed with the new grid, so DRC, LVS, antennas,
timing and the full sign-off of a layout that carries it are still to
run, and the TopMetal1 and TopMetal2 density rules were not checked. The
drop figures above are those of 3ba7672's placement and power. The
sign-off run on the regridded layout failed only on the pending row
``tullow_exc:ir``, which no longer has a miss under it and must go. The
drop maps were drawn from OpenROAD's IR heat map in 10 um bins, also by a
script that is not in the repository.

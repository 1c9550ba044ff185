Release 1.1 runs
================

Release 1.0 (182ab14) did not rebuild to its own record: a clean
``make signoff`` at a0b4094, whose flow, RTL and constraints equal 182ab14's,
signed off the channel with every figure equal, but the top came out with
14,126 placed cells against 14,138 and failed ``drc`` (one Metal2 spacing
marker) and ``record``. Flat timing, read with the kit's cell Liberty
(revision 0.1.4), also missed setup by 0.204 ns in every channel. This
record covers the causes, the fixes and the runs that tested them.

Repeatable top
--------------

We built the top twice from the closing run's channel views, at a0b4094 and
eight threads, and compared each stage. Synthesis was equal. The floorplan
databases differed, and their DEFs differed only in the order of the cells
in the four shadow guides, with the same members in each::

    shadow_north_east 438 438 same     (members of guide, build A and B)
    rest same                          (everything outside GROUPS)

From placement on, the two builds parted (342 lines of the sorted placement
listing differed at ``4_place``). The floorplan script had built each shadow
guide from ``lsort -unique`` over odb handles, which sorts by memory address,
and the legaliser follows the guide's order. The list is now sorted by
instance name, and every stage writes netlist, placement and layout sums
(``reports/STAGE_fingerprint.txt``) beside its database (529a2b4).

Two more builds of the top from one channel build at 529a2b4 then agreed at
every stage but one::

    6_cts: ... placement dd78fa5f728a8593 ...   (first build)
    6_cts: ... placement fbccabeb4794fccf ...   (second build)
    u_shadow/cfg_lookahead[16]$_DFFE_PN1P_ sg13g2_sdfrbpq_1 1413600 997920 MY     (first)
    u_shadow/cfg_lookahead[16]$_DFFE_PN1P_ sg13g2_sdfrbpq_1 1413600 997920 R0     (second)

``optimize_mirroring`` settled a tie between two equal orientations of one
flop differently. The difference was gone again from the global route on,
and the final DEFs were equal, but the two GDS files were not: KLayout
writes the time into every GDS it saves. Both causes are removed at 97da311
(no ``optimize_mirroring``, GDS written without time stamps). A third build
of the top at four threads, without the diodes at the channel pins (a
setting that acts only from the global route on), matched the second
through the clock tree, so the thread count did not move those stages.

The Metal2 marker of the rebuild
--------------------------------

The rebuild's layout was not kept, so the two shapes could not be read from
it. In the closing run's top, the only build of 182ab14 at hand, the same
place holds a ``Via1_YY`` on an ``sg13g2_a21o_1`` input at (1670.88, 726.31),
whose Metal2 pad spans x 1670.78 to 1670.98 and y 726.165 to 726.455, and a
Metal2 wire stub that ends at y 726.41 under it. The marker's y range (726.41
to 726.46) is exactly the strip between the wire's end and the pad's top,
and its x edge at 1670.98 is the pad's right edge, so the marker most likely
lies at that access via, in a build whose placement differed around it. Its left edge at
1670.775 is no edge of any Metal2 shape in the closing run. What the router
drew there in the rebuild, and why it counted no violation, is not known.
The rule (Metal2 spacing 0.21 um) is in the kit's LEF, so a spacing between
two nets would have been seen by the router. The likeliest case is two
shapes of one net, which the router does not space. The closing run's top
has eight cells with two inputs on one net (scan flops whose scan and data
inputs both take the previous stage's output) and the channel 46, so same-net access vias on
neighbouring pins do occur. This stays open, because no build since has
shown the marker: the signoff ``drc`` check passed on every top built this
release (tables below).

Where the ECO's 0.3 ns went
---------------------------

At 182ab14 the channel's ECO, reading the kit's Liberty (0.1.4) and
extraction at sign-off's scale, gave the limiter path
``u_limiter.at_finish`` to ``u_limiter.remainder[0]`` +0.124 ns, and the
final database read -0.192 ns on the same path (-0.204 ns for the worst
endpoint, from ``delayed_valid``). We timed the final database in steps,
each step giving one part of the difference:

====================================================  ==========  ==========
Timing of the limiter path at 0.1.4                   Slack (ns)  Part (ns)
====================================================  ==========  ==========
ECO's own figure after its edits                      +0.124
same edits on the final netlist, the routing          -0.053      0.177
stage's extraction on untouched nets, placement
estimates on the 157 nets of kept edits
as above with the final route's extraction on         -0.105      0.052
untouched nets (the new global and detailed route)
final extraction on every net                         -0.192      0.087
channel alone, sign-off's own SPEF in place of the    -0.192      0.000
flow's extraction
flat timing, the same path inside ``u_ch0``            -0.192      0.000
====================================================  ==========  ==========

The largest part (0.177 ns) was the ECO's own session. Every upsize that it
tried and put back, and every buffer that it tried and removed, left the
nets around it on placement estimates, and a removed buffer merged its nets
under the load side's name, so the extraction could not be read back onto
them. The new global route of every net after the ECO moved untouched paths
(0.052 ns here, 0.13 ns on a lane path at 529a2b4), and the kept edits' own
nets read 0.087 ns worse extracted than estimated. The clock tree did not
move (capture clock +0.002 ns, launch -0.015 ns, reconvergence 0.078 ns in
both), the flow's extraction and sign-off's gave the same slack to the
picosecond at both Liberty revisions, and no SRAM is on this path. The
Liberty revision itself is a separate 0.243 ns on this path (+0.039 ns at
0.1.3, -0.204 ns at 0.1.4), most of it in the scan flop's setup time.

Fixes (97da311): the ECO replays its edits inside an incremental global
route on the routing stage's guides, so that only the touched nets get new
guides; it runs its setup repair in rounds and reads the extraction again
after each, with undone buffers' nets given their names back; it buffers
the SRAM pins before hold and repairs hold again after setup; and the ECO
route ends with an extraction read at sign-off's scale in the functional
mode, its slack in ``reports/7_3_eco_summary.txt`` and the ten worst
endpoints in ``reports/7_3_eco_closing.rpt``.

===========================================  ==============  ==============
Trial on one routed database                 ECO's figure    Closing figure
===========================================  ==============  ==============
channel 529a2b4, new global route of all     +0.107          -0.026
channel 529a2b4, same edits, incremental     +0.107          +0.054
channel, 97da311's ECO at 0.10 / 0.08 ns     +0.107          +0.027, hold +0.071
top 182ab14, new global route of all         +0.201          +0.331 (0.1.3)
top 182ab14, same edits, incremental         +0.201          +0.195
top 529a2b4, new global route of all         +0.205          +0.072
channel 166cf11, release run                 +0.162          +0.077, hold +0.074
top 166cf11, release run                     +0.315          +0.232, hold +0.115
===========================================  ==============  ==============

Setup at the slow corner and hold at the fast one, 0.1.4 Liberty, except
where marked. The channel's setup margin is 0.15 ns since 97da311.

The limiter and the channel's clock tree
----------------------------------------

The limiter's 18-bit add mapped as a ripple of about 36 ``nand2`` stages
after the operand multiplexer. It now goes through the shared prefix adder
(40e2396); the composite unit bench passed bit-exact against the model in
all four limiter runs, and the limiter paths read +0.14 ns and more after
the ECO route at 0.1.4.

The channel's tree had 12 levels of ``buf_8`` from the ``clk`` pin, which
drove 136 fF at 0.44 ns of slew before the root, with fan-out 1 or 2 in the
upper levels, where the trunk was buffered every 100 um across half the
channel. With one ``sg13g2_buf_16`` at the pin and the trunk buffered every
200 um, the latest register clock arrival in a trial on the closing run's
placement fell from 2.15 to 1.66 ns at the slow corner (flow estimate, the
clock port driven by ``sg13g2_buf_2``), and 21 fewer clock buffers were
placed:

=====================================  ===========  =============  ==========
Trial on the closing run's placement   Latest (ns)  TNS after      Tree cells
                                                    the tree (ns)
=====================================  ===========  =============  ==========
as at 182ab14 (100 um)                 2.15         -5.03          550
200 um                                 1.87         -3.51          529
root buffer at the pin                 1.93         -4.19          550
root buffer at the pin and 200 um      1.66         -2.92          529
=====================================  ===========  =============  ==========

The last row is in the flow since 529a2b4.

Antenna diodes at the channel pins
----------------------------------

A top without the 1,152 diodes at the channel pins (``block_pin_diodes`` 0)
was built from the same channel views as the top at 529a2b4, to GDS. The
antenna repair, working from the antenna areas in the channel's abstract,
placed 33 diodes on the global routes; detailed routing then found 55, 10,
1 and 0 nets over the rule in its repair rounds, and the route after the
ECO 114, 7, 1 and 0. The final top holds 172 diodes against 1,267 with the
blanket diodes.

================================  ===================  ===================
Figure (tops of 529a2b4)          With pin diodes      Without
================================  ===================  ===================
diodes in the final top           1,267                172
nets over the rule, flow check    0                    0
sign-off ``antenna``              pass                 pass
sign-off ``drc``                  pass                 6,144 markers, below
kit deck, diodes not counted:
gates over 200                    3 (up to 228.6)      58 (up to 401.4)
gates over 220                    1                    38
================================  ===================  ===================

Sign-off's ``drc``, run on that top alone with ``--only antenna,drc``,
failed on 6,144 ``metal1_pin_Offgrid`` markers, 1 nm off the 5 nm grid.
The ones read (edges at x 3114.701 um and the like) lie inside the kit
SRAM's cell ``RM_IHPSG13_1P_BLDRV`` in a channel, and the tops with pin
diodes hold the same SRAM cells and passed ``drc`` in their full sign-off
runs, which points to the check run alone. This was not looked into
further, and a full sign-off of the top without pin diodes was not run.

The kit's antenna deck passes a gate whose net has any diode, even one that
only a higher metal joins, so it was run a second time with the diodes left
uncounted (a copy made at run time from the kit's deck, with the diode
credit taken out). On that count the top without the pin diodes is far
worse, its worst gates over the ratio from Metal3 and Metal4 up, so the flow keeps
the 1,152 diodes at the channel pins (``block_pin_diodes`` stays on). The
release run's own top was not put through that second deck.

Release runs
------------

Three builds from empty folders, all at eight threads: the second build at
97da311 (``make signoff``), a third at 97da311 (``make backend-top``, which
builds the channel too) and the release run at 166cf11 (``make
signoff``), whose layout inputs equal 97da311's. The three gave the same
sums at every stage of both levels::

    tullow_channel  2_floorplan: netlist 7700bb46ff24fab7 placement dba9f1f4476e4f97 layout db10b88e7806bfc1
    tullow_channel  3_pdn: netlist 93f9b83eae0dde9a placement dba9f1f4476e4f97 layout 44022a9cb24e49db
    tullow_channel  4_place: netlist a674d0a0664b2903 placement 8464c41a352d902c layout 2b87d2bd1c69443d
    tullow_channel  5_scan: netlist 3af2f8fa2ec7c0a9 placement 2e47ca1d04cadda6 layout 4640f7697e027db7
    tullow_channel  6_cts: netlist 4a3385dd4929e5a8 placement cbd90b24ec1c6ddd layout 6f8ff4388962ec7e
    tullow_channel  7_1_global_route: netlist 36a4f6e56a97857a placement 33fd4834f386fce6 layout db572a6bbeab1e78
    tullow_channel  7_route: netlist 9cd357ded251bc59 placement a52ddc204adbbe89 layout 11e719cbf1b52c94
    tullow_channel  7_3_eco: netlist bf47329134caf377 placement f13f42054d3cfb4e layout a4485b8889c5e106
    tullow_channel  8_final: netlist 6721e2328942fa9a placement 4c0b476a3f8ff5ad layout f9d34d05b18e6264
    tullow_channel  8_final_gds: 32b42316fb8384ca
    tullow_exc      2_floorplan: netlist f838576a4041ed08 placement 5a6a0ead3c36a7b0 layout 5dc8e329896d5e02
    tullow_exc      3_pdn: netlist 41a302d11fbb46d3 placement 5a6a0ead3c36a7b0 layout f8bbb5c9ad411d9e
    tullow_exc      4_place: netlist e243b82a40b65b10 placement 41d59e958f748f20 layout 41eb6d51e338c832
    tullow_exc      5_scan: netlist 678251c49a126052 placement 859b305d622db8de layout 0bb6724c3e96242d
    tullow_exc      6_cts: netlist f438d4db54f40032 placement ebbc83823878f88f layout 38e6f9c95a8d7744
    tullow_exc      7_1_global_route: netlist 8d6b67a6f18daab8 placement 90055da0a0db07b9 layout 8a1e9bbead5fd085
    tullow_exc      7_route: netlist b8a6d89ab59fb214 placement 8b40ebaf4117c944 layout e91501d594f11d0f
    tullow_exc      7_3_eco: netlist 156add97f22db649 placement 75cef9f71ada631b layout 6cf2b8df4b6a9a51
    tullow_exc      8_final: netlist 07c2c5bf487ed669 placement 8d021f73e746f56a layout 7178b23b2d332988
    tullow_exc      8_final_gds: ff4554b0b4b06281

The release run::

    signoff: sim-four-state pass
    signoff: backend pass
    signoff: signoff-channel pass
    signoff: backend-top pass
    signoff: check-layout pass
    signoff: check-upf pass
    signoff: sim-scan pass
    signoff: signoff-top pass
    signoff: check-ir pass
    signoff: clock-report pass
    signoff: flat-timing pass
    signoff: sim-standby pass
    signoff: handoff pass
    signoff: 13 passed, 0 failed
    real 78m31.865s
    SIGNOFF PASS tullow_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tullow_exc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The release bars on that build, from a clean checkout of 1a7f3a3 (the same
inputs, with the figures recorded by this run and an empty
``signoff/pending``)::

    SIGNOFF PASS tullow_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tullow_exc: 31 passed; not applicable: frozen, rebuilt, faults

The top's first release run failed ``levels``, because it read the
channel's verdict from a trial of the release bars on the second build,
made before the figures were recorded, whose ``record`` check had failed
against release 1.0's figures. It passed once the channel's own release run
had passed.

The ECO route's closing figure and flat timing, both at the kit's Liberty
(0.1.4)::

    tullow_channel 7_3_eco: extracted at sign-off's scale: setup WNS 0.077 ns, hold WNS 0.074 ns (fast)
    flat-timing: PASS setup: func slow: WNS 0.077 ns    PASS hold: func fast: WNS 0.074 ns
    tullow_exc 7_3_eco:     extracted at sign-off's scale: setup WNS 0.232 ns, hold WNS 0.115 ns (fast)

Ten worst setup endpoints of each level at 0.1.4, from
``reports/7_3_eco_closing.rpt`` (the channel alone with its SDC, the top
with the channels as their views)::

    tullow_channel
         0.077  u_phase.f[41]$_DFF_PN0_/D  from  u_phase.f[3]$_DFF_PN0_/Q
         0.114  u_phase.offset_double[32]$_DFFE_PN0P_/D  from  u_phase.bit_index[0]$_DFFE_PN0P_/Q
         0.117  u_phase.f[37]$_DFF_PN0_/D  from  u_phase.f[3]$_DFF_PN0_/Q
         0.121  u_multiplex.operand_single$_DFF_PN0_/D  from  u_multiplex.rds_digit$_DFF_PN0_/Q
         0.126  g_lane[3].u_sine_lane.third_carry[13]$_DFF_PN0_/D  from  g_lane[3].u_sine_lane.second_j[0]$_DFF_PN0_/Q
         0.127  u_phase.f[29]$_DFF_PN0_/D  from  u_phase.f[3]$_DFF_PN0_/Q
         0.145  g_lane[3].u_sine_lane.third_sum[12]$_DFF_PN0_/D  from  g_lane[3].u_sine_lane.second_j[0]$_DFF_PN0_/Q
         0.147  u_phase.offset_double[33]$_DFFE_PN0P_/D  from  u_phase.bit_index[0]$_DFFE_PN0P_/Q
         0.166  u_phase.offset_double[31]$_DFFE_PN0P_/D  from  u_phase.bit_index[0]$_DFFE_PN0P_/Q
         0.171  u_phase.h[42]$_DFF_PN0_/D  from  u_phase.s[1]$_DFFE_PN0P_/Q
    tullow_exc
         0.232  g_clamp[2].u_backoff_copy/q[7]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q
         0.255  g_clamp[3].u_backoff_copy/q[7]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q
         0.265  g_clamp[1].u_backoff_copy/q[7]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q
         0.300  u_dac_stage/dac_data[6]$_DFF_PN0_/D  from  u_summer/clip_data[15]$_DFF_PN0_/Q
         0.316  g_clamp[2].u_backoff_copy/q[4]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q
         0.321  g_clamp[2].u_backoff_copy/q[0]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q
         0.345  g_clamp[1].u_backoff_copy/q[0]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q
         0.346  u_ingress/station_valid[3]$_DFF_PN0_/D  from  u_ingress/beat_user[3]$_DFFE_PN0P_/Q
         0.351  g_clamp[0].u_backoff_copy/q[7]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q
         0.351  g_clamp[2].u_backoff_copy/q[11]$_DFF_PN0_/D  from  u_summer/largest_lane[1]$_DFF_PN0_/Q

Sign-off (Liberty 0.1.3) reads the channel's worst path at +0.316 ns
(``u_multiplex.rds_digit`` to ``operand_single``) and the top's at +0.415
ns (``u_ingress/beat_user[3]`` to ``station_valid[3]``). The worst path of
each level at both revisions is in ``runs/paths/``.

===========================  ===============  ===============  ===============
Figure                       182ab14          529a2b4          166cf11
===========================  ===============  ===============  ===============
channel setup, sign-off      +0.039 ns        +0.220 ns        +0.316 ns
channel hold, sign-off       +0.050 ns        +0.033 ns        +0.091 ns
channel setup, 0.1.4         -0.204 ns        -0.026 ns        +0.077 ns
top setup, sign-off          +0.331 ns        +0.140 ns        +0.415 ns
top hold, sign-off           +0.132 ns        +0.135 ns        +0.127 ns
flat setup / hold (0.1.4)    -0.204 / +0.031  -0.026 / +0.017  +0.077 / +0.074
channel cells placed         32,599           32,418           32,400
top cells placed             14,138           14,094           14,106
channel insertion, slow      1.261-1.458 ns   --               1.140-1.356 ns
own scripts                  12 of 13         12 of 13         13 of 13
===========================  ===============  ===============  ===============

The first build (529a2b4) signed off both levels but failed flat timing by
0.026 ns in each channel, which is exactly the figure that its ECO route's
new closing timing gave (-0.026 ns), after an ECO that had estimated +0.107
ns; the fixes of 97da311 followed from it.

Not run: the kit's antenna deck without diode credit on the release top,
and a UPF-aware tool.

Runs
====

One row for each run that decided something. Placement figures are from
the flow's own reports at the slow corner (1.08 V, 125 C) in the functional
mode, with 5% derates, 0.22 ns setup uncertainty and ideal clocks. Figures
of routed runs are sign-off's, with extracted parasitics and the built
clock tree; their hold figure is the fast corner's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `Segment count trial <segment_trial.rst>`_
     - ef2445e
     - channel
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 355,696 (S = 8)
   * - `First placement <first_placement.rst>`_
     - ef2445e
     - channel
     - placement
     - -1.573
     - -26.6
     - +0.873
     - --
     - --
     - 405,948
   * - `First placement <first_placement.rst>`_
     - ef2445e
     - top
     - placement
     - -1.371
     - -78.8
     - +1.431
     - --
     - --
     - 202,981
   * - `Second placement <second_placement.rst>`_
     - ab81900
     - channel
     - placement
     - +0.056
     - 0.0
     - +1.536
     - --
     - --
     - 416,537
   * - `Second placement <second_placement.rst>`_
     - ab81900
     - top
     - placement
     - +0.339
     - 0.0
     - +1.499
     - --
     - --
     - 206,872
   * - `Channel back end <channel_backend.rst>`_
     - d4f4f28
     - channel
     - GDS
     - -1.707
     - -27.7
     - +0.012
     - 0
     - 0
     - --
   * - `Channel sign-off runs <channel_first_signoff.rst>`_, first
     - bd83209
     - channel
     - sign-off
     - +0.053
     - 0.0
     - -0.015
     - 0
     - 0
     - 440,032
   * - `Channel sign-off runs <channel_first_signoff.rst>`_, second
     - f222875
     - channel
     - sign-off
     - +0.125
     - 0.0
     - +0.024
     - 0
     - 0
     - 440,248
   * - `Channel sign-off runs <channel_first_signoff.rst>`_, third (PASS)
     - d9feba7
     - channel
     - sign-off
     - +0.141
     - 0.0
     - +0.035
     - 0
     - 0
     - 440,360
   * - `Top first pass to GDS <top_first_pass.rst>`_
     - bd83209
     - top
     - global route
     - --
     - --
     - --
     - 68,110
     - --
     - --
   * - `Top first pass to GDS <top_first_pass.rst>`_, ``make signoff``
     - e588c10
     - top
     - sign-off
     - -0.362
     - -3.73
     - +0.155
     - 0
     - 0
     - 227,934
   * - `Top power grid <top_power_grid.rst>`_
     - 3ba7672
     - top
     - power and IR only
     - --
     - --
     - --
     - 0
     - --
     - --
   * - `Closing sign-off runs <closing_signoff.rst>`_, trial
     - c9592fb
     - channel
     - sign-off timing
     - -0.283
     - -0.59
     - --
     - 0
     - --
     - --
   * - `Closing sign-off runs <closing_signoff.rst>`_, first
     - 31307c0
     - channel
     - sign-off
     - -0.023
     - -0.02
     - +0.056
     - 0
     - 0
     - 439,723
   * - `Closing sign-off runs <closing_signoff.rst>`_, first
     - 31307c0
     - top
     - sign-off
     - +0.143
     - 0.0
     - +0.142
     - 0
     - 0
     - 253,045
   * - `Closing sign-off runs <closing_signoff.rst>`_, second (closing)
     - 17bf237
     - channel
     - sign-off
     - -0.029
     - -0.03
     - +0.043
     - 0
     - 0
     - 439,860
   * - `Closing sign-off runs <closing_signoff.rst>`_, second (closing)
     - 17bf237
     - top
     - sign-off
     - -0.119
     - -0.12
     - +0.130
     - 0
     - 0
     - 252,467
   * - `A disabled core on the DAC bus <disabled_core.rst>`_
     - ae9430e
     - top
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Closing sign-off runs <closing_signoff.rst>`_, third
     - 07df126
     - channel
     - sign-off
     - +0.039
     - 0.0
     - +0.050
     - 0
     - 0
     - 441,801
   * - `Closing sign-off runs <closing_signoff.rst>`_, top rebuilt in place
     - eb2470e
     - top
     - sign-off
     - -0.184
     - -0.18
     - +0.110
     - 0
     - 0
     - 252,209
   * - `Closing sign-off runs <closing_signoff.rst>`_, closing, SIGNOFF PASS
     - 182ab14
     - channel
     - sign-off
     - +0.039
     - 0.0
     - +0.050
     - 0
     - 0
     - 441,801
   * - `Closing sign-off runs <closing_signoff.rst>`_, closing, SIGNOFF PASS
     - 182ab14
     - top
     - sign-off
     - +0.331
     - 0.0
     - +0.132
     - 0
     - 0
     - 253,379
   * - `Release 1.1 runs <release_1_1.rst>`_, first build, SIGNOFF PASS
     - 529a2b4
     - channel
     - sign-off
     - +0.220
     - 0.0
     - +0.033
     - 0
     - 0
     - 439,575
   * - `Release 1.1 runs <release_1_1.rst>`_, first build, SIGNOFF PASS
     - 529a2b4
     - top
     - sign-off
     - +0.140
     - 0.0
     - +0.135
     - 0
     - 0
     - 252,310
   * - `Release 1.1 runs <release_1_1.rst>`_, top without pin diodes
     - 529a2b4
     - top
     - GDS, antenna and DRC
     - +0.150 (flow, 0.1.4)
     - 0.0
     - +0.082
     - 0
     - 6,144 (SRAM pin grid, check run alone)
     - --
   * - `Release 1.1 runs <release_1_1.rst>`_, second build, SIGNOFF PASS
     - 97da311
     - channel
     - sign-off
     - +0.316
     - 0.0
     - +0.091
     - 0
     - 0
     - 439,575
   * - `Release 1.1 runs <release_1_1.rst>`_, second build, SIGNOFF PASS
     - 97da311
     - top
     - sign-off
     - +0.415
     - 0.0
     - +0.127
     - 0
     - 0
     - 254,174
   * - `Release 1.1 runs <release_1_1.rst>`_, release run, SIGNOFF PASS
     - 166cf11
     - channel
     - sign-off
     - +0.316
     - 0.0
     - +0.091
     - 0
     - 0
     - 439,575
   * - `Release 1.1 runs <release_1_1.rst>`_, release run, SIGNOFF PASS
     - 166cf11
     - top
     - sign-off
     - +0.415
     - 0.0
     - +0.127
     - 0
     - 0
     - 254,174
   * - `Release 1.2 runs <release_1_2.rst>`_, first gated build, SIGNOFF FAIL (electrical: clock fanout 16; drc and lvs: no GDS built)
     - a910e5d
     - channel
     - sign-off
     - +0.215
     - 0.0
     - +0.107
     - 0
     - --
     - 434,055
   * - `Release 1.2 runs <release_1_2.rst>`_, first gated build, top with a buf_2 and buf_4 trunk
     - a910e5d
     - top
     - ECO route (flow's figure at 0.1.4)
     - -0.180
     - -0.437
     - +0.037
     - 0
     - --
     - --
   * - `Release 1.2 runs <release_1_2.rst>`_, top gates trial, with the top's 37 gates
     - 0062141
     - top
     - clock tree (estimate)
     - -1.705
     - -1,088.7
     - +0.050
     - --
     - --
     - --
   * - `Release 1.2 runs <release_1_2.rst>`_, top gates trial, without top gates
     - 0062141
     - top
     - ECO route (flow's figure at 0.1.4)
     - +0.169
     - 0.0
     - -0.002
     - 0
     - --
     - --
   * - `Release 1.2 runs <release_1_2.rst>`_, second gated build, SIGNOFF PASS
     - db98183
     - channel
     - sign-off
     - +0.249
     - 0.0
     - +0.116
     - 0
     - 0
     - 434,213
   * - `Release 1.2 runs <release_1_2.rst>`_, release run, SIGNOFF PASS
     - 9bc5c20
     - channel
     - sign-off
     - +0.278
     - 0.0
     - +0.120
     - 0
     - 0
     - 434,300
   * - `Release 1.2 runs <release_1_2.rst>`_, release run, SIGNOFF PASS
     - 9bc5c20
     - top
     - sign-off
     - +0.403
     - 0.0
     - +0.121
     - 0
     - 0
     - 250,540
   * - `Release 1.3 ECO runs <release_1_3_eco.rst>`_, first release attempt, stopped
     - 6625b76
     - top
     - ECO pin access (no channel abstract in the ECO folder)
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Release 1.3 ECO runs <release_1_3_eco.rst>`_, build of c78d149, hand-off failed
     - c78d149
     - top
     - sign-off (not recorded)
     - +0.385
     - 0.0
     - +0.107
     - 0
     - 0
     - 258,274
   * - `Release 1.3 ECO runs <release_1_3_eco.rst>`_, release run, ECO, SIGNOFF PASS
     - 8fa150a
     - channel
     - sign-off
     - +0.265
     - 0.0
     - +0.122
     - 0
     - 0
     - 443,379
   * - `Release 1.3 ECO runs <release_1_3_eco.rst>`_, release run, ECO, SIGNOFF PASS
     - 8fa150a
     - top
     - sign-off
     - +0.385
     - 0.0
     - +0.107
     - 0
     - 0
     - 258,274
   * - `DAC format after a short presetn <release_1_3_format_reset.rst>`_, first top ECO, spare stage stopped on a forked chain
     - before 7f6503e
     - top
     - ECO spares
     - --
     - --
     - --
     - --
     - --
     - --
   * - `DAC format after a short presetn <release_1_3_format_reset.rst>`_, release run, ECO, SIGNOFF PASS
     - 7f6503e
     - channel
     - sign-off
     - +0.265
     - 0.0
     - +0.122
     - 0
     - 0
     - 443,379
   * - `DAC format after a short presetn <release_1_3_format_reset.rst>`_, release run, ECO, SIGNOFF PASS
     - 7f6503e
     - top
     - sign-off
     - +0.384
     - 0.0
     - +0.107
     - 0
     - 0
     - 258,519
   * - `Antenna ratios on the GDS <release_1_3_antenna.rst>`_, 5e0271b rebuilt, stricter antenna count failed (top 312.9)
     - 5e0271b
     - top
     - ECO GDS
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Antenna ratios on the GDS <release_1_3_antenna.rst>`_, diodes on rst_n too, SIGNOFF PASS, recovery path 90 ps lower, stopped
     - 7ee8598
     - channel
     - sign-off
     - +0.175
     - 0.0
     - +0.122
     - 0
     - 0
     - 446,150
   * - `Antenna ratios on the GDS <release_1_3_antenna.rst>`_, clock and reset inputs left out, SIGNOFF PASS, stricter count failed (top 248.7), stopped
     - 0d49bb2
     - channel
     - sign-off
     - +0.262
     - 0.0
     - +0.122
     - 0
     - 0
     - 446,140
   * - `Antenna ratios on the GDS <release_1_3_antenna.rst>`_, input nets routed low, release run, ECO, SIGNOFF PASS
     - 21c80c8
     - channel
     - sign-off
     - +0.255
     - 0.0
     - +0.122
     - 0
     - 0
     - 446,139
   * - `Antenna ratios on the GDS <release_1_3_antenna.rst>`_, input nets routed low, release run, ECO, SIGNOFF PASS
     - 21c80c8
     - top
     - sign-off
     - +0.384
     - 0.0
     - +0.107
     - 0
     - 0
     - 258,519
   * - `Diode branches <release_1_3_branches.rst>`_, check-timing-bars on 21c80c8's layout, channel 74 ps below release 1.2 at Liberty 0.1.4
     - 5416895
     - channel
     - flow final reports (0.1.4)
     - +0.105
     - 0.0
     - +0.104
     - --
     - --
     - 446,139
   * - `Diode branches <release_1_3_branches.rst>`_, branches with the kept wire as their own wiring, SIGNOFF FAIL (LVS 45 shorts, DRC 84), stopped
     - 713b6f9
     - channel
     - sign-off
     - +0.257
     - 0.0
     - +0.122
     - 0
     - 84
     - 445,100
   * - `Diode branches <release_1_3_branches.rst>`_, branches on the kept wire's low piece, release run, ECO, SIGNOFF PASS
     - d6c8898
     - channel
     - sign-off
     - +0.260
     - 0.0
     - +0.122
     - 0
     - 0
     - 445,100
   * - `Diode branches <release_1_3_branches.rst>`_, branches on the kept wire's low piece, release run, ECO, SIGNOFF PASS
     - d6c8898
     - top
     - sign-off
     - +0.384
     - 0.0
     - +0.107
     - 0
     - 0
     - 258,519

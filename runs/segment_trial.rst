Segment count trial
===================

The segment count ``S`` of the sine lanes was to be set so that the
projected placed cell count of a channel comes nearest the estimate of
18,000. We synthesized the channel with the flow's own script
(``flow/synth.tcl``) at ``S`` = 4, 8 and 16, with the RTL of commit
ef2445e, and took the ratio of placed to synthesized cells from the first
placement of the ``S = 8`` channel (30,812 placed over 28,895 synthesized,
1.066).

====  ==================  ===================  ===================
S     synthesized cells   cell area (um2)      projected placed
====  ==================  ===================  ===================
4     29,827              363,825              31,800
8     28,895              355,696              30,812 (placed)
16    29,187              357,658              31,100
====  ==================  ===================  ===================

Cell areas leave out the 148,465 um2 of the three SRAMs. ``S = 8`` gives the
smallest channel. A smaller ``S`` needs a wider offset ``x`` and so wider
multipliers in each lane, and a larger one a bigger table and a wider
coefficient path, so the lanes are at their smallest in the middle. The
specification's accuracy table gives 2.0 LSB of maximum error at ``S = 8``
(0.72 at 16, 12.9 at 4).

No value of ``S`` comes near 18,000. The phase unit (about 5,100 cells with
its explicit prefix adders), the four sine lanes (about 2,700 each) and the
four level multiplies (about 1,260 each) already come to about 20,000. ``S``
stays at its planned value of 8, and the channel's size against the
estimate is listed as open in the README.

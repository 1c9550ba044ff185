ECO routing with every other wire held (trial)
==============================================


Release 1.3 is an ECO on the routed databases of release 1.2, and only the nets that it makes or changes may be routed again. Release 1.2's own ECO route could not serve. It reroutes every net, because the router cannot read back the wires that end off its grid at the SRAM pins and ports (DRT-1010). Run as a check of held wiring on the channel, that route changed 8,069 of the 31,695 nets that it did not need to touch (7_route.odb against 7_3_eco.odb).

The stage flow/eco_route_held.tcl writes the database as DEF and reads it in a scratch session (flow/eco_route_held_route.tcl). There every net outside the list becomes special, with each shape of its wire turned into a special box. Both routers then treat those wires as fixed obstructions. The listed nets are routed with release 1.2's layers, layer adjustments and router arguments, and with its antenna rounds. Their wires, and any new diodes, are copied back into the original database by name. The check in flow/eco_route_held_check.tcl then reads the input and the output again from disk and compares the opcodes of every unlisted net's wire and every special wire. The stage fails on any difference, on a listed net that does not reach each of its pins, on a router marker and on an antenna violation.

Two problems came up on the way. The detailed router reads a special box as a path along its longer side and extends both ends by half the shorter side, so a held Metal2 end looked 0.10 um longer than it is. That gave a spacing marker that does not exist in the layout:

    violation type: Metal Spacing
        srcs: net:_00101_ net:net7887
        bbox = (1360.0400, 308.3450) - (1360.2200, 308.3800) on Layer Metal2

We now cut each box short by that amount, and split boxes of less than two to one into strips, after which the marker went away. Second, the first spare placement put cells under held Metal2 wires. The router cannot move those wires, and it spent 60 iterations on shorts it could not repair (25 minutes in the channel, 21 at the top):

    [INFO DRT-0199]   Number of violations = 7.
    violation type: Short
        srcs: net:clknet_leaf_173_clk_regs net:eco_trial_tie_hi_1
        bbox = (3003.7400, 821.3750) - (3003.9400, 821.6650) on Layer Metal2

The stage now stops before routing, in about 1.5 s, if a listed Metal1 pin has a held wire over its whole height on every Metal2 track. It named three of the four blocked pins of that placement. The trial edits were then placed on free sites with no signal wire on Metal2 or Via1 over them, within 0.3 um.

The trial added two tie cells of each kind, 10 spare nand2_1 gates and two dfrbpq_1 flops on existing clock leaves with room, in the channel (near 700, 350 um) and at the top in the east gap beside u_dac_stage (near 2990, 805 um). The top trial also rerouted two existing 570 and 624 um nets between a clamp bank and u_ch3. A second channel run added three nets on pins of the RDS buffer SRAM (A_ADDR[0], A_DIN[8], A_DOUT[8]). Each run used 4 threads.


Timing was compared endpoint by endpoint between signoff's timing runs of release 1.2's 8_final.odb and of the trial output. An endpoint counts as touched when its pin is on a listed net, or its register or its startpoint's register sits on a listed clock leaf.


No held wire moved, so these changes come from extraction. A held net picks up coupling from a new neighbour. At the channel, h[26]/Q went from 53.8 to 57.3 fF, and at the top a clamp output went from 61.5 to 65.3 fF. At the top a trunk stage (delaybuf_2_clk) also went from 13.7 to 16.4 fF, which shifts about 750 register endpoints by 2 to 4 ps. Signoff also picks a different reference clock pin for the port budgets in each run (at the channel, first_sum[1] before and first_carry[8] after), so port paths move by up to 6 ps with no change to the layout. Coupling also goes when a listed net moves away. The two rerouted top nets came out 32% shorter, and the old wire of raw_audio_level[30] most likely ran beside raw_gain[31], the next bit of the same bus. That unlisted net's load at u_ch3's output fell from 166 to 148 fF, and its path gained 105 ps.

Not run or not seen: no net broke the antenna rule, even with the block diodes removed from the rerouted top nets, so the stage's diode path (repair with every other cell locked, and the diodes copied back) has not run. Signoff's drc, lvs and GDS checks were not run on the trial output, because the stage writes no GDS. The check of blocked pins looks at Metal1 pins only, and missed one partly covered pin in the first top placement.

Figures of the trial::

    | | channel | top | channel with SRAM pins |
    | nets routed | 6 (2 with old wires) | 7 (3 with old wires) | 9 (5 with old wires) |
    | stage run time | 33 s | 22 s | 39 s |
    | router markers, antenna violations | 0, 0 | 0, 0 | 0, 0 |
    | diodes added | 0 | 0 | 0 |
    | unlisted nets compared, differing | 31,744, 0 | 13,305, 0 | 31,741, 0 |
    | signoff routing, antenna | pass, pass | pass, pass | pass, pass |
    | setup WNS, func, slow (signoff) | 0.2784 to 0.2839 ns | 0.4029 to 0.4003 ns | not run |
    | hold WNS, func, fast (signoff) | 0.1201 to 0.1201 ns | 0.1209 to 0.1209 ns | not run |

    | func mode, untouched endpoints | channel | top |
    | 200 worst setup, largest change | 5.9 ps | 2.7 ps |
    | 200 worst hold, largest change | 0.0 ps | 0.4 ps |
    | largest setup change, any | -23.4 ps (5.98 ns of slack) | +104.8 ps (3.44 ns of slack) |
    | largest hold change, any | +5.3 ps | +7.9 ps |


# Spare cells of the top

# Content
# A register cluster holds a scan flop and one each of the gates that a
# register, decode or datapath fix needs, 185.07 um2 with its three ties
# (the channel's settings give the sum). A register pair has a second flop,
# 248.57 um2. A wire cluster holds what a long-wire fix needs: two buf_4,
# an inv_1, a nand2_1 and a nor2_1 with two ties, 63.52 um2.
#
# Regions
# The spine's rows run 341.28 um wide. Its south part, up to 487.62 um,
# holds the APB file, whose registers are all on pclk. The rest holds the
# clk registers and their logic up to 1,361 um. North of 1,398.60 um the
# spine holds no cell and takes no cluster. The gaps' eight rows run 1,383.36 um from each
# channel column to the spine. At a pitch of 150 um:
#   apb, 2 x 3 register pairs              6 x 248.57 = 1,491.4 um2
#   spine, 2 x 6 registers, two of them
#   pairs at the anchors                   10 x 185.07 + 2 x 248.57 = 2,347.8
#   gaps, 2 x 9 wire clusters, the DAC
#   anchor's a register pair               17 x 63.52 + 248.57 = 1,328.4
# That is 5,168 um2, 2.06% of release 1.2's 250,540 um2 of cells, with 12
# flops on pclk and 16 on clk.
set spare_pitch 150.0
set spare_kinds {
    register {
        sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1
        sg13g2_o21ai_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 1 sg13g2_buf_4 1
    }
    register_pair {
        sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1
        sg13g2_o21ai_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 1 sg13g2_buf_4 1
    }
    wire {
        sg13g2_buf_4 2 sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1
    }
}

# Regions: name, rows' box in um, kind and clock of its flops
set spare_regions {
    apb      {1413.60 34.02 1754.88 487.62} register_pair pclk
    spine    {1413.60 487.62 1754.88 1398.60} register clk
    west_gap {30.24 797.58 1413.60 827.82} wire clk
    east_gap {1754.88 797.58 3138.24 827.82} wire clk
}

# Anchors: module, centroid of its registers in release 1.2 (um), kind.
# Each takes the nearest grid point of its region.
set spare_anchors {
    u_dac_stage {2924.9 808.5} register_pair
    u_ingress   {1498.9 1061.7} register_pair
    u_sequencer {1667.4 1072.5} register_pair
    u_apb_regs  {1576.3 250.4} register_pair
}

# Connections
set spare_fanout_limit 8
set spare_leaf_reach 50.0
set spare_flop_minimum {clk 16 pclk 8}

# Spare cells of the channel

# Content
# A register cluster holds one scan flop and one each of the gates that a
# register, decode, datapath or wire fix needs. Its 21 tied inputs take
# three ties at the fanout limit of 8, so it comes to 185.07 um2:
#   sdfrbpq_1 63.50, mux2_1 18.14, xor2_1 and xnor2_1 14.52 each, buf_4
#   14.52, a21oi_1 and o21ai_1 9.07 each, nand2_1 and nor2_1 7.26 each,
#   inv_1 5.44, three ties 7.26 each.
# The rows run 1,371.36 x 585.90 um (the 43 rows that cut_rows takes out
# under the SRAM row take none), so a pitch of 150 um gives 9 x 4 clusters:
# 36 x 185.07 = 6,663 um2, 1.53% of release 1.2's 434,300 um2 of cells.
# With the SRAMs' 148,465 um2 the core of 1,026,380 um2 goes from 56.78%
# to 57.43% utilisation.
set spare_pitch 150.0
set spare_kinds {
    register {
        sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1
        sg13g2_o21ai_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 1 sg13g2_buf_4 1
    }
}

# Regions: name, rows' box in um, kind and clock of its flops
set spare_regions {
    rows {4.80 7.56 1376.16 593.46} register clk
}
set spare_anchors {}

# Connections
# A leaf within reach takes a flop if it has room, which keeps the flop
# inside the tree builder's leaf diameter of 60 um. The same fanout limit
# binds the ties, the leaves and the scan enable nets.
set spare_fanout_limit 8
set spare_leaf_reach 50.0
set spare_flop_minimum {clk 16}

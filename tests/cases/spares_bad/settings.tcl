# Spare settings of the bad case: two clusters of four cells, each gate with its own tie

set spare_pitch 30.0
set spare_kinds {
    register {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_nand2_1 1}
}
set spare_regions {
    rows {0.0 0.0 60.0 15.12} register clk
}
set spare_anchors {}
set spare_fanout_limit 8
set spare_leaf_reach 50.0
set spare_flop_minimum {clk 2}

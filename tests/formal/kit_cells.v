// Port lists of the kit cells that the top instantiates, read as black boxes

module sg13g2_and2_1 (
    output X,
    input  A,
    input  B
);
endmodule

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);
endmodule

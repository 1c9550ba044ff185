// Stand-in channel netlist with four scan chains, chain 1 wired to
// scan_out[2] and chain 2 to scan_out[1]

module tullow_channel (clk, rst_n, scan_en, scan_in, scan_out);
 input clk, rst_n, scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_first, chain0_last, chain1_first, chain1_last, chain2_last, chain3_last, scan_in_0_buffered;

 sg13g2_buf_2 scan_in_0_buffer (.A(scan_in[0]),
    .X(scan_in_0_buffered));
 sg13g2_sdfrbpq_1 \chain0[0]$_DFF_PN0_  (.Q(chain0_first),
    .CLK(clk),
    .D(1'b0),
    .RESET_B(rst_n),
    .SCD(scan_in_0_buffered),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain0[1]$_DFF_PN0_  (.Q(chain0_last),
    .CLK(clk),
    .D(chain0_first),
    .RESET_B(rst_n),
    .SCD(chain0_first),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_0_buffer (.A(chain0_last),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \chain1[0]$_DFF_PN0_  (.Q(chain1_first),
    .CLK(clk),
    .D(1'b0),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1[1]$_DFF_PN0_  (.Q(chain1_last),
    .CLK(clk),
    .D(1'b0),
    .RESET_B(rst_n),
    .SCD(chain1_first),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_2_buffer (.A(chain1_last),
    .X(scan_out[2]));
 sg13g2_sdfrbpq_1 \chain2[0]$_DFF_PN0_  (.Q(chain2_last),
    .CLK(clk),
    .D(1'b0),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_1_buffer (.A(chain2_last),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \chain3[0]$_DFF_PN0_  (.Q(chain3_last),
    .CLK(clk),
    .D(1'b0),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_3_buffer (.A(chain3_last),
    .X(scan_out[3]));
endmodule

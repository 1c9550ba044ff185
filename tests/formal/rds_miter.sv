// RDS encoder against a copy with one mutant, same inputs from a reset.
// Each copy has the stand-in macro, and both read the same word. The
// macro pins of the two copies must match in every cycle, so a real pair
// of buffers would hold the same words and return them.
// The channel ticks every 720 cycles. The proof assumes only that ticks are
// at least four cycles apart, which the block read needs: its word is in
// the read register three cycles after the tick, when the bit updates.

module rds_miter (
    input        clk,
    input        rst_n,
    input        tick,
    input        cfg_rds_enable,
    input        group_valid,
    input [63:0] group_data
);

    wire              group_ready [2];
    wire signed [1:0] symbol [2];
    wire        [6:0] rds_level [2];
    wire              ev_overflow [2];
    wire              ev_underrun [2];

    tullow_rds original (
        .clk            (clk),
        .rst_n          (rst_n),
        .tick           (tick),
        .cfg_rds_enable (cfg_rds_enable),
        .group_valid    (group_valid),
        .group_data     (group_data),
        .group_ready    (group_ready[0]),
        .symbol         (symbol[0]),
        .rds_level      (rds_level[0]),
        .ev_overflow    (ev_overflow[0]),
        .ev_underrun    (ev_underrun[0])
    );

    tullow_rds_mutant mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .tick           (tick),
        .cfg_rds_enable (cfg_rds_enable),
        .group_valid    (group_valid),
        .group_data     (group_data),
        .group_ready    (group_ready[1]),
        .symbol         (symbol[1]),
        .rds_level      (rds_level[1]),
        .ev_overflow    (ev_overflow[1]),
        .ev_underrun    (ev_underrun[1])
    );

    reg start = 1'b1;

    always @(posedge clk)
        start <= 1'b0;

    always @(*) begin
        if (start)
            assume (!rst_n && (original.u_buffer.u_macro.data_out == mutant.u_buffer.u_macro.data_out));
        if (tick)
            assume (original.after_tick == 3'b000);
        assume (original.u_buffer.u_macro.read_value == mutant.u_buffer.u_macro.read_value);
    end

    // Within block B, once its first bit has been taken, the read register
    // holds block B and version_b holds its bit 11
    wire [15:0] block_data = original.u_buffer.read_data;
    wire        in_block_b = (original.block == 2'd1) & ((original.position != 5'd0) | ~original.bit_pending);

    // Cycles in which the mutant's copy may differ, by the mutant drawn
`ifdef VERSION_LATE
    wire version_free = (original.block == 2'd1) &
                        (((original.position == 5'd0) & ~original.bit_pending) |
                         ((original.position == 5'd1) & original.bit_pending));
`else
    wire version_free = 1'b0;
`endif

`ifdef READ_UNRESET
    wire read_free = (original.after_tick == 3'b000) & ~original.bit_pending;
`else
    wire read_free = 1'b0;
`endif

    always @(*) begin
        assert ({group_ready[0], symbol[0], rds_level[0], ev_overflow[0], ev_underrun[0]} ==
                {group_ready[1], symbol[1], rds_level[1], ev_overflow[1], ev_underrun[1]});

        assert ({original.u_buffer.u_macro.A_MEN, original.u_buffer.u_macro.A_WEN,
                 original.u_buffer.u_macro.A_REN, original.u_buffer.u_macro.A_ADDR,
                 original.u_buffer.u_macro.A_DIN} ==
                {mutant.u_buffer.u_macro.A_MEN, mutant.u_buffer.u_macro.A_WEN,
                 mutant.u_buffer.u_macro.A_REN, mutant.u_buffer.u_macro.A_ADDR,
                 mutant.u_buffer.u_macro.A_DIN});

        assert ({original.pilot_phase, original.pilot_count, original.first_half, original.after_tick,
                 original.level, original.in_group, original.block, original.position, original.bit_pending,
                 original.read_request, original.underrun, original.writing, original.staging,
                 original.write_address, original.read_address, original.overflow, original.check,
                 original.encoded, original.symbol, original.u_buffer.u_macro.data_out} ==
                {mutant.pilot_phase, mutant.pilot_count, mutant.first_half, mutant.after_tick,
                 mutant.level, mutant.in_group, mutant.block, mutant.position, mutant.bit_pending,
                 mutant.read_request, mutant.underrun, mutant.writing, mutant.staging,
                 mutant.write_address, mutant.read_address, mutant.overflow, mutant.check,
                 mutant.encoded, mutant.symbol, mutant.u_buffer.u_macro.data_out});

        if (!version_free)
            assert (original.version_b == mutant.version_b);
        if (!read_free)
            assert (original.u_buffer.read_data == mutant.u_buffer.read_data);

        // Bit timing of the original
        assert ((original.after_tick == 3'b000) | (original.after_tick == 3'b001) |
                (original.after_tick == 3'b010) | (original.after_tick == 3'b100));
        if (original.bit_pending)
            assert (original.after_tick != 3'b000);
        if (original.read_request)
            assert (original.bit_pending & (original.after_tick == 3'b001));
        if ((original.block == 2'd1) | (original.block == 2'd2))
            assert (original.in_group);
        if (in_block_b)
            assert (~original.read_request & (block_data == original.u_buffer.u_macro.data_out) &
                    (original.version_b == block_data[11]));
    end

endmodule

// Interpolator against a copy with one mutant, same inputs from a reset.
// Every register must match except the accumulator, its carry and the two
// add strobes, which may differ only from the start of a pass until the
// first product of the next pass has reloaded both halves.

module interp_miter (
    input               clk,
    input               rst_n,
    input               tick,
    input        [1:0]  phase,
    input        [4:0]  history,
    input        [47:0] read_data
);

    wire               read_enable [2];
    wire        [3:0]  read_index [2];
    wire signed [15:0] left16 [2];
    wire signed [15:0] right16 [2];
    wire               audio_valid [2];

    tullow_interp original (
        .clk         (clk),
        .rst_n       (rst_n),
        .tick        (tick),
        .phase       (phase),
        .history     (history),
        .read_data   (read_data),
        .read_enable (read_enable[0]),
        .read_index  (read_index[0]),
        .left16      (left16[0]),
        .right16     (right16[0]),
        .audio_valid (audio_valid[0])
    );

    tullow_interp_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .tick        (tick),
        .phase       (phase),
        .history     (history),
        .read_data   (read_data),
        .read_enable (read_enable[1]),
        .read_index  (read_index[1]),
        .left16      (left16[1]),
        .right16     (right16[1]),
        .audio_valid (audio_valid[1])
    );

    reg start = 1'b1;

    always @(posedge clk)
        start <= 1'b0;

    always @(*)
        if (start)
            assume (!rst_n);

    wire reload_window = original.running &
                         ((original.slot < 6'd2) | ((original.slot == 6'd2) & (original.step == 4'd0)));

    always @(*) begin
        assert ({read_enable[0], read_index[0], left16[0], right16[0], audio_valid[0]} ==
                {read_enable[1], read_index[1], left16[1], right16[1], audio_valid[1]});

        assert ({original.running, original.slot, original.step, original.booth_bits, original.term_right,
                 original.term, original.term_negative, original.booth_start, original.booth_hold,
                 original.product_high, original.product_low, original.add_first} ==
                {mutant.running, mutant.slot, mutant.step, mutant.booth_bits, mutant.term_right,
                 mutant.term, mutant.term_negative, mutant.booth_start, mutant.booth_hold,
                 mutant.product_high, mutant.product_low, mutant.add_first});

        if (!reload_window)
            assert ({original.accumulator, original.carry, original.add_low, original.add_high} ==
                    {mutant.accumulator, mutant.carry, mutant.add_low, mutant.add_high});
    end

endmodule

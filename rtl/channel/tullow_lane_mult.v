// Lane sample times the effective level, rounded to 16 bits.
// A radix-4 Booth multiply by the sine gives nine rows, with the rounding
// constant in the row of offsets. The first stage compresses them to two
// words and reduces the low half to a carry, the second adds the high half,
// and the lane register holds the result.

module tullow_lane_mult (
    input                    clk,
    input                    rst_n,
    input  signed     [15:0] sine,
    input             [15:0] level,
    output reg signed [15:0] lane
);

    // Offsets that replace the sign extension of the eight Booth rows, plus 2^15
    localparam [47:0] OFFSET = sign_offset(8, 17) + 48'h8000;

    function automatic [47:0] sign_offset;
        input integer rows;
        input integer sign_position;
        integer row;
        begin
            sign_offset = 48'd0;
            for (row = 0; row < rows; row = row + 1)
                sign_offset = sign_offset - (48'd1 << (sign_position + 2 * row));
        end
    endfunction

    // Kogge-Stone add. Synthesis keeps this depth, where a plain "+" is
    // remapped into a ripple carry that misses the clock.
    function automatic [47:0] fast_sum;
        input [47:0] a;
        input [47:0] b;
        input        carry_in;
        reg   [47:0] generated;
        reg   [47:0] propagated;
        reg   [47:0] next_generated;
        reg   [47:0] next_propagated;
        integer      span;
        integer      index;
        begin
            generated     = a & b;
            propagated    = a ^ b;
            generated[0]  = generated[0] | (propagated[0] & carry_in);
            for (span = 1; span < 48; span = span * 2) begin
                next_generated  = generated;
                next_propagated = propagated;
                for (index = span; index < 48; index = index + 1) begin
                    next_generated[index]  = generated[index] | (propagated[index] & generated[index - span]);
                    next_propagated[index] = propagated[index] & propagated[index - span];
                end
                generated  = next_generated;
                propagated = next_propagated;
            end
            fast_sum = a ^ b ^ {generated[46:0], carry_in};
        end
    endfunction

    // Nine rows to two in four full-adder levels; returns {carry, sum}
    function automatic [95:0] compress;
        input [431:0] rows;
        reg   [95:0]  level_a;
        reg   [95:0]  level_b;
        reg   [95:0]  level_c;
        reg   [95:0]  level_d;
        reg   [95:0]  level_e;
        reg   [95:0]  level_f;
        begin
            level_a  = add3(rows[47:0], rows[95:48], rows[143:96]);
            level_b  = add3(rows[191:144], rows[239:192], rows[287:240]);
            level_c  = add3(rows[335:288], rows[383:336], rows[431:384]);
            level_d  = add3(level_a[47:0], level_a[95:48], level_b[47:0]);
            level_e  = add3(level_b[95:48], level_c[47:0], level_c[95:48]);
            level_f  = add3(level_d[47:0], level_d[95:48], level_e[47:0]);
            compress = add3(level_f[47:0], level_f[95:48], level_e[95:48]);
        end
    endfunction

    function automatic [95:0] add3;
        input [47:0] a;
        input [47:0] b;
        input [47:0] c;
        begin
            add3 = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
        end
    endfunction

    // Booth rows of level by the digits of sine
    wire [16:0] sine_bits = {sine, 1'b0};

    reg [431:0] rows;
    reg [47:0]  constant_row;
    reg [2:0]   triple;
    reg         one;
    reg         two;
    reg [17:0]  magnitude;
    reg [17:0]  row;
    integer     digit;

    always @(*) begin
        rows         = 432'd0;
        constant_row = OFFSET;
        for (digit = 0; digit < 8; digit = digit + 1) begin
            triple    = sine_bits[2 * digit +: 3];
            one       = triple[1] ^ triple[0];
            two       = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
            magnitude = one ? {2'b00, level} : (two ? {1'b0, level, 1'b0} : 18'd0);
            row       = magnitude ^ {18{triple[2]}};
            rows[48 * digit +: 48] = {30'd0, ~row[17], row[16:0]} << (2 * digit);
            // The +1 of a negative row goes below 2^15, where the offsets are zero
            constant_row[2 * digit] = triple[2];
        end
        rows[48 * 8 +: 48] = constant_row;
    end

    wire [95:0] compressed = compress(rows);

    // Multiply stage 1: carry-save product, the low half reduced to its carry
    wire [47:0] low_total = fast_sum({32'd0, compressed[15:0]}, {32'd0, compressed[63:48]}, 1'b0);

    reg [15:0] product_sum;
    reg [15:0] product_carry;
    reg        product_carry_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum      <= 16'd0;
            product_carry    <= 16'd0;
            product_carry_in <= 1'b0;
        end else begin
            product_sum      <= compressed[31:16];
            product_carry    <= compressed[79:64];
            product_carry_in <= low_total[16];
        end
    end

    // Multiply stage 2: carry-propagate add of the high half
    wire [47:0] product = fast_sum({32'd0, product_sum}, {32'd0, product_carry}, product_carry_in);

    reg signed [15:0] rounded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rounded <= 16'sd0;
        else
            rounded <= product[15:0];
    end

    // The generic adder and compressor are wider than needed
    wire unused_bits = ^{compressed[95:80], compressed[47:32], low_total[47:17], low_total[15:0], product[47:16]};

    // Lane output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane <= 16'sd0;
        else
            lane <= rounded;
    end

endmodule

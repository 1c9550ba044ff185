// Sine of one lane phase by the factorized interpolation y = (A x + B) x + C.
// The phase is folded into the first quadrant, and both products are radix-4
// Booth multiplies by x, each spread over two stages: the rows are compressed
// to two words and the bits below the shift reduced to a carry, then the top
// bits are added. The quadrant sign is folded into the second product, and
// the output stays 0 until the first real phase has passed through.

module tullow_sine_lane #(
    parameter SEGMENTS = 8
) (
    input                    clk,
    input                    rst_n,
    input             [17:0] phase,
    output reg signed [15:0] sine
);

    localparam L = (SEGMENTS == 16) ? 4 : ((SEGMENTS == 8) ? 3 : 2);
    localparam W = 16 - L;

    // Booth digits of x; the top digit reads a zero above x, so it is never negative
    localparam DIGITS = W / 2 + 1;

    // A x + (B << W) fits in W + 18 bits, the second sum in 34
    localparam FIRST_BITS = W + 18;

    // Offsets that replace the sign extension of every Booth row
    localparam [47:0] FIRST_OFFSET  = sign_offset(DIGITS, 16);
    localparam [47:0] SECOND_OFFSET = sign_offset(DIGITS, 18);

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

    // Booth select of digit i from the bits x[2i+1], x[2i], x[2i-1]
    function automatic [2:0] booth;
        input [2:0] bits;
        begin
            booth[0] = bits[1] ^ bits[0];
            booth[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            booth[2] = bits[2];
        end
    endfunction

    // Stage 1: fold, segment and the rows of A x + (B << W)
    wire [1:0]   q = phase[17:16];
    wire [15:0]  v = q[0] ? ~phase[15:0] : phase[15:0];
    wire [3:0]   j = v[15:12] >> (W - 12);
    wire [W-1:0] x = v[W-1:0];

    wire signed [15:0] coef_a;
    wire        [15:0] coef_b;
    wire        [16:0] coef_c_unused;

    tullow_sine_coef #(
        .SEGMENTS (SEGMENTS)
    ) u_first_coef (
        .segment (j),
        .coef_a  (coef_a),
        .coef_b  (coef_b),
        .coef_c  (coef_c_unused)
    );

    wire [17:0] x_bits = {{(17 - W){1'b0}}, x, 1'b0};

    reg [431:0] first_rows;
    reg [2:0]   first_select;
    reg [16:0]  first_magnitude;
    reg [16:0]  first_row;
    reg [47:0]  first_constant;
    integer     first_digit;

    always @(*) begin
        first_rows     = 432'd0;
        first_constant = ({32'd0, coef_b} << W) + FIRST_OFFSET;
        for (first_digit = 0; first_digit < DIGITS; first_digit = first_digit + 1) begin
            first_select    = booth(x_bits[2 * first_digit +: 3]);
            first_magnitude = first_select[0] ? {coef_a[15], coef_a} : (first_select[1] ? {coef_a, 1'b0} : 17'd0);
            first_row       = first_magnitude ^ {17{first_select[2]}};
            first_rows[48 * first_digit +: 48] = {31'd0, ~first_row[16], first_row[15:0]} << (2 * first_digit);
            // The +1 of a negative row goes below B, where the constant is zero
            if (first_digit < DIGITS - 1)
                first_constant[2 * first_digit] = first_select[2];
        end
        first_rows[48 * 8 +: 48] = first_constant;
    end

    wire [47:0] first_compressed_sum;
    wire [47:0] first_compressed_carry;
    wire [W:0]  first_low;

    tullow_row_compress u_first_compress (
        .rows  (first_rows),
        .sum   (first_compressed_sum),
        .carry (first_compressed_carry)
    );

    tullow_prefix_add #(
        .WIDTH (W + 1)
    ) u_first_low_add (
        .a        ({1'b0, first_compressed_sum[W-1:0]}),
        .b        ({1'b0, first_compressed_carry[W-1:0]}),
        .carry_in (1'b0),
        .sum      (first_low)
    );

    reg [17:0]  first_sum;
    reg [17:0]  first_carry;
    reg         first_carry_in;
    reg [W-1:0] first_x;
    reg [3:0]   first_j;
    reg         first_negative;
    reg         started;
    reg         first_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_sum      <= 18'd0;
            first_carry    <= 18'd0;
            first_carry_in <= 1'b0;
            first_x        <= {W{1'b0}};
            first_j        <= 4'd0;
            first_negative <= 1'b0;
            started        <= 1'b0;
            first_valid    <= 1'b0;
        end else begin
            first_sum      <= first_compressed_sum[FIRST_BITS-1:W];
            first_carry    <= first_compressed_carry[W +: 18];
            first_carry_in <= first_low[W];
            first_x        <= x;
            first_j        <= j;
            first_negative <= q[1];
            started        <= 1'b1;
            first_valid    <= started;
        end
    end

    // Stage 2: slope = B + ((A x) >>> W)
    wire [17:0] first_total;

    tullow_prefix_add #(
        .WIDTH (18)
    ) u_first_add (
        .a        (first_sum),
        .b        (first_carry),
        .carry_in (first_carry_in),
        .sum      (first_total)
    );

    reg signed [17:0] slope;
    reg [W-1:0]       second_x;
    reg [3:0]         second_j;
    reg               second_negative;
    reg               second_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope           <= 18'sd0;
            second_x        <= {W{1'b0}};
            second_j        <= 4'd0;
            second_negative <= 1'b0;
            second_valid    <= 1'b0;
        end else begin
            slope           <= first_total;
            second_x        <= first_x;
            second_j        <= first_j;
            second_negative <= first_negative;
            second_valid    <= first_valid;
        end
    end

    // Stage 3: rows of Z = slope x + ((C + 2) << 14) - (negative << 16)
    // For a negative quadrant both carry-save words are inverted and the
    // final add gets a carry in, which gives -Z + 0xFFFF and so exactly
    // -floor(Z / 2^16) after the shift. The -2^16 above pre-compensates it.
    wire signed [15:0] coef_a_unused;
    wire        [15:0] coef_b_unused;
    wire        [16:0] coef_c;

    tullow_sine_coef #(
        .SEGMENTS (SEGMENTS)
    ) u_second_coef (
        .segment (second_j),
        .coef_a  (coef_a_unused),
        .coef_b  (coef_b_unused),
        .coef_c  (coef_c)
    );

    wire [17:0] second_x_bits = {{(17 - W){1'b0}}, second_x, 1'b0};

    reg [431:0] second_rows;
    reg [2:0]   second_select;
    reg [18:0]  second_magnitude;
    reg [18:0]  second_row;
    reg [47:0]  second_constant;
    integer     second_digit;

    always @(*) begin
        second_rows     = 432'd0;
        second_constant = (({31'd0, coef_c} + 48'd2) << 14) - ({47'd0, second_negative} << 16) + SECOND_OFFSET;
        for (second_digit = 0; second_digit < DIGITS; second_digit = second_digit + 1) begin
            second_select    = booth(second_x_bits[2 * second_digit +: 3]);
            second_magnitude = second_select[0] ? {slope[17], slope} : (second_select[1] ? {slope, 1'b0} : 19'd0);
            second_row       = second_magnitude ^ {19{second_select[2]}};
            second_rows[48 * second_digit +: 48] = {29'd0, ~second_row[18], second_row[17:0]} << (2 * second_digit);
            if (second_digit < DIGITS - 1)
                second_constant[2 * second_digit] = second_select[2];
        end
        second_rows[48 * 8 +: 48] = second_constant;
    end

    wire [47:0] second_compressed_sum;
    wire [47:0] second_compressed_carry;

    tullow_row_compress u_second_compress (
        .rows  (second_rows),
        .sum   (second_compressed_sum),
        .carry (second_compressed_carry)
    );

    wire [33:0] folded_sum   = second_compressed_sum[33:0] ^ {34{second_negative}};
    wire [33:0] folded_carry = second_compressed_carry[33:0] ^ {34{second_negative}};
    wire [16:0] low_total;

    tullow_prefix_add #(
        .WIDTH (17)
    ) u_low_add (
        .a        ({1'b0, folded_sum[15:0]}),
        .b        ({1'b0, folded_carry[15:0]}),
        .carry_in (second_negative),
        .sum      (low_total)
    );

    reg [17:0] third_sum;
    reg [17:0] third_carry;
    reg        third_carry_in;
    reg        third_negative;
    reg        third_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            third_sum      <= 18'd0;
            third_carry    <= 18'd0;
            third_carry_in <= 1'b0;
            third_negative <= 1'b0;
            third_valid    <= 1'b0;
        end else begin
            third_sum      <= folded_sum[33:16];
            third_carry    <= folded_carry[33:16];
            third_carry_in <= low_total[16];
            third_negative <= second_negative;
            third_valid    <= second_valid;
        end
    end

    // Stage 4: y = Z >>> 16, clamped to the quadrant's half range
    wire [17:0] high_total;

    tullow_prefix_add #(
        .WIDTH (18)
    ) u_high_add (
        .a        (third_sum),
        .b        (third_carry),
        .carry_in (third_carry_in),
        .sum      (high_total)
    );

    wire signed [17:0] y = high_total;

    reg signed [15:0] clamped;

    always @(*) begin
        if (!third_negative) begin
            if (y < 18'sd0)
                clamped = 16'sd0;
            else if (y > 18'sd32767)
                clamped = 16'sd32767;
            else
                clamped = y[15:0];
        end else begin
            if (y > 18'sd0)
                clamped = 16'sd0;
            else if (y < -18'sd32767)
                clamped = -16'sd32767;
            else
                clamped = y[15:0];
        end
    end

    // The compressors are wider than needed, and the low adds give only a carry
    wire unused_bits = ^{first_compressed_carry[47:FIRST_BITS], first_compressed_sum[47:FIRST_BITS],
                         first_low[W-1:0], second_compressed_carry[47:34], second_compressed_sum[47:34],
                         low_total[15:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sine <= 16'sd0;
        else if (third_valid)
            sine <= clamped;
        else
            sine <= 16'sd0;
    end

endmodule

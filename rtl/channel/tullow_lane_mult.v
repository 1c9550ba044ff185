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

    wire [47:0] compressed_sum;
    wire [47:0] compressed_carry;

    tullow_row_compress u_compress (
        .rows  (rows),
        .sum   (compressed_sum),
        .carry (compressed_carry)
    );

    // Multiply stage 1: carry-save product, the low half reduced to its carry
    wire [16:0] low_total;

    tullow_prefix_add #(
        .WIDTH (17)
    ) u_low_add (
        .a        ({1'b0, compressed_sum[15:0]}),
        .b        ({1'b0, compressed_carry[15:0]}),
        .carry_in (1'b0),
        .sum      (low_total)
    );

    reg [15:0] product_sum;
    reg [15:0] product_carry;
    reg        product_carry_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum      <= 16'd0;
            product_carry    <= 16'd0;
            product_carry_in <= 1'b0;
        end else begin
            product_sum      <= compressed_sum[31:16];
            product_carry    <= compressed_carry[31:16];
            product_carry_in <= low_total[16];
        end
    end

    // Multiply stage 2: carry-propagate add of the high half
    wire [15:0] product;

    tullow_prefix_add #(
        .WIDTH (16)
    ) u_product_add (
        .a        (product_sum),
        .b        (product_carry),
        .carry_in (product_carry_in),
        .sum      (product)
    );

    reg signed [15:0] rounded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rounded <= 16'sd0;
        else
            rounded <= product;
    end

    // The compressor is wider than needed, and the low add gives only a carry
    wire unused_bits = ^{compressed_carry[47:32], compressed_sum[47:32], low_total[15:0]};

    // Lane output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane <= 16'sd0;
        else
            lane <= rounded;
    end

endmodule

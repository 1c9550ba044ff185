// Phase accumulator and the four lane phases.
// Next to p, f and s we keep h = 2 f + 3 s and s3 = 3 s, so that every update
// and every lane phase is an add of at most three words. At a tick, f and h
// load their carrier part, (carrier << 12) or twice that, from the carrier
// input register, plus a part that depends only on the composite words. A
// small engine computes those parts by shift-and-add in the 20 cycles after
// comp_start or comp_end changes, so the tick itself adds only the carrier.

module tullow_phase (
    input                    clk,
    input                    rst_n,
    input                    tick,        // the coming edge is a tick, every 720 cycles from reset
    input             [31:0] carrier,     // registered every cycle, the tick uses the register
    input  signed     [15:0] comp_start,  // c[m-3], held from cnt = 700 to the tick
    input  signed     [15:0] comp_end,    // c[m-2], held from cnt = 700 to the tick
    output reg        [71:0] lane_phase   // lane k: phi_k(t-1)[43:26] in bits 18k+17:18k
);

    localparam [9:0]  LAST_COUNT  = 10'd719;
    localparam [13:0] RAMP_FACTOR = 14'd12945;
    localparam [12:0] STEP_FACTOR = 13'd4551;
    localparam [4:0]  LAST_STEP   = 5'd18;

    // Carry out of a 26-bit add, from a tree of group generates
    function automatic low_carry;
        input [25:0] a;
        input [25:0] b;
        reg   [31:0] generated;
        reg   [31:0] propagated;
        integer      span;
        integer      index;
        begin
            generated  = {6'd0, a & b};
            propagated = {6'h3F, a ^ b};
            for (span = 1; span < 32; span = span * 2) begin
                for (index = 2 * span - 1; index < 32; index = index + 2 * span) begin
                    generated[index]  = generated[index] | (propagated[index] & generated[index - span]);
                    propagated[index] = propagated[index] & propagated[index - span];
                end
            end
            low_carry = generated[31];
        end
    endfunction

    // Carrier input register
    // The port has only part of the cycle left after the top, so the tick
    // takes the word of the previous cycle from here.
    reg [31:0] carrier_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            carrier_held <= 32'd0;
        else
            carrier_held <= carrier;
    end

    // Tick timing
    // The reload select fans out to some 130 flops, so it comes from a local
    // count register rather than from tick, which is decoded in the channel.
    // tick restarts the count, so both agree while ticks are 720 cycles apart.
    reg [9:0] count;
    reg       reload;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count  <= 10'd0;
            reload <= 1'b0;
        end else begin
            if (tick | (count == LAST_COUNT))
                count <= 10'd0;
            else
                count <= count + 10'd1;
            reload <= (count == LAST_COUNT - 10'd1);
        end
    end

    // Reload engine
    // S = floor((c_end - c_start) 103560 / 2^12) = floor((c_end - c_start) 12945 / 2^9)
    // and D = c_start 72816 = 16 c_start 4551 come from two Horner loops over
    // the bits of the composite words, most significant first. Steps 17 and
    // 18 then form 3S and 2D + 3S.
    reg signed [15:0] start_held;
    reg signed [15:0] end_held;
    reg        [4:0]  step;
    reg               horner;
    reg               tripling;
    reg               summing;

    wire changed = (comp_start != start_held) | (comp_end != end_held);

    // Steps 1 to 16 read bits 15 down to 0
    wire [3:0] bit_index = 4'd0 - step[3:0];
    wire       top_bit   = (step == 5'd1);

    wire start_bit = start_held[bit_index];
    wire end_bit   = end_held[bit_index];

    // The sign bit of a two's complement word counts negative
    wire ramp_up   = top_bit ? (start_bit & ~end_bit) : (end_bit & ~start_bit);
    wire ramp_down = top_bit ? (end_bit & ~start_bit) : (start_bit & ~end_bit);
    wire step_up   = start_bit & ~top_bit;
    wire step_down = start_bit & top_bit;

    reg signed [30:0] ramp_product;
    reg signed [28:0] step_product;
    reg signed [23:0] ramp_triple;
    reg signed [33:0] offset_double;

    wire signed [21:0] ramp_word = ramp_product[30:9];
    wire signed [32:0] step_word = {step_product, 4'b0000};

    // Engine adder A: ramp Horner, then 2D + 3S
    wire [43:0] ramp_factor    = ramp_up ? {30'd0, RAMP_FACTOR} : (ramp_down ? {{30{1'b1}}, ~RAMP_FACTOR} : 44'd0);
    wire [43:0] engine_a_left  = summing ? {{10{step_product[28]}}, step_product, 5'd0} :
                                           {{12{ramp_product[30]}}, ramp_product, 1'b0};
    wire [43:0] engine_a_right = summing ? {{20{ramp_triple[23]}}, ramp_triple} : ramp_factor;
    wire        engine_a_carry = ramp_down & ~summing;

    // Engine adder B: step Horner, then 3S
    wire [43:0] step_factor    = step_up ? {31'd0, STEP_FACTOR} : (step_down ? {{31{1'b1}}, ~STEP_FACTOR} : 44'd0);
    wire [43:0] engine_b_left  = tripling ? {{22{ramp_word[21]}}, ramp_word} :
                                            {{14{step_product[28]}}, step_product, 1'b0};
    wire [43:0] engine_b_right = tripling ? {{21{ramp_word[21]}}, ramp_word, 1'b0} : step_factor;
    wire        engine_b_carry = step_down & ~tripling;

    wire [43:0] engine_a_sum;
    wire [43:0] engine_b_sum;

    tullow_prefix_add #(
        .WIDTH (44)
    ) u_engine_a_add (
        .a        (engine_a_left),
        .b        (engine_a_right),
        .carry_in (engine_a_carry),
        .sum      (engine_a_sum)
    );

    tullow_prefix_add #(
        .WIDTH (44)
    ) u_engine_b_add (
        .a        (engine_b_left),
        .b        (engine_b_right),
        .carry_in (engine_b_carry),
        .sum      (engine_b_sum)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_held    <= 16'sd0;
            end_held      <= 16'sd0;
            step          <= 5'd0;
            horner        <= 1'b0;
            tripling      <= 1'b0;
            summing       <= 1'b0;
            ramp_product  <= 31'sd0;
            step_product  <= 29'sd0;
            ramp_triple   <= 24'sd0;
            offset_double <= 34'sd0;
        end else if (changed) begin
            start_held    <= comp_start;
            end_held      <= comp_end;
            step          <= 5'd1;
            horner        <= 1'b1;
            tripling      <= 1'b0;
            summing       <= 1'b0;
            ramp_product  <= 31'sd0;
            step_product  <= 29'sd0;
        end else begin
            if (step == LAST_STEP)
                step <= 5'd0;
            else if (step != 5'd0)
                step <= step + 5'd1;
            horner   <= horner & (step != 5'd16);
            tripling <= (step == 5'd16);
            summing  <= tripling;
            if (horner) begin
                ramp_product <= engine_a_sum[30:0];
                step_product <= engine_b_sum[28:0];
            end
            if (tripling)
                ramp_triple <= engine_b_sum[23:0];
            if (summing)
                offset_double <= engine_a_sum[33:0];
        end
    end

    // Tick reload values
    // f = (carrier << 12) + D and h = 2 (carrier << 12) + 2D + 3S. The
    // carrier only reaches bits 43:12, so only those bits are added.
    wire [31:0] f_load_high;
    wire [31:0] h_load_high;

    tullow_prefix_add #(
        .WIDTH (32)
    ) u_f_load_add (
        .a        (carrier_held),
        .b        ({{11{step_word[32]}}, step_word[32:12]}),
        .carry_in (1'b0),
        .sum      (f_load_high)
    );

    tullow_prefix_add #(
        .WIDTH (32)
    ) u_h_load_add (
        .a        ({carrier_held[30:0], 1'b0}),
        .b        ({{10{offset_double[33]}}, offset_double[33:12]}),
        .carry_in (1'b0),
        .sum      (h_load_high)
    );

    wire [43:0] f_load = {f_load_high, step_word[11:0]};
    wire [43:0] h_load = {h_load_high, offset_double[11:0]};

    // Phase registers
    reg        [43:0] p;
    reg        [43:0] f;
    reg        [43:0] h;
    reg signed [21:0] s;
    reg signed [23:0] s3;

    wire [43:0] s_wide  = {{22{s[21]}}, s};
    wire [42:0] s3_wide = {{19{s3[23]}}, s3};

    // p + 4f + 6s
    wire [43:0] p_sum;
    wire [43:0] p_carry;
    wire [43:0] p_next;
    wire [43:0] f_next;
    wire [43:0] h_next;

    tullow_carry_save #(
        .WIDTH (44)
    ) u_p_save (
        .a     (p),
        .b     ({f[41:0], 2'b00}),
        .c     ({s3_wide, 1'b0}),
        .sum   (p_sum),
        .carry (p_carry)
    );

    tullow_prefix_add #(
        .WIDTH (44)
    ) u_p_add (
        .a        (p_sum),
        .b        (p_carry),
        .carry_in (1'b0),
        .sum      (p_next)
    );

    tullow_prefix_add #(
        .WIDTH (44)
    ) u_f_add (
        .a        (f),
        .b        ({s_wide[41:0], 2'b00}),
        .carry_in (1'b0),
        .sum      (f_next)
    );

    tullow_prefix_add #(
        .WIDTH (44)
    ) u_h_add (
        .a        (h),
        .b        ({s_wide[40:0], 3'b000}),
        .carry_in (1'b0),
        .sum      (h_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p  <= 44'd0;
            f  <= 44'd0;
            h  <= 44'd0;
            s  <= 22'sd0;
            s3 <= 24'sd0;
        end else begin
            p <= p_next;
            if (reload) begin
                f  <= f_load;
                h  <= h_load;
                s  <= ramp_word;
                s3 <= ramp_triple;
            end else begin
                f  <= f_next;
                h  <= h_next;
            end
        end
    end

    // Lane phases of the previous cycle
    // p + 2f + s and p + f + h each go through one carry-save level
    wire [43:0] second_sum;
    wire [43:0] second_carry;
    wire [43:0] third_sum;
    wire [43:0] third_carry;

    tullow_carry_save #(
        .WIDTH (44)
    ) u_second_save (
        .a     (p),
        .b     ({f[42:0], 1'b0}),
        .c     (s_wide),
        .sum   (second_sum),
        .carry (second_carry)
    );

    tullow_carry_save #(
        .WIDTH (44)
    ) u_third_save (
        .a     (p),
        .b     (f),
        .c     (h),
        .sum   (third_sum),
        .carry (third_carry)
    );

    // Only bits 43:26 are kept: a carry out of the low bits, then an 18-bit add
    wire [17:0] phase_1;
    wire [17:0] phase_2;
    wire [17:0] phase_3;

    tullow_prefix_add #(
        .WIDTH (18)
    ) u_phase_1_add (
        .a        (p[43:26]),
        .b        (f[43:26]),
        .carry_in (low_carry(p[25:0], f[25:0])),
        .sum      (phase_1)
    );

    tullow_prefix_add #(
        .WIDTH (18)
    ) u_phase_2_add (
        .a        (second_sum[43:26]),
        .b        (second_carry[43:26]),
        .carry_in (low_carry(second_sum[25:0], second_carry[25:0])),
        .sum      (phase_2)
    );

    tullow_prefix_add #(
        .WIDTH (18)
    ) u_phase_3_add (
        .a        (third_sum[43:26]),
        .b        (third_carry[43:26]),
        .carry_in (low_carry(third_sum[25:0], third_carry[25:0])),
        .sum      (phase_3)
    );

    // The engine adders are wider than their results
    wire unused_bits = ^{engine_a_sum[43:34], engine_b_sum[43:29]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_phase <= 72'd0;
        else
            lane_phase <= {phase_3, phase_2, phase_1, p[43:26]};
    end

endmodule

// Polyphase interpolator from 48 kHz frames to 192 kHz left and right samples.
// After each tick we run 32 products, the 16 history taps of the left channel
// and then of the right, through one radix-4 Booth multiplier that takes ten
// cycles a product. Each finished product is added to the accumulator in two
// 23-bit halves. Frame i is read in the slot before its product, ten cycles
// apart, so the ingest gets the port in between.

module tullow_interp (
    input                    clk,
    input                    rst_n,
    input                    tick,
    input             [1:0]  phase,
    input             [4:0]  history,
    input             [47:0] read_data,
    output                   read_enable,
    output            [3:0]  read_index,
    output reg signed [15:0] left16,
    output reg signed [15:0] right16,
    output reg               audio_valid
);

    // Schedule
    // Slot s reads the frame and loads the coefficient of product s, runs
    // the Booth steps of product s - 1 in steps 0 to 8, and adds the
    // product to the accumulator at step 9 and step 0 of the next slot.
    reg        running;
    reg  [5:0] slot;
    reg  [3:0] step;

    wire last_step = (step == 4'd9);
    wire done      = (slot == 6'd33) & (step == 4'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            slot    <= 6'd0;
            step    <= 4'd0;
        end else if (tick) begin
            running <= 1'b1;
            slot    <= 6'd0;
            step    <= 4'd0;
        end else if (running) begin
            if (done)
                running <= 1'b0;
            if (last_step) begin
                step <= 4'd0;
                slot <= slot + 6'd1;
            end else begin
                step <= step + 4'd1;
            end
        end
    end

    wire tap_used = ({1'b0, slot[3:0]} < history);

    assign read_index  = slot[3:0];
    assign read_enable = running & ~slot[5] & (step == 4'd7) & tap_used;

    // Coefficient and Booth digits
    // A tap beyond the history loads a zero coefficient, so its product is
    // zero whatever the unread data word holds.
    wire signed [17:0] coef;
    reg         [18:0] booth_bits;
    reg                term_right;

    tullow_interp_coef u_coef (
        .tap  ({slot[3:0], phase}),
        .coef (coef)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booth_bits <= 19'd0;
            term_right <= 1'b0;
        end else if (step == 4'd8) begin
            booth_bits <= tap_used ? {coef, 1'b0} : 19'd0;
            term_right <= slot[4];
        end else begin
            booth_bits <= {2'b00, booth_bits[18:2]};
        end
    end

    // Booth term
    // The term is registered a cycle ahead of its add, and a negative term
    // is kept inverted with its +1 going in as the adder's carry.
    wire signed [23:0] sample = term_right ? read_data[47:24] : read_data[23:0];
    wire signed [25:0] single = {{2{sample[23]}}, sample};
    wire signed [25:0] double = {sample[23], sample, 1'b0};

    reg signed [25:0] magnitude;
    reg signed [25:0] term;
    reg               term_negative;

    always @(*) begin
        case (booth_bits[2:0])
            3'b001,
            3'b010,
            3'b101,
            3'b110:  magnitude = single;
            3'b011,
            3'b100:  magnitude = double;
            default: magnitude = 26'sd0;
        endcase
    end

    wire negative = booth_bits[2] & ~(booth_bits[1] & booth_bits[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term          <= 26'sd0;
            term_negative <= 1'b0;
        end else begin
            term          <= negative ? ~magnitude : magnitude;
            term_negative <= negative;
        end
    end

    // Booth steps
    // Each step adds the term at the bottom of product_high and shifts two
    // settled bits into product_low. Step 9 holds the product for the
    // accumulator. The step flags are registered to keep the wide selects
    // off the counter decode.
    reg signed [25:0] product_high;
    reg        [17:0] product_low;
    reg               booth_start;
    reg               booth_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booth_start <= 1'b0;
            booth_hold  <= 1'b0;
        end else begin
            booth_start <= tick | last_step;
            booth_hold  <= ~tick & (step == 4'd8);
        end
    end

    wire signed [25:0] partial = booth_start ? 26'sd0 : product_high;
    wire signed [25:0] sum     = partial + term + {25'd0, term_negative};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_high <= 26'sd0;
            product_low  <= 18'd0;
        end else if (!booth_hold) begin
            product_high <= sum >>> 2;
            product_low  <= {sum[1:0], product_low[17:2]};
        end
    end

    // Accumulate
    // The accumulator rotates by one half at every add, so one 23-bit adder
    // takes the low half and then the high half with the carry. The first
    // product of a pass starts from 2^24, the rounding constant of the
    // output shift.
    reg [45:0] accumulator;
    reg        carry;
    reg        add_low;
    reg        add_high;
    reg        add_first;

    wire product_slot = (slot != 6'd0) & (slot < 6'd33);
    wire first_slot   = (slot == 6'd1) | (slot == 6'd17);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_low   <= 1'b0;
            add_high  <= 1'b0;
            add_first <= 1'b0;
        end else begin
            add_low   <= running & ~tick & product_slot & (step == 4'd8);
            add_high  <= running & ~tick & product_slot & last_step;
            add_first <= first_slot & ((step == 4'd8) | last_step);
        end
    end

    wire [22:0] product_part = add_low ? {product_high[4:0], product_low} : {{2{product_high[25]}}, product_high[25:5]};
    wire [22:0] base         = add_first ? {21'd0, add_high, 1'b0} : accumulator[22:0];
    wire [23:0] half_sum     = {1'b0, base} + {1'b0, product_part} + {23'd0, add_high & carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 46'd0;
            carry       <= 1'b0;
        end else if (add_low | add_high) begin
            accumulator <= {half_sum[22:0], accumulator[45:23]};
            carry       <= half_sum[23];
        end
    end

    // Round and saturate
    // left16 is loaded after the left pass and right16 after the right pass,
    // so the pair is only consistent from audio_valid to the next tick.
    wire signed [20:0] scaled    = accumulator[45:25];
    wire               in_range  = (scaled[20:15] == 6'b000000) | (scaled[20:15] == 6'b111111);
    wire signed [15:0] saturated = in_range ? scaled[15:0] : (scaled[20] ? -16'sd32768 : 16'sd32767);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left16      <= 16'sd0;
            right16     <= 16'sd0;
            audio_valid <= 1'b0;
        end else begin
            if (running & (slot == 6'd17) & (step == 4'd1))
                left16 <= saturated;
            if (running & done)
                right16 <= saturated;
            audio_valid <= running & done;
        end
    end

endmodule

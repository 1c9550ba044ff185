// Look-ahead deviation limiter on the audio half of the composite.
// Each sample first goes through the delay memory, read before write, so a
// look-ahead of 256 reads the word that the write then replaces. The needed
// gain comes from a restoring division, one quotient bit a cycle, and the
// delayed audio is scaled by a shift-and-add multiply. A single 18-bit adder
// does every step of the schedule.

module tullow_limiter (
    input                    clk,
    input                    rst_n,
    input                    tick,
    input                    mpx_valid,
    input signed      [15:0] audio_c,
    input signed      [15:0] field_c,
    input             [7:0]  cfg_lookahead,
    output reg signed [15:0] comp,
    output reg               comp_valid,
    output            [8:0]  gain_status,
    output reg               ev_limiting,
    output reg               ev_clip
);

    // Schedule, in cycles after mpx_valid
    localparam [5:0] COMPARE   = 6'd1;
    localparam [5:0] DIVIDE    = 6'd2;
    localparam [5:0] TARGET    = 6'd17;
    localparam [5:0] UPDATE    = 6'd18;
    localparam [5:0] DISTANCE  = 6'd19;
    localparam [5:0] GAIN      = 6'd20;
    localparam [5:0] MULTIPLY  = 6'd21;
    localparam [5:0] FINISH    = 6'd37;

    reg [7:0] lookahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lookahead <= 8'd0;
        else if (tick)
            lookahead <= cfg_lookahead;
    end

    reg       busy;
    reg [5:0] step;

    wire       busy_next = mpx_valid | (busy & (step != FINISH));
    wire [5:0] step_next = mpx_valid ? COMPARE : step + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 6'd0;
        end else if (mpx_valid | busy) begin
            busy <= busy_next;
            step <= step_next;
        end
    end

    // Step decode
    // The adder's operand select and the register updates come straight
    // from these flags, which are decoded from the next step a cycle ahead.
    reg at_compare;
    reg dividing;
    reg at_target;
    reg at_update;
    reg at_distance;
    reg at_gain;
    reg multiplying;
    reg at_finish;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_compare  <= 1'b0;
            dividing    <= 1'b0;
            at_target   <= 1'b0;
            at_update   <= 1'b0;
            at_distance <= 1'b0;
            at_gain     <= 1'b0;
            multiplying <= 1'b0;
            at_finish   <= 1'b0;
        end else begin
            at_compare  <= busy_next & (step_next == COMPARE);
            dividing    <= busy_next & (step_next >= DIVIDE) & (step_next < TARGET);
            at_target   <= busy_next & (step_next == TARGET);
            at_update   <= busy_next & (step_next == UPDATE);
            at_distance <= busy_next & (step_next == DISTANCE);
            at_gain     <= busy_next & (step_next == GAIN);
            multiplying <= busy_next & (step_next >= MULTIPLY) & (step_next < FINISH);
            at_finish   <= busy_next & (step_next == FINISH);
        end
    end

    // Delay memory
    reg        memory_enable;
    reg        memory_write;
    reg  [7:0] memory_address;
    reg  [7:0] write_pointer;
    reg        wrapped;
    reg        delayed_valid;
    wire [31:0] delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= 8'd0;
            write_pointer  <= 8'd0;
            wrapped        <= 1'b0;
            delayed_valid  <= 1'b0;
        end else begin
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
            if (mpx_valid) begin
                memory_enable  <= 1'b1;
                memory_address <= write_pointer + ~lookahead;
                delayed_valid  <= wrapped | (write_pointer > lookahead);
            end else if (at_compare) begin
                memory_enable  <= 1'b1;
                memory_write   <= 1'b1;
                memory_address <= write_pointer;
            end
            if (memory_write) begin
                write_pointer <= write_pointer + 8'd1;
                wrapped       <= wrapped | (write_pointer == 8'd255);
            end
        end
    end

    tullow_sram_256x32 u_delay (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data ({field_c, audio_c}),
        .read_data  (delayed)
    );

    wire signed [15:0] delayed_audio = delayed_valid ? delayed[15:0] : 16'sd0;
    wire signed [15:0] delayed_field = delayed_valid ? delayed[31:16] : 16'sd0;

    // Shared adder
    // Adding a negative operand and subtracting a positive one both take off
    // its magnitude, which gives 32767 - |field_c| and r - |audio_c| without
    // an absolute value. The remainder register is the high product half
    // during the multiply, and the quotient register its low half.
    reg signed [17:0] remainder;
    reg        [15:0] quotient;
    reg        [15:0] target;
    reg        [8:0]  hold;
    reg        [15:0] gain;
    reg               dividing_on;

    reg signed [17:0] operand_a;
    reg signed [17:0] operand_b;
    reg               subtract;

    always @(*) begin
        operand_a = {remainder[16:0], 1'b0};
        operand_b = {{2{audio_c[15]}}, audio_c};
        subtract  = ~audio_c[15];
        if (mpx_valid) begin
            operand_a = 18'sd32767;
            operand_b = {{2{field_c[15]}}, field_c};
            subtract  = ~field_c[15];
        end else if (at_compare) begin
            operand_a = remainder;
        end else if (at_target) begin
            operand_a = {2'b00, quotient};
            operand_b = {2'b00, target};
            subtract  = 1'b1;
        end else if (at_update) begin
            operand_a = {2'b00, target};
            operand_b = 18'sd8;
            subtract  = 1'b0;
        end else if (at_distance) begin
            operand_a = {2'b00, target};
            operand_b = {2'b00, gain};
            subtract  = 1'b1;
        end else if (at_gain) begin
            operand_a = {2'b00, gain};
            operand_b = {{4{remainder[17]}}, remainder[17:4]};
            subtract  = 1'b0;
        end else if (multiplying) begin
            operand_a = remainder;
            operand_b = quotient[0] ? {{2{delayed_audio[15]}}, delayed_audio} : 18'sd0;
            subtract  = 1'b0;
        end else if (at_finish) begin
            operand_a = {remainder[16:0], quotient[15]};
            operand_b = {{2{delayed_field[15]}}, delayed_field};
            subtract  = 1'b0;
        end
    end

    wire signed [17:0] sum;

    tullow_prefix_add #(
        .WIDTH(18)
    ) u_add (
        .a        (operand_a),
        .b        (subtract ? ~operand_b : operand_b),
        .carry_in (subtract),
        .sum      (sum)
    );

    // Need, target, hold and gain
    // The remainder holds need - T in the update step.
    wire at_or_below = remainder[17] | (remainder == 18'sd0);
    wire step_fits   = ~remainder[17] & (remainder[16:3] != 14'd0);
    wire [8:0] delay_length = {1'b0, lookahead} + 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder   <= 18'sd0;
            quotient    <= 16'd0;
            dividing_on <= 1'b0;
            target      <= 16'd32768;
            hold        <= 9'd0;
            gain        <= 16'd32768;
        end else if (mpx_valid) begin
            remainder <= sum;
        end else begin
            if (at_compare) begin
                // A negative remainder means |field_c| is 32768, which leaves
                // no room for the audio, so the need is taken as 0.
                quotient    <= (~remainder[17] & ~sum[17]) ? 16'h8000 : 16'h0000;
                dividing_on <= ~remainder[17] & sum[17];
            end
            if (dividing & dividing_on) begin
                remainder <= sum[17] ? {remainder[16:0], 1'b0} : sum;
                quotient  <= {quotient[14:0], ~sum[17]};
            end
            if (at_target | at_distance)
                remainder <= sum;
            if (at_update) begin
                if (at_or_below) begin
                    target <= quotient;
                    hold   <= delay_length;
                end else if (hold != 9'd0) begin
                    hold <= hold - 9'd1;
                end else begin
                    target <= step_fits ? sum[15:0] : quotient;
                end
            end
            if (at_gain) begin
                gain      <= sum[15:0];
                quotient  <= sum[15:0];
                remainder <= 18'sd0;
            end
            if (multiplying) begin
                remainder <= {sum[17], sum[17:1]};
                quotient  <= {sum[0], quotient[15:1]};
            end
        end
    end

    assign gain_status = gain[15:7];

    // Output
    // The clamp is symmetric, so -32768 counts as a clip and leaves as -32767.
    wire in_range = (sum[17:15] == 3'b000) | ((sum[17:15] == 3'b111) & (sum[14:0] != 15'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comp        <= 16'sd0;
            comp_valid  <= 1'b0;
            ev_limiting <= 1'b0;
            ev_clip     <= 1'b0;
        end else begin
            comp_valid  <= 1'b0;
            ev_limiting <= 1'b0;
            ev_clip     <= 1'b0;
            if (at_finish) begin
                comp        <= in_range ? sum[15:0] : (sum[17] ? -16'sd32767 : 16'sd32767);
                comp_valid  <= 1'b1;
                ev_limiting <= ~gain[15];
                ev_clip     <= ~in_range;
            end
        end
    end

endmodule

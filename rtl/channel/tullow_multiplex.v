// Stereo multiplex, pilot and RDS field, and the droop FIR of both halves.
// Every product goes through one radix-4 Booth step a cycle, most significant
// digit first, into a single accumulator. A digit and its operand are
// registered, then the signed term, then the sum. The field half starts at
// the tick and the audio half once the interpolator's sample is in. Each FIR
// takes its seven taps digit by digit, and the history of each half is a
// ring that turns under one read point.

module tullow_multiplex (
    input                    clk,
    input                    rst_n,
    input                    tick,
    input                    audio_valid,
    input signed      [15:0] left16,
    input signed      [15:0] right16,
    input signed      [1:0]  symbol,
    input                    cfg_stereo,
    input             [15:0] cfg_audio_gain,
    input             [11:0] cfg_pilot_level,
    input             [11:0] cfg_rds_level,
    input                    cfg_rds_enable,
    output reg signed [15:0] audio_c,
    output reg signed [15:0] field_c,
    output reg               mpx_valid
);

    localparam [3:0] IDLE  = 4'd0;
    localparam [3:0] START = 4'd1;
    localparam [3:0] PILOT = 4'd2;
    localparam [3:0] RDS   = 4'd3;
    localparam [3:0] LOAD  = 4'd4;
    localparam [3:0] FIR   = 4'd5;
    localparam [3:0] ROUND = 4'd6;
    localparam [3:0] OUT   = 4'd7;
    localparam [3:0] WAIT  = 4'd8;
    localparam [3:0] SIDE  = 4'd9;
    localparam [3:0] MPX   = 4'd10;
    localparam [3:0] GAIN  = 4'd11;

    // Settings of the sample
    reg        stereo;
    reg [15:0] audio_gain;
    reg [11:0] pilot_level;
    reg [11:0] rds_level;
    reg        rds_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stereo      <= 1'b0;
            audio_gain  <= 16'd0;
            pilot_level <= 12'd0;
            rds_level   <= 12'd0;
            rds_enable  <= 1'b0;
        end else if (tick) begin
            stereo      <= cfg_stereo;
            audio_gain  <= cfg_audio_gain;
            pilot_level <= cfg_pilot_level;
            rds_level   <= cfg_rds_level;
            rds_enable  <= cfg_rds_enable;
        end
    end

    // Pilot phase
    // The phase resets to 173, one step before 0, so that the first tick
    // leaves 0 for sample 0. Twice and three times the phase follow it a
    // cycle later, long before the RDS and SIDE products read them.
    reg [7:0] pilot_phase;
    reg [7:0] double_phase;
    reg [7:0] triple_phase;

    wire [7:0] phase_sum    = pilot_phase + 8'd19;
    wire [8:0] twice        = {pilot_phase, 1'b0};
    wire [7:0] twice_mod    = (twice >= 9'd192) ? twice[7:0] - 8'd192 : twice[7:0];
    wire [8:0] thrice       = {1'b0, twice_mod} + {1'b0, pilot_phase};
    wire [7:0] thrice_mod   = (thrice >= 9'd192) ? thrice[7:0] - 8'd192 : thrice[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_phase  <= 8'd173;
            double_phase <= 8'd154;
            triple_phase <= 8'd135;
        end else begin
            if (tick)
                pilot_phase <= (phase_sum >= 8'd192) ? phase_sum - 8'd192 : phase_sum;
            double_phase <= twice_mod;
            triple_phase <= thrice_mod;
        end
    end

    // Sequencer
    // A digit reaches the accumulator two cycles after its issue, so LOAD,
    // MPX and OUT, which read the accumulator, wait two cycles for the last add.
    reg [3:0] stage;
    reg       audio_half;
    reg       fresh;
    reg [1:0] drain;
    reg [3:0] digit;
    reg [2:0] tap;
    reg       audio_pending;

    wire drained    = (drain == 2'd0);
    wire last_digit = (digit == 4'd0);
    wire last_tap   = (tap == 3'd6);
    wire fir_done   = last_digit & last_tap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage      <= IDLE;
            audio_half <= 1'b0;
            fresh      <= 1'b0;
            drain      <= 2'd0;
            digit      <= 4'd0;
            tap        <= 3'd0;
        end else if (tick) begin
            stage      <= START;
            audio_half <= 1'b0;
            fresh      <= 1'b0;
            drain      <= 2'd0;
        end else begin
            fresh <= 1'b0;
            if (!drained)
                drain <= drain - 2'd1;
            case (stage)
                // START puts the first RDS digit 8 cycles after the tick
                // edge, where the symbol becomes valid.
                START: begin
                    stage <= PILOT;
                    digit <= 4'd6;
                    fresh <= 1'b1;
                end
                PILOT: begin
                    digit <= digit - 4'd1;
                    if (last_digit) begin
                        stage <= RDS;
                        digit <= 4'd6;
                        fresh <= 1'b1;
                    end
                end
                RDS: begin
                    digit <= digit - 4'd1;
                    if (last_digit) begin
                        stage <= LOAD;
                        drain <= 2'd2;
                    end
                end
                LOAD: begin
                    if (drained) begin
                        stage <= FIR;
                        digit <= 4'd7;
                        tap   <= 3'd0;
                        fresh <= 1'b1;
                    end
                end
                FIR: begin
                    tap <= tap + 3'd1;
                    if (last_tap) begin
                        tap   <= 3'd0;
                        digit <= digit - 4'd1;
                    end
                    if (fir_done)
                        stage <= ROUND;
                end
                ROUND: begin
                    stage <= OUT;
                    drain <= 2'd2;
                end
                OUT: begin
                    if (drained)
                        stage <= audio_half ? IDLE : WAIT;
                end
                WAIT: begin
                    if (audio_pending) begin
                        stage      <= SIDE;
                        audio_half <= 1'b1;
                        digit      <= 4'd7;
                        fresh      <= 1'b1;
                    end
                end
                SIDE: begin
                    digit <= digit - 4'd1;
                    if (last_digit) begin
                        stage <= MPX;
                        drain <= 2'd2;
                    end
                end
                MPX: begin
                    if (drained) begin
                        stage <= GAIN;
                        digit <= 4'd8;
                        fresh <= 1'b1;
                    end
                end
                GAIN: begin
                    digit <= digit - 4'd1;
                    if (last_digit) begin
                        stage <= LOAD;
                        drain <= 2'd2;
                    end
                end
                default: begin
                    stage <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            audio_pending <= 1'b0;
        else if (tick)
            audio_pending <= 1'b0;
        else if (audio_valid)
            audio_pending <= 1'b1;
        else if ((stage == WAIT) & audio_pending)
            audio_pending <= 1'b0;
    end

    // Tables
    reg         [7:0]  tone_index;
    wire signed [15:0] tone;
    wire signed [15:0] coef;

    always @(*) begin
        case (stage)
            RDS:     tone_index = triple_phase;
            SIDE:    tone_index = double_phase;
            default: tone_index = pilot_phase;
        endcase
    end

    tullow_tone_table u_tone (
        .index (tone_index),
        .tone  (tone)
    );

    tullow_droop_coef u_coef (
        .tap  (tap),
        .coef (coef)
    );

    // Sample capture
    // Mono waits in the audio ring's head, which holds only the oldest history
    // word once the last FIR is done. The side signal is kept doubled, so that
    // its product with the subcarrier lands at 2^16 next to the preloaded mono.
    wire [15:0] mono = {left16[15], left16[15:1]} + {right16[15], right16[15:1]} +
                       {15'd0, left16[0] & right16[0]};

    wire [16:0] difference = {left16[15], left16} - {right16[15], right16};

    reg signed [16:0] term;
    reg        [111:0] field_ring;
    reg        [111:0] audio_ring;

    // Booth step
    reg signed [33:0] acc;
    reg        [17:0] multiplier;
    reg signed [16:0] multiplicand;

    wire signed [15:0] head = audio_half ? audio_ring[15:0] : field_ring[15:0];

    always @(*) begin
        case (stage)
            PILOT:   multiplier = {6'd0, pilot_level};
            RDS:     multiplier = {6'd0, rds_level};
            FIR:     multiplier = {{2{coef[15]}}, coef};
            SIDE:    multiplier = {{2{tone[15]}}, tone};
            default: multiplier = {2'd0, audio_gain};
        endcase
    end

    always @(*) begin
        case (stage)
            PILOT,
            RDS:     multiplicand = {tone[15], tone};
            FIR:     multiplicand = {head[15], head};
            ROUND:   multiplicand = 17'sd8192;
            default: multiplicand = term;
        endcase
    end

    wire [18:0] booth_bits = {multiplier, 1'b0};
    wire [2:0]  booth_raw  = booth_bits[{digit, 1'b0} +: 3];

    // The RDS symbol multiplies the RDS level, so -1 flips the digit sign
    // and 0 or a disabled RDS clears the digit.
    wire symbol_zero = (symbol == 2'sd0) | ~rds_enable;
    wire rds_digit   = (stage == RDS);

    reg [2:0] booth;

    always @(*) begin
        if (stage == ROUND)
            booth = 3'b001;
        else if (rds_digit & symbol_zero)
            booth = 3'b000;
        else
            booth = booth_raw;
    end

    wire single   = booth[1] ^ booth[0];
    wire double   = (booth == 3'b011) | (booth == 3'b100);
    wire negative = booth[2] ^ (rds_digit & symbol[1]);

    // Accumulator base
    localparam [2:0] BASE_ZERO  = 3'd0;
    localparam [2:0] BASE_SAME  = 3'd1;
    localparam [2:0] BASE_SHIFT = 3'd2;
    localparam [2:0] BASE_PILOT = 3'd3;
    localparam [2:0] BASE_MONO  = 3'd4;

    wire issue = (stage == PILOT) | (stage == RDS) | (stage == FIR) | (stage == ROUND) |
                 (stage == SIDE) | (stage == GAIN);

    reg [2:0] base_select;

    always @(*) begin
        if (fresh & (stage == RDS))
            base_select = BASE_PILOT;
        else if (fresh & (stage == SIDE))
            base_select = BASE_MONO;
        else if (fresh)
            base_select = BASE_ZERO;
        else if ((stage == ROUND) | ((stage == FIR) & (tap != 3'd0)))
            base_select = BASE_SAME;
        else
            base_select = BASE_SHIFT;
    end

    // Operand register
    reg signed [16:0] operand;
    reg               operand_single;
    reg               operand_double;
    reg               operand_negative;
    reg         [2:0] operand_base;
    reg               operand_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand          <= 17'sd0;
            operand_single   <= 1'b0;
            operand_double   <= 1'b0;
            operand_negative <= 1'b0;
            operand_base     <= BASE_ZERO;
            operand_valid    <= 1'b0;
        end else begin
            operand          <= multiplicand;
            operand_single   <= single;
            operand_double   <= double;
            operand_negative <= negative;
            operand_base     <= base_select;
            operand_valid    <= issue & ~tick;
        end
    end

    // Signed term
    wire signed [18:0] magnitude = operand_single ? {{2{operand[16]}}, operand} :
                                   operand_double ? {operand[16], operand, 1'b0} : 19'sd0;
    wire signed [18:0] product   = operand_negative ? -magnitude : magnitude;

    // The base select is decoded here, so that the accumulator's carry
    // chain starts one AND-OR level after its registers.
    reg signed [18:0] addend;
    reg               add_same;
    reg               add_shift;
    reg               add_pilot;
    reg               add_mono;
    reg               add_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addend    <= 19'sd0;
            add_same  <= 1'b0;
            add_shift <= 1'b0;
            add_pilot <= 1'b0;
            add_mono  <= 1'b0;
            add_valid <= 1'b0;
        end else begin
            addend    <= product;
            add_same  <= (operand_base == BASE_SAME);
            add_shift <= (operand_base == BASE_SHIFT);
            add_pilot <= (operand_base == BASE_PILOT);
            add_mono  <= (operand_base == BASE_MONO);
            add_valid <= operand_valid;
        end
    end

    // Accumulate
    // A preload enters the first step of a product and is shifted with it,
    // so the pilot goes in at 2^3 and mono at 2^2 of the first step.
    wire signed [18:0] pilot_part = acc[33:15];

    wire signed [33:0] base = ({34{add_same}} & acc) |
                              ({34{add_shift}} & {acc[31:0], 2'b00}) |
                              ({34{add_pilot}} & {{12{pilot_part[18]}}, pilot_part, 3'b000}) |
                              ({34{add_mono}} & {{16{audio_ring[15]}}, audio_ring[15:0], 2'b00});

    // The sum goes through the shared prefix adder: a plain "+" was mapped
    // as a ripple of 27 nand3_1 cells that missed setup at the slow corner.
    wire [33:0] acc_sum;

    tullow_prefix_add #(
        .WIDTH(34)
    ) u_acc_add (
        .a        (base),
        .b        ({{15{addend[18]}}, addend}),
        .carry_in (1'b0),
        .sum      (acc_sum)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acc <= 34'sd0;
        else if (add_valid)
            acc <= acc_sum;
    end

    // Rounding and saturation
    function automatic [15:0] saturate;
        input [19:0] value;
        begin
            if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
                saturate = value[15:0];
            else if (value[19])
                saturate = 16'h8000;
            else
                saturate = 16'h7FFF;
        end
    endfunction

    wire [15:0] stored = saturate({acc[33], acc[33:15]});
    wire [15:0] result = saturate(acc[33:14]);

    // Rings and operand
    // The FIR reads every ring word at the head and turns the ring after
    // each read but the last, 55 turns in all, which leaves the oldest word
    // at the head for the next sample to overwrite.
    wire turn = (stage == FIR) & ~fir_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_ring <= 112'd0;
            audio_ring <= 112'd0;
            term       <= 17'sd0;
        end else begin
            if (audio_valid) begin
                audio_ring[15:0] <= mono;
                term             <= stereo ? difference & 17'h1FFFE : 17'sd0;
            end else if ((stage == LOAD) & drained & audio_half) begin
                audio_ring[15:0] <= stored;
            end else if (turn & audio_half) begin
                audio_ring <= {audio_ring[15:0], audio_ring[111:16]};
            end
            if ((stage == LOAD) & drained & ~audio_half)
                field_ring[15:0] <= stored;
            else if (turn & ~audio_half)
                field_ring <= {field_ring[15:0], field_ring[111:16]};
            if ((stage == MPX) & drained)
                term <= acc[32:16];
        end
    end

    // Outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            audio_c   <= 16'sd0;
            field_c   <= 16'sd0;
            mpx_valid <= 1'b0;
        end else begin
            mpx_valid <= (stage == OUT) & drained & audio_half;
            if ((stage == OUT) & drained & audio_half)
                audio_c <= result;
            if ((stage == OUT) & drained & ~audio_half)
                field_c <= result;
        end
    end

endmodule

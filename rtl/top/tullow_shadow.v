// Shadow registers in the clk domain, the receive side of the transfer.
// When the synchronized request is seen, the held address and data are
// copied into clk-domain registers. The next cycle decodes the code into one
// load strobe a register, and the cycle after applies the word, together
// with the acknowledge. START clears the loaded flag, and DONE sets it again
// only if a START has been applied since rst_n.

module tullow_shadow (
    input              clk,
    input              rst_n,
    input              transfer_req,
    input      [4:0]   transfer_code,
    input      [31:0]  transfer_data,
    output reg         transfer_ack,
    output reg         standby,
    output reg         loaded,
    output     [127:0] cfg_carrier,
    output     [63:0]  cfg_level,
    output     [63:0]  cfg_audio_gain,
    output     [47:0]  cfg_pilot_level,
    output     [47:0]  cfg_rds_level,
    output     [31:0]  cfg_lookahead,
    output     [3:0]   cfg_enable,
    output     [3:0]   cfg_stereo,
    output     [3:0]   cfg_rds_enable,
    output     [3:0]   cfg_backoff_enable
);

    // Transfer codes, as in tullow_apb_regs
    localparam CODE_START = 0;
    localparam CODE_CTRL  = 1;
    localparam CODE_DONE  = 18;

    wire request_seen;
    reg  start_seen;

    tullow_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (transfer_req),
        .q     (request_seen)
    );

    // Crossing. The pclk side holds transfer_code and transfer_data while
    // the request is high, so each bit goes straight into one register here
    // and the bounded crossing path has no decode on it.
    reg        word_valid;
    reg [4:0]  word_code;
    reg [31:0] word_data;

    // Load strobes, one a code, so that the nets to the station registers
    // in their four placement guides start at registers
    reg        apply;
    reg [18:0] load;

    wire capture = request_seen & ~transfer_ack & ~word_valid & ~apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_code  <= 5'd0;
            word_data  <= 32'd0;
            apply      <= 1'b0;
            load       <= 19'd0;
        end else begin
            word_valid <= capture;
            if (capture) begin
                word_code <= transfer_code;
                word_data <= transfer_data;
            end
            apply <= word_valid;
            load  <= word_valid ? (19'd1 << word_code) : 19'd0;
        end
    end

    // Handshake and loaded flag
    // A request that presetn cuts short after its capture still applies its
    // whole word, but gets no acknowledge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_ack <= 1'b0;
            start_seen   <= 1'b0;
            loaded       <= 1'b0;
            standby      <= 1'b1;
        end else begin
            transfer_ack <= request_seen & (transfer_ack | apply);
            if (load[CODE_START]) begin
                start_seen <= 1'b1;
                loaded     <= 1'b0;
            end
            if (load[CODE_DONE] & start_seen)
                loaded <= 1'b1;
            if (load[CODE_CTRL])
                standby <= word_data[0];
        end
    end

    // Station registers, codes 2 + 4 k to 5 + 4 k
    genvar station;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_station
            localparam CODE_CARRIER    = 2 + 4 * station;
            localparam CODE_LEVEL      = CODE_CARRIER + 1;
            localparam CODE_SUBCARRIER = CODE_CARRIER + 2;
            localparam CODE_CONTROL    = CODE_CARRIER + 3;

            reg [31:0] carrier;
            reg [15:0] level;
            reg [15:0] audio_gain;
            reg [11:0] pilot_level;
            reg [11:0] rds_level;
            reg [3:0]  control;
            reg [7:0]  lookahead;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    carrier     <= 32'd0;
                    level       <= 16'd0;
                    audio_gain  <= 16'd0;
                    pilot_level <= 12'd0;
                    rds_level   <= 12'd0;
                    control     <= 4'd0;
                    lookahead   <= 8'hFF;
                end else begin
                    if (load[CODE_CARRIER])
                        carrier <= word_data;
                    if (load[CODE_LEVEL]) begin
                        level      <= word_data[15:0];
                        audio_gain <= word_data[31:16];
                    end
                    if (load[CODE_SUBCARRIER]) begin
                        pilot_level <= word_data[11:0];
                        rds_level   <= word_data[27:16];
                    end
                    if (load[CODE_CONTROL]) begin
                        control   <= word_data[3:0];
                        lookahead <= word_data[15:8];
                    end
                end
            end

            assign cfg_carrier[32*station +: 32]     = carrier;
            assign cfg_level[16*station +: 16]       = level;
            assign cfg_audio_gain[16*station +: 16]  = audio_gain;
            assign cfg_pilot_level[12*station +: 12] = pilot_level;
            assign cfg_rds_level[12*station +: 12]   = rds_level;
            assign cfg_lookahead[8*station +: 8]     = lookahead;
            assign cfg_enable[station]               = control[0];
            assign cfg_stereo[station]               = control[1];
            assign cfg_rds_enable[station]           = control[2];
            assign cfg_backoff_enable[station]       = control[3];
        end
    endgenerate

endmodule

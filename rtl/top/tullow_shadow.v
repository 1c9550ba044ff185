// Shadow registers in the clk domain, the receive side of the transfer.
// A word is applied when the synchronized request is seen high with the
// acknowledge still low, and the acknowledge then follows the request. The
// address and data come from holding registers in the pclk domain that are
// stable whenever the request is high. START clears the loaded flag, and DONE
// sets it again only if a START has been applied since rst_n.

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
    localparam [4:0] CODE_START = 5'd0;
    localparam [4:0] CODE_CTRL  = 5'd1;
    localparam [4:0] CODE_DONE  = 5'd18;

    wire request_seen;
    reg  start_seen;

    tullow_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (transfer_req),
        .q     (request_seen)
    );

    wire apply = request_seen & ~transfer_ack;

    // Handshake and loaded flag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_ack <= 1'b0;
            start_seen   <= 1'b0;
            loaded       <= 1'b0;
            standby      <= 1'b1;
        end else begin
            transfer_ack <= request_seen;
            if (apply) begin
                if (transfer_code == CODE_START) begin
                    start_seen <= 1'b1;
                    loaded     <= 1'b0;
                end
                if ((transfer_code == CODE_DONE) & start_seen)
                    loaded <= 1'b1;
                if (transfer_code == CODE_CTRL)
                    standby <= transfer_data[0];
            end
        end
    end

    // Station registers, codes 2 + 4 k to 5 + 4 k
    genvar station;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_station
            localparam [4:0] CODE_CARRIER    = 5'd2 + 5'd4 * station;
            localparam [4:0] CODE_LEVEL      = CODE_CARRIER + 5'd1;
            localparam [4:0] CODE_SUBCARRIER = CODE_CARRIER + 5'd2;
            localparam [4:0] CODE_CONTROL    = CODE_CARRIER + 5'd3;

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
                end else if (apply) begin
                    if (transfer_code == CODE_CARRIER)
                        carrier <= transfer_data;
                    if (transfer_code == CODE_LEVEL) begin
                        level      <= transfer_data[15:0];
                        audio_gain <= transfer_data[31:16];
                    end
                    if (transfer_code == CODE_SUBCARRIER) begin
                        pilot_level <= transfer_data[11:0];
                        rds_level   <= transfer_data[27:16];
                    end
                    if (transfer_code == CODE_CONTROL) begin
                        control   <= transfer_data[3:0];
                        lookahead <= transfer_data[15:8];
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

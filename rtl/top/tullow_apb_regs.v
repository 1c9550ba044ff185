// APB4 register file in the pclk domain.
// Writes land in the file at once and are sent to the clk-domain shadow one
// register at a time over a four-phase handshake. After presetn, or whenever
// the shadow reports that it is not loaded, the file is copied as a START
// transfer, every shadowed register and a DONE transfer. Status words come
// back over a second, free-running handshake and are merged into a local
// copy whose sticky bits clear when they are read.

module tullow_apb_regs (
    input              pclk,
    input              rst_n,

    input              psel,
    input              penable,
    input              pwrite,
    input      [11:0]  paddr,
    input      [31:0]  pwdata,
    input      [3:0]   pstrb,
    output     [31:0]  prdata,
    output             pready,
    output             pslverr,

    output reg         transfer_req,
    output reg [4:0]   transfer_code,
    output reg [31:0]  transfer_data,
    input              transfer_ack,
    input              loaded,

    // Captured status: 24 level bits a channel (audio level, RDS level, gain),
    // then B, sequencer state, power-good and loaded. Flags are 5 event bits a
    // channel in port order, then clipped and power fault.
    output reg         status_req,
    input              status_ack,
    input      [117:0] status_levels,
    input      [21:0]  status_flags
);

    // Transfer codes: 0 START, 1 CTRL, 2 + 4 k + r register r (CARRIER,
    // LEVEL, SUBCARRIER, CONTROL) of station k, 18 DONE. The copy walks them in
    // this order, so the copy index is the code.
    localparam [4:0] CODE_START = 5'd0;
    localparam [4:0] CODE_CTRL  = 5'd1;
    localparam [4:0] CODE_DONE  = 5'd18;
    localparam [4:0] COPY_END   = 5'd19;

    localparam [31:0] ID_VALUE = 32'h544C_5801;

    // Synchronized clk-domain controls
    wire transfer_ack_seen;
    wire loaded_seen;
    wire status_ack_seen;

    tullow_sync u_transfer_ack_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (transfer_ack),
        .q     (transfer_ack_seen)
    );

    tullow_sync u_loaded_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (loaded),
        .q     (loaded_seen)
    );

    tullow_sync u_status_ack_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_seen)
    );

    // Out of reset
    reg awake;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n)
            awake <= 1'b0;
        else
            awake <= 1'b1;
    end

    // Address decode
    wire [3:0] page      = paddr[11:8];
    wire [2:0] reg_index = paddr[4:2];
    wire       in_page   = (paddr[7:5] == 3'd0) & (paddr[1:0] == 2'd0);
    wire       top_hit     = in_page & (page == 4'd0) & ~paddr[4];
    wire       station_hit = in_page & (page >= 4'd1) & (page <= 4'd4) & (reg_index <= 3'd4);
    wire [1:0] station     = page[1:0] - 2'd1;

    wire ctrl_hit   = top_hit & (reg_index[1:0] == 2'd1);
    wire seq_hit    = top_hit & (reg_index[1:0] == 2'd2);
    wire clip_hit   = top_hit & (reg_index[1:0] == 2'd3);
    wire status_hit = station_hit & (reg_index == 3'd4);
    wire shadowed   = ctrl_hit | (station_hit & ~reg_index[2]);
    wire listed     = top_hit | station_hit;
    wire bad_access = ~listed | (pwrite & ~shadowed);

    wire [4:0] write_code = ctrl_hit ? CODE_CTRL : {1'b0, station, reg_index[1:0]} + 5'd2;

    // Transfer engine state
    reg       copy_active;
    reg       copy_pending;
    reg [4:0] copy_index;
    reg [2:0] copy_gap;

    wire transfer_idle = ~transfer_req & ~transfer_ack_seen;
    wire copy_wanted   = copy_pending | ~loaded_seen;
    wire copy_start    = transfer_idle & ~copy_active & copy_wanted & copy_gap[2];
    wire copy_step     = transfer_idle & copy_active & (copy_index != COPY_END);
    wire copy_finish   = transfer_idle & copy_active & (copy_index == COPY_END);
    wire busy          = ~transfer_idle | copy_active | copy_wanted;

    // APB handshake
    // The address is decoded and a read is taken in the setup phase, and the
    // access phase returns registered data and error. The ports' budgets of
    // 8 ns each way leave too little of the 20 ns for a decode and read mux
    // between paddr and prdata.
    // A setup phase missed while the reset synchronizer was releasing is
    // taken in the first access cycle instead, which then waits.
    reg [31:0] read_data;
    reg        access_error;
    reg        access_shadowed;
    reg        captured;

    wire take        = psel & (~penable | ~captured);
    wire access      = psel & penable & awake & captured;
    wire read_taken  = take & ~pwrite;

    wire write_wait  = pwrite & access_shadowed & busy;
    wire write_taken = access & pwrite & access_shadowed & ~busy;

    assign pready  = access & ~write_wait;
    assign pslverr = access & access_error;

    // Register file
    reg         standby;
    wire [639:0] station_words;
    reg  [31:0]  read_word;

    wire [31:0] byte_mask  = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
    wire [31:0] write_word = (read_word & ~byte_mask) | (pwdata & byte_mask);

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n)
            standby <= 1'b1;
        else if (write_taken & ctrl_hit)
            standby <= write_word[0];
    end

    // Status copy
    reg  [15:0] backoff;
    reg  [3:0]  sequencer_state;
    reg         power_good;
    reg         shadow_loaded;
    reg         clipped_flag;
    reg         fault_flag;

    wire status_take = status_req & status_ack_seen;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_station
            reg [31:0] carrier;
            reg [15:0] level;
            reg [15:0] audio_gain;
            reg [11:0] pilot_level;
            reg [11:0] rds_level;
            reg [3:0]  control;
            reg [7:0]  lookahead;

            wire station_write = write_taken & station_hit & (station == k);

            always @(posedge pclk or negedge rst_n) begin
                if (!rst_n) begin
                    carrier     <= 32'd0;
                    level       <= 16'd0;
                    audio_gain  <= 16'd0;
                    pilot_level <= 12'd0;
                    rds_level   <= 12'd0;
                    control     <= 4'd0;
                    lookahead   <= 8'hFF;
                end else if (station_write) begin
                    case (reg_index[1:0])
                        2'd0: begin
                            carrier <= write_word;
                        end
                        2'd1: begin
                            level      <= write_word[15:0];
                            audio_gain <= write_word[31:16];
                        end
                        2'd2: begin
                            pilot_level <= write_word[11:0];
                            rds_level   <= write_word[27:16];
                        end
                        default: begin
                            control   <= write_word[3:0];
                            lookahead <= write_word[15:8];
                        end
                    endcase
                end
            end

            reg [23:0] levels;
            reg [4:0]  flags;

            // STATUS lists the events in another order than the channel port
            wire [31:0] status_word = {2'b00, flags[4], flags[2], flags[1], flags[0], flags[3],
                                       levels[23:15], 1'b0, levels[14:8], levels[7:0]};

            assign station_words[160*k +: 160] = {
                status_word,
                16'd0, lookahead, 4'd0, control,
                4'd0, rds_level, 4'd0, pilot_level,
                audio_gain, level,
                carrier
            };

            wire clear_flags = read_taken & status_hit & (station == k);

            always @(posedge pclk or negedge rst_n) begin
                if (!rst_n) begin
                    levels <= 24'd0;
                    flags  <= 5'd0;
                end else begin
                    if (status_take)
                        levels <= status_levels[24*k +: 24];
                    flags <= (clear_flags ? 5'd0 : flags) | (status_take ? status_flags[5*k +: 5] : 5'd0);
                end
            end
        end
    endgenerate

    // Read mux
    wire [159:0] station_block = station_words[160*station +: 160];
    wire [31:0] seq_word  = {23'd0, fault_flag, 2'b00, shadow_loaded, power_good, sequencer_state};
    wire [31:0] clip_word = {15'd0, clipped_flag, backoff};

    always @(*) begin
        read_word = 32'd0;
        if (top_hit) begin
            case (reg_index[1:0])
                2'd0:    read_word = ID_VALUE;
                2'd1:    read_word = {31'd0, standby};
                2'd2:    read_word = seq_word;
                default: read_word = clip_word;
            endcase
        end else if (station_hit) begin
            read_word = station_block[32*reg_index +: 32];
        end
    end

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            read_data       <= 32'd0;
            access_error    <= 1'b0;
            access_shadowed <= 1'b0;
            captured        <= 1'b0;
        end else if (take) begin
            read_data       <= pwrite ? 32'd0 : read_word;
            access_error    <= bad_access;
            access_shadowed <= shadowed;
            captured        <= 1'b1;
        end else if (pready | ~psel) begin
            captured        <= 1'b0;
        end
    end

    assign prdata = (access & ~pwrite) ? read_data : 32'd0;

    // Word sent by the copy
    reg [31:0] copy_word;
    wire [3:0] copy_offset = copy_index[3:0] - 4'd2;

    always @(*) begin
        copy_word = 32'd0;
        if (copy_index == CODE_CTRL)
            copy_word = {31'd0, standby};
        else if ((copy_index >= 5'd2) & (copy_index < CODE_DONE))
            copy_word = station_words[160*copy_offset[3:2] + 32*copy_offset[1:0] +: 32];
    end

    // Transfer engine. A copy starts when one is pending after presetn or the
    // shadow reads not loaded, no transfer is in flight and four cycles have
    // passed since the last copy. A shadowed write waits while a transfer is
    // in flight or a copy is wanted or running.
    wire       launch      = copy_start | copy_step | write_taken;
    wire       copy_launch = copy_start | copy_step;
    wire [4:0] launch_code = copy_launch ? copy_index : write_code;
    wire [31:0] launch_data = copy_launch ? copy_word : write_word;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_req <= 1'b0;
            copy_active  <= 1'b0;
            copy_pending <= 1'b1;
            copy_index   <= CODE_START;
            copy_gap     <= 3'd0;
        end else begin
            if (transfer_req & transfer_ack_seen)
                transfer_req <= 1'b0;
            else if (launch)
                transfer_req <= 1'b1;

            if (copy_start) begin
                copy_active  <= 1'b1;
                copy_pending <= 1'b0;
            end else if (copy_finish) begin
                copy_active <= 1'b0;
            end

            if (copy_launch)
                copy_index <= copy_index + 5'd1;
            else if (copy_finish)
                copy_index <= CODE_START;

            if (copy_finish)
                copy_gap <= 3'd0;
            else if (~copy_active & ~copy_gap[2])
                copy_gap <= copy_gap + 3'd1;
        end
    end

    // These holding registers have no reset, because presetn in mid-transfer
    // must not change a word that the clk side may be taking. They load only
    // while request and synchronized acknowledge are both low, and after
    // presetn no load comes before the four-cycle copy gap has run, which
    // outlasts the clk side's view of a request that the reset cut short.
    always @(posedge pclk) begin
        if (launch) begin
            transfer_code <= launch_code;
            transfer_data <= launch_data;
        end
    end

    // Status handshake and merge
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            status_req      <= 1'b0;
            backoff         <= 16'd0;
            sequencer_state <= 4'd0;
            power_good      <= 1'b0;
            shadow_loaded   <= 1'b0;
            clipped_flag    <= 1'b0;
            fault_flag      <= 1'b0;
        end else begin
            if (status_take)
                status_req <= 1'b0;
            else if (~status_ack_seen)
                status_req <= 1'b1;

            if (status_take) begin
                backoff         <= status_levels[111:96];
                sequencer_state <= status_levels[115:112];
                power_good      <= status_levels[116];
                shadow_loaded   <= status_levels[117];
            end

            clipped_flag <= (clipped_flag & ~(read_taken & clip_hit)) | (status_take & status_flags[20]);
            fault_flag   <= (fault_flag & ~(read_taken & seq_hit)) | (status_take & status_flags[21]);
        end
    end

endmodule

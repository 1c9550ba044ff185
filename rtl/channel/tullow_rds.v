// RDS encoder with its buffer of 64 groups.
// The bit clock follows the pilot phase: a pilot cycle ends when 19n mod 192
// wraps, and every 16th pilot cycle starts a new bit. A block is read from
// the buffer when its first bit starts, its 16 information bits go out MSB
// first through the CRC register, and the same register then shifts out the
// check bits with the offset word already added. Incoming groups are staged
// and written one block a cycle, yielding the port to the reader.

module tullow_rds (
    input                   clk,
    input                   rst_n,
    input                   tick,
    input                   cfg_rds_enable,
    input                   group_valid,
    input            [63:0] group_data,
    output                  group_ready,
    output reg signed [1:0] symbol,
    output            [6:0] rds_level,
    output                  ev_overflow,
    output                  ev_underrun
);

    // Bit clock
    // The pilot phase resets to 173 and the pilot count to 15, the state one
    // sample before sample 0, so the first tick wraps both and starts bit 0.
    reg [7:0] pilot_phase;
    reg [3:0] pilot_count;
    reg       first_half;

    wire [7:0] phase_sum   = pilot_phase + 8'd19;
    wire       pilot_wrap  = (phase_sum >= 8'd192);
    wire [7:0] phase_next  = pilot_wrap ? phase_sum - 8'd192 : phase_sum;
    wire [3:0] count_next  = pilot_count + {3'b000, pilot_wrap};
    wire       bit_start   = tick & pilot_wrap & (pilot_count == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_phase <= 8'd173;
            pilot_count <= 4'd15;
            first_half  <= 1'b1;
        end else if (tick) begin
            pilot_phase <= phase_next;
            pilot_count <= count_next;
            first_half  <= ~count_next[3];
        end
    end

    // Bit update strobe
    // A block read in the cycle after the tick edge is in block_data two
    // cycles later, so every sample updates its bit and symbol there.
    reg [2:0] after_tick;

    wire bit_update = after_tick[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            after_tick <= 3'b000;
        else
            after_tick <= {after_tick[1:0], tick};
    end

    // Group position
    reg [6:0] level;
    reg       in_group;
    reg [1:0] block;
    reg [4:0] position;
    reg       bit_pending;
    reg       read_request;
    reg       underrun;

    wire block_end      = (position == 5'd25);
    wire last_bit       = (block == 2'd3) & block_end;
    wire continue_group = in_group & ~last_bit;
    wire start_group    = ~continue_group & cfg_rds_enable & (level != 7'd0);
    wire slot_free      = bit_start & continue_group & (block == 2'd2) & block_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_group     <= 1'b0;
            block        <= 2'd0;
            position     <= 5'd0;
            bit_pending  <= 1'b0;
            read_request <= 1'b0;
            underrun     <= 1'b0;
        end else begin
            read_request <= 1'b0;
            underrun     <= 1'b0;
            if (bit_start) begin
                if (continue_group) begin
                    bit_pending  <= 1'b1;
                    read_request <= block_end;
                    if (block_end) begin
                        block    <= block + 2'd1;
                        position <= 5'd0;
                    end else begin
                        position <= position + 5'd1;
                    end
                end else if (start_group) begin
                    in_group     <= 1'b1;
                    bit_pending  <= 1'b1;
                    read_request <= 1'b1;
                    block        <= 2'd0;
                    position     <= 5'd0;
                end else begin
                    in_group <= 1'b0;
                    underrun <= cfg_rds_enable;
                end
            end else if (bit_update) begin
                bit_pending <= 1'b0;
            end
        end
    end

    // Read and write port
    // The reader takes the port in the cycle after the tick edge, and a block
    // write waiting for that cycle goes out one cycle later.
    reg        writing;
    reg [63:0] staging;
    reg [7:0]  write_address;
    reg [7:0]  read_address;
    reg        overflow;

    wire        write_now  = writing & ~read_request;
    wire        write_last = write_now & (write_address[1:0] == 2'd3);
    wire        full       = (level == 7'd64);
    wire        take       = group_valid & group_ready;
    wire        store      = take & ~full;
    wire [15:0] block_data;

    assign group_ready = ~writing | write_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing       <= 1'b0;
            staging       <= 64'd0;
            write_address <= 8'd0;
            read_address  <= 8'd0;
            level         <= 7'd0;
            overflow      <= 1'b0;
        end else begin
            overflow <= take & full;
            if (store) begin
                writing <= 1'b1;
                staging <= group_data;
            end else if (write_now) begin
                writing <= ~write_last;
                staging <= {16'd0, staging[63:16]};
            end
            if (write_now)
                write_address <= write_address + 8'd1;
            if (read_request)
                read_address <= read_address + 8'd1;
            // A group counts from its hand-over, before its blocks are
            // written. Block A goes out in the next cycle, which is ahead of
            // the first read that the new count can cause.
            if (store & ~slot_free)
                level <= level + 7'd1;
            else if (slot_free & ~store)
                level <= level - 7'd1;
        end
    end

    tullow_sram_256x16 u_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (read_request | writing),
        .write      (write_now),
        .address    (read_request ? read_address : write_address),
        .write_data (staging[15:0]),
        .read_data  (block_data)
    );

    // Block coding
    reg [9:0] check;
    reg       version_b;
    reg       encoded;

    reg [9:0] offset;

    always @(*) begin
        case (block)
            2'd0:    offset = 10'h0FC;
            2'd1:    offset = 10'h198;
            2'd2:    offset = version_b ? 10'h350 : 10'h168;
            default: offset = 10'h1B4;
        endcase
    end

    // 10'h1B9 is the generator x^10 + x^8 + x^7 + x^5 + x^4 + x^3 + 1
    // without its top term.
    wire       check_bits   = position[4];
    wire       data_bit     = check_bits ? check[9] : block_data[~position[3:0]];
    wire       feedback     = check[9] ^ data_bit;
    wire [9:0] check_shift  = {check[8:0], 1'b0};
    wire [9:0] check_divide = check_shift ^ ({10{feedback}} & 10'h1B9);
    wire       encoded_next = encoded ^ (bit_pending & data_bit);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check     <= 10'd0;
            version_b <= 1'b0;
            encoded   <= 1'b0;
            symbol    <= 2'sd0;
        end else if (bit_update) begin
            if (bit_pending) begin
                if (check_bits)
                    check <= check_shift;
                else if (position == 5'd15)
                    check <= check_divide ^ offset;
                else
                    check <= check_divide;
                if ((block == 2'd1) & (position == 5'd0))
                    version_b <= block_data[11];
            end
            encoded <= encoded_next;
            if (!in_group)
                symbol <= 2'sd0;
            else if (encoded_next == first_half)
                symbol <= 2'sd1;
            else
                symbol <= -2'sd1;
        end
    end

    assign rds_level   = level;
    assign ev_overflow = overflow;
    assign ev_underrun = underrun;

endmodule

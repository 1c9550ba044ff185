// Stream ingest of one station: audio frames through a two-entry staging
// queue into the audio buffer, RDS groups through one staging register to
// the encoder. s_axis_tready comes from two registers, one for each beat
// type, set for the next cycle from the state that the coming edge leaves.
// A disabled station takes every beat and drops it, and a frame is taken
// only while the buffer has room with the staged frames counted, so the
// write that follows can never reach the interpolator history.

module tullow_ingest (
    input             clk,
    input             rst_n,
    input             cfg_enable,
    input             s_axis_tvalid,
    output            s_axis_tready,
    input      [63:0] s_axis_tdata,
    input             s_axis_tuser,
    input      [7:0]  level_next,
    output reg        frame_valid,
    output reg [47:0] frame_data,
    input             frame_ready,
    output reg        group_valid,
    output reg [63:0] group_data,
    input             group_ready
);

    // Ready registers
    // Both reset low, so tready is low in reset even though cfg_enable comes
    // from the always-on top and can be high then. The station enable that
    // goes with them is registered too, so ready and the drop decision of a
    // beat always see the same enable.
    reg audio_ready;
    reg rds_ready;
    reg enabled;

    assign s_axis_tready = s_axis_tuser ? rds_ready : audio_ready;

    wire take_frame = s_axis_tvalid & ~s_axis_tuser & audio_ready & enabled;
    wire take_group = s_axis_tvalid & s_axis_tuser & rds_ready & enabled;

    // Audio staging
    // A free entry loads the port data in every cycle and only its valid
    // flag depends on the handshake, so tvalid drives no data select.
    reg        spare_valid;
    reg [47:0] spare_data;

    wire write_frame = frame_valid & frame_ready;
    wire head_free   = write_frame | ~frame_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_data  <= 48'd0;
            spare_valid <= 1'b0;
            spare_data  <= 48'd0;
        end else begin
            if (head_free) begin
                frame_valid <= spare_valid | take_frame;
                spare_valid <= 1'b0;
                if (spare_valid)
                    frame_data <= spare_data;
                else
                    frame_data <= s_axis_tdata[47:0];
            end else begin
                spare_valid <= spare_valid | take_frame;
                if (!spare_valid)
                    spare_data <= s_axis_tdata[47:0];
            end
        end
    end

    // Audio room
    // The frames left staged after this cycle's write, and with them those
    // in the buffer after the coming edge. A frame taken now adds one to both.
    wire [1:0] staged_kept = {1'b0, frame_valid} + {1'b0, spare_valid} - {1'b0, write_frame};
    wire [8:0] held        = {1'b0, level_next} + {7'd0, staged_kept};

    wire room_without_frame = (staged_kept != 2'd2) & (held < 9'd240);
    wire room_with_frame    = (staged_kept == 2'd0) & (held < 9'd239);

    // RDS staging
    wire group_staged_next = take_group | (group_valid & ~group_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_data  <= 64'd0;
        end else begin
            group_valid <= group_staged_next;
            if (!group_valid)
                group_data <= s_axis_tdata;
        end
    end

    // Ready for the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled     <= 1'b0;
            audio_ready <= 1'b0;
            rds_ready   <= 1'b0;
        end else begin
            enabled     <= cfg_enable;
            audio_ready <= ~cfg_enable | (take_frame ? room_with_frame : room_without_frame);
            rds_ready   <= ~cfg_enable | ~group_staged_next;
        end
    end

endmodule

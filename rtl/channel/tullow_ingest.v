// Stream ingest of one station: audio frames through a staging register
// into the audio buffer, RDS groups straight to the encoder.
// A disabled station takes every beat and drops it. A frame is taken only
// while the buffer has room with the staged frame counted, so the write
// that follows can never reach the interpolator history.

module tullow_ingest (
    input             clk,
    input             rst_n,
    input             cfg_enable,
    input             s_axis_tvalid,
    output            s_axis_tready,
    input      [63:0] s_axis_tdata,
    input             s_axis_tuser,
    input      [7:0]  audio_level,
    output reg        frame_valid,
    output reg [47:0] frame_data,
    input             frame_ready,
    output            group_valid,
    output     [63:0] group_data,
    input             group_ready
);

    // cfg_enable comes from the always-on top and can be high during the
    // channel reset, so ready is also gated by a flop that sets after reset.
    reg ready_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_enable <= 1'b0;
        else
            ready_enable <= 1'b1;
    end

    // Ready
    wire buffer_room  = frame_valid ? (audio_level < 8'd239) : (audio_level < 8'd240);
    wire staging_free = ~frame_valid | frame_ready;
    wire frame_accept = buffer_room & staging_free;
    wire beat_ready   = s_axis_tuser ? group_ready : frame_accept;

    assign s_axis_tready = ready_enable & (~cfg_enable | beat_ready);

    // Audio staging
    wire take_frame = s_axis_tvalid & ready_enable & cfg_enable & ~s_axis_tuser & frame_accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_data  <= 48'd0;
        end else begin
            if (take_frame)
                frame_valid <= 1'b1;
            else if (frame_ready)
                frame_valid <= 1'b0;
            if (take_frame)
                frame_data <= s_axis_tdata[47:0];
        end
    end

    // RDS groups
    assign group_valid = s_axis_tvalid & ready_enable & cfg_enable & s_axis_tuser;
    assign group_data  = s_axis_tdata;

endmodule

// Two-entry register slice on the shared ingress stream.
// The head entry drives the station side, and a spare entry takes the beat
// that arrives while the head is stalled. s_axis_tready is a register, set
// from the fill level and the isolation of the next cycle, so it is low
// during reset and in every cycle in which the channels are isolated.

module tullow_ingress (
    input             clk,
    input             rst_n,
    input             isolate_next,
    input             s_axis_tvalid,
    output reg        s_axis_tready,
    input      [63:0] s_axis_tdata,
    input      [1:0]  s_axis_tdest,
    input             s_axis_tuser,
    output reg        beat_valid,
    output reg [63:0] beat_data,
    output reg [1:0]  beat_dest,
    output reg        beat_user,
    input             beat_ready
);

    reg        spare_valid;
    reg [63:0] spare_data;
    reg [1:0]  spare_dest;
    reg        spare_user;

    wire push = s_axis_tvalid & s_axis_tready;
    wire pop  = beat_valid & beat_ready;
    wire head_free = pop | ~beat_valid;
    wire spare_valid_next = head_free ? 1'b0 : (spare_valid | push);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
            beat_valid    <= 1'b0;
            beat_data     <= 64'd0;
            beat_dest     <= 2'd0;
            beat_user     <= 1'b0;
            spare_valid   <= 1'b0;
            spare_data    <= 64'd0;
            spare_dest    <= 2'd0;
            spare_user    <= 1'b0;
        end else begin
            s_axis_tready <= ~isolate_next & ~spare_valid_next;
            spare_valid   <= spare_valid_next;

            if (head_free) begin
                beat_valid <= spare_valid | push;
                if (spare_valid) begin
                    beat_data <= spare_data;
                    beat_dest <= spare_dest;
                    beat_user <= spare_user;
                end else if (push) begin
                    beat_data <= s_axis_tdata;
                    beat_dest <= s_axis_tdest;
                    beat_user <= s_axis_tuser;
                end
            end else if (push) begin
                spare_data <= s_axis_tdata;
                spare_dest <= s_axis_tdest;
                spare_user <= s_axis_tuser;
            end
        end
    end

endmodule

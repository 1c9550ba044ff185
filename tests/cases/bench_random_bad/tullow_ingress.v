// Two-entry register slice on the shared ingress stream.
// The head entry drives the stations through a valid and a tuser register
// for each station, and a spare entry takes the beat that arrives while the
// head is stalled. s_axis_tready is a register, set from the fill level and
// the isolation of the next cycle, so it is low during reset and while the
// channels are isolated.

module tullow_ingress (
    input             clk,
    input             rst_n,
    input             isolate_next,
    input             s_axis_tvalid,
    output reg        s_axis_tready,
    input      [63:0] s_axis_tdata,
    input      [1:0]  s_axis_tdest,
    input             s_axis_tuser,
    output reg [3:0]  station_valid,
    output reg [63:0] beat_data,
    output reg [3:0]  beat_user,
    input      [3:0]  station_ready
);

    reg        beat_valid;
    reg [1:0]  beat_dest;
    reg        spare_valid;
    reg [63:0] spare_data;
    reg [1:0]  spare_dest;
    reg        spare_user;

    wire push = s_axis_tvalid & s_axis_tready;
    wire pop  = |(station_valid & station_ready);
    wire head_free = pop | ~beat_valid;
    wire spare_valid_next = ~head_free & (spare_valid | push);

    // Head entry of the next cycle
    wire       beat_valid_next = ~head_free | spare_valid | push;
    wire [1:0] refill_dest     = spare_valid ? spare_dest : s_axis_tdest;
    wire       refill_user     = spare_valid ? spare_user : s_axis_tuser;
    wire [1:0] beat_dest_next  = head_free ? refill_dest : beat_dest;
    wire [3:0] refill_station  = 4'd1 << refill_dest;

    // Station valid bits, as held, refilled from the spare or refilled from
    // the port. s_axis_tvalid arrives late through the west gap, so it
    // enters only the last AND-OR.
    wire [3:0] held_station  = {4{~head_free}} & (4'd1 << beat_dest);
    wire [3:0] spare_station = {4{head_free & spare_valid}} & (4'd1 << spare_dest);
    wire [3:0] port_station  = {4{head_free & ~spare_valid & s_axis_tready}} & (4'd1 << s_axis_tdest);
    wire [3:0] station_next  = held_station | spare_station | ({4{s_axis_tvalid}} & port_station);

    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
            beat_valid    <= 1'b0;
            beat_dest     <= 2'd0;
            station_valid <= 4'd0;
            spare_valid   <= 1'b0;
        end else begin
            s_axis_tready <= ~isolate_next & ~spare_valid_next;
            beat_valid    <= beat_valid_next;
            beat_dest     <= beat_dest_next;
            station_valid <= {4{~isolate_next}} & station_next;
            spare_valid   <= spare_valid_next;
        end
    end

    // The data registers load without looking at s_axis_tvalid, because
    // the valid bits alone say whether they hold a beat. The spare loads
    // whenever it is empty, so that the s_axis_tready register drives little
    // besides its port.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data  <= 64'd0;
            beat_user  <= 4'd0;
            spare_data <= 64'd0;
            spare_dest <= 2'd0;
            spare_user <= 1'b0;
        end else begin
            if (head_free)
                beat_data <= spare_valid ? spare_data : s_axis_tdata;
            for (index = 0; index < 4; index = index + 1)
                if (head_free & refill_station[index])
                    beat_user[index] <= refill_user;
            if (~spare_valid) begin
                spare_data <= s_axis_tdata;
                spare_dest <= s_axis_tdest;
                spare_user <= s_axis_tuser;
            end
        end
    end

endmodule

// Status capture in the clk domain, the send side of the status handshake.
// Events are kept in sticky flags. A cycle after the synchronized request is
// first seen, the levels and the flags are copied into held registers and the
// flags restart from the events of that same cycle, so an event is reported
// exactly once. The held registers then stay unchanged until the pclk side
// has taken them and raised the next request.

module tullow_status_capture #(
    parameter LEVEL_WIDTH = 1,
    parameter EVENT_WIDTH = 1
) (
    input                        clk,
    input                        rst_n,
    input                        status_req,
    output reg                   status_ack,
    input      [LEVEL_WIDTH-1:0] levels,
    input      [EVENT_WIDTH-1:0] events,
    output reg [LEVEL_WIDTH-1:0] captured_levels,
    output reg [EVENT_WIDTH-1:0] captured_flags
);

    wire request_seen;
    reg  capture;
    reg  [EVENT_WIDTH-1:0] flags;

    tullow_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_req),
        .q     (request_seen)
    );

    // The capture strobe is a register, because it fans out to every held
    // bit across the spine. It follows a newly seen request by one cycle,
    // and the acknowledge rises with the capture.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture         <= 1'b0;
            status_ack      <= 1'b0;
            flags           <= {EVENT_WIDTH{1'b0}};
            captured_levels <= {LEVEL_WIDTH{1'b0}};
            captured_flags  <= {EVENT_WIDTH{1'b0}};
        end else begin
            capture    <= request_seen & ~status_ack & ~capture;
            status_ack <= request_seen & (status_ack | capture);
            if (capture) begin
                captured_levels <= levels;
                captured_flags  <= flags;
                flags           <= events;
            end else begin
                flags <= flags | events;
            end
        end
    end

endmodule

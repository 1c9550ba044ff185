// VDD_CH supply sequencer.
// We power the channels up through WAIT_GOOD, SETTLE, CLOCK and RELEASE into
// RUN, and down through DOWN_ISOLATE, DOWN_RESET and DOWN_CLAMP into OFF.
// Each control output is its own register and changes only on entry to the
// state that owns it, so a power-down that starts early in the power-up
// never releases the reset or the clamps on its way out.

module tullow_sequencer (
    input            clk,
    input            rst_n,
    input            standby,
    input            loaded,
    input            power_good,
    output reg [3:0] state,
    output reg       isolate,
    output           isolate_next,
    output reg       channel_rst_n,
    output reg       input_enable,
    output reg       supply_enable,
    output           power_fault
);

    localparam OFF          = 4'd0;
    localparam WAIT_GOOD    = 4'd1;
    localparam SETTLE       = 4'd2;
    localparam CLOCK        = 4'd3;
    localparam RELEASE      = 4'd4;
    localparam RUN          = 4'd5;
    localparam DOWN_ISOLATE = 4'd6;
    localparam DOWN_RESET   = 4'd7;
    localparam DOWN_CLAMP   = 4'd8;

    // State lengths minus one
    localparam [10:0] OFF_CYCLES     = 11'd2047;
    localparam [10:0] SETTLE_CYCLES  = 11'd63;
    localparam [10:0] CLOCK_CYCLES   = 11'd7;
    localparam [10:0] RELEASE_CYCLES = 11'd15;

    reg  [10:0] timer;
    reg  [3:0]  state_next;
    reg  [10:0] timer_next;

    wire timer_done = (timer == 11'd0);
    wire request_down = standby | ~loaded;
    wire supply_up = (state == SETTLE) | (state == CLOCK) | (state == RELEASE) | (state == RUN);

    assign power_fault = supply_up & ~power_good & ~request_down;

    // Next state
    always @(*) begin
        state_next = state;
        timer_next = timer_done ? timer : timer - 11'd1;
        case (state)
            WAIT_GOOD: begin
                if (request_down) begin
                    state_next = DOWN_ISOLATE;
                end else if (power_good) begin
                    state_next = SETTLE;
                    timer_next = SETTLE_CYCLES;
                end
            end
            SETTLE: begin
                if (request_down | ~power_good) begin
                    state_next = DOWN_ISOLATE;
                end else if (timer_done) begin
                    state_next = CLOCK;
                    timer_next = CLOCK_CYCLES;
                end
            end
            CLOCK: begin
                if (request_down | ~power_good) begin
                    state_next = DOWN_ISOLATE;
                end else if (timer_done) begin
                    state_next = RELEASE;
                    timer_next = RELEASE_CYCLES;
                end
            end
            RELEASE: begin
                if (request_down | ~power_good)
                    state_next = DOWN_ISOLATE;
                else if (timer_done)
                    state_next = RUN;
            end
            RUN: begin
                if (request_down | ~power_good)
                    state_next = DOWN_ISOLATE;
            end
            DOWN_ISOLATE: begin
                state_next = DOWN_RESET;
            end
            DOWN_RESET: begin
                state_next = DOWN_CLAMP;
            end
            DOWN_CLAMP: begin
                state_next = OFF;
                timer_next = OFF_CYCLES;
            end
            // OFF, and the unused codes
            default: begin
                if (~request_down & ~power_good & timer_done)
                    state_next = WAIT_GOOD;
            end
        endcase
    end

    // The isolation of the next cycle also drives the ingress slice, so it is
    // formed straight from the registers instead of through state_next. It
    // is low exactly when state_next is RUN.
    wire stay_up = ~request_down & power_good;

    assign isolate_next = ~(stay_up & ((state == RUN) | ((state == RELEASE) & timer_done)));

    // State and control registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= OFF;
            timer         <= OFF_CYCLES;
            isolate       <= 1'b1;
            channel_rst_n <= 1'b0;
            input_enable  <= 1'b0;
            supply_enable <= 1'b0;
        end else begin
            state   <= state_next;
            timer   <= timer_next;
            isolate <= isolate_next;

            if (state_next == RELEASE)
                channel_rst_n <= 1'b1;
            else if ((state_next == DOWN_RESET) | (state_next == OFF))
                channel_rst_n <= 1'b0;

            if (state_next == CLOCK)
                input_enable <= 1'b1;
            else if ((state_next == DOWN_CLAMP) | (state_next == OFF))
                input_enable <= 1'b0;

            supply_enable <= (state_next != OFF);
        end
    end

endmodule

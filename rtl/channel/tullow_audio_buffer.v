// Audio frame FIFO with interpolator history in the 256x48 SRAM.
// The buffer keeps the read pointer, the frame level and the history count,
// consumes one frame at the tick of every fourth sample and arbitrates the
// single SRAM port. Interpolator reads win, and a staged frame from the
// ingest is written in the next free cycle.

module tullow_audio_buffer (
    input             clk,
    input             rst_n,
    input             tick,
    input             read_enable,
    input      [3:0]  read_index,
    output     [47:0] read_data,
    input             write_valid,
    input      [47:0] write_data,
    output            write_ready,
    output reg [7:0]  level,
    output reg [7:0]  level_next,
    output reg [4:0]  history,
    output reg [1:0]  phase,
    output reg        ev_underrun
);

    reg  [7:0] read_pointer;

    // Port arbitration
    wire       write_now     = write_valid & ~read_enable;
    wire [7:0] write_address = read_pointer + level;
    wire [7:0] read_address  = read_pointer + {4'hf, ~read_index};
    wire [7:0] address       = read_enable ? read_address : write_address;

    assign write_ready = ~read_enable;

    tullow_sram_256x48 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (read_enable | write_valid),
        .write      (write_now),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // Frame consumption
    // The phase register holds n mod 4 of the running sample. It resets to 3
    // so that the first tick starts sample 0 and consumes a frame.
    wire consume = tick & (phase == 2'd3);
    wire empty   = (level == 8'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd3;
        end else if (tick) begin
            phase <= phase + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 8'd0;
            history      <= 5'd0;
        end else if (consume) begin
            if (empty) begin
                history <= 5'd0;
            end else begin
                read_pointer <= read_pointer + 8'd1;
                if (history != 5'd16)
                    history <= history + 5'd1;
            end
        end
    end

    // The ingest sets its ready from the level after the coming edge
    always @(*) begin
        if (write_now & ~(consume & ~empty))
            level_next = level + 8'd1;
        else if (~write_now & consume & ~empty)
            level_next = level - 8'd1;
        else
            level_next = level;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            level <= 8'd0;
        else
            level <= level_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ev_underrun <= 1'b0;
        else
            ev_underrun <= consume & empty;
    end

endmodule

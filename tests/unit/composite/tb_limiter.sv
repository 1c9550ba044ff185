// Limiter testbench: one sample per 64-cycle period, inputs valid only where the interface promises

`timescale 1ns / 1ps

module tb_limiter;

    localparam int PERIOD = 64;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               tick = 1'b0;
    logic               mpx_valid = 1'b0;
    logic signed [15:0] audio_c = 16'sd0;
    logic signed [15:0] field_c = 16'sd0;
    logic [7:0]         cfg_lookahead = 8'd0;
    logic signed [15:0] comp;
    logic               comp_valid;
    logic [8:0]         gain_status;
    logic               ev_limiting;
    logic               ev_clip;

    always #3.6169 clk = ~clk;

    tullow_limiter dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tick          (tick),
        .mpx_valid     (mpx_valid),
        .audio_c       (audio_c),
        .field_c       (field_c),
        .cfg_lookahead (cfg_lookahead),
        .comp          (comp),
        .comp_valid    (comp_valid),
        .gain_status   (gain_status),
        .ev_limiting   (ev_limiting),
        .ev_clip       (ev_clip)
    );

    int audio [];
    int field [];
    int delay [];
    int count;
    int lookahead;

    task automatic read_stimulus(input string path);
        int file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(file, "%d %d", count, lookahead) != 2)
            $fatal(1, "bad header in %s", path);
        audio = new[count];
        field = new[count];
        delay = new[count];
        for (int i = 0; i < count; i++)
            if ($fscanf(file, "%d %d %d", audio[i], field[i], delay[i]) != 3)
                $fatal(1, "bad line %0d in %s", i + 2, path);
        $fclose(file);
    endtask

    int errors;
    bit written [256];

    task automatic fail(input string message);
        errors++;
        $display("ERROR t=%0t: %s", $time, message);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    initial begin
        string stimulus_path;
        string log_path;
        int    log_file;
        int    seed;
        int    results;
        int    valid_at;

        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path))
            $fatal(1, "usage: +stimulus=FILE +log=FILE [+seed=N]");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        read_stimulus(stimulus_path);
        log_file = $fopen(log_path, "w");
        if (log_file == 0)
            $fatal(1, "cannot open %s", log_path);

        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;

        // Period p ends with the tick that starts sample p. The multiplex
        // result of sample p - 1 is held from its mpx_valid to that tick.
        for (int p = 0; p <= count; p++) begin
            results = 0;
            for (int c = 0; c < PERIOD; c++) begin
                int n;

                n = p - 1;
                @(negedge clk);
                if (dut.memory_enable) begin
                    if (dut.memory_write)
                        written[dut.memory_address] = 1'b1;
                    else if (!written[dut.memory_address] && dut.delayed_valid)
                        fail($sformatf("delayed sample taken from unwritten word %0d", dut.memory_address));
                end
                if (comp_valid) begin
                    results++;
                    if (n < 0)
                        fail("result before the first sample");
                    else
                        $fdisplay(log_file, "%0d %0d %0d %0d %0d %0d", n, comp, gain_status, ev_limiting,
                                  ev_clip, c - valid_at);
                end else if (ev_limiting || ev_clip) begin
                    fail("event without a result");
                end

                tick          = (c == PERIOD - 1);
                mpx_valid     = (n >= 0) && (c == delay[n]);
                cfg_lookahead = tick ? lookahead[7:0] : $urandom;
                if (mpx_valid)
                    valid_at = c;
                if (n >= 0 && c >= delay[n]) begin
                    audio_c = audio[n];
                    field_c = field[n];
                end else begin
                    audio_c = $urandom;
                    field_c = $urandom;
                end
            end
            if (p > 0 && results != 1)
                fail($sformatf("%0d results for sample %0d", results, p - 1));
        end

        $fclose(log_file);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("tb_limiter: %0d samples", count);
        $finish;
    end

endmodule

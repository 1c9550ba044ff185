// Multiplex testbench: one sample per 200-cycle period, inputs valid only where the interface promises

`timescale 1ns / 1ps

module tb_multiplex;

    localparam int PERIOD = 200;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               tick = 1'b0;
    logic               audio_valid = 1'b0;
    logic signed [15:0] left16 = 16'sd0;
    logic signed [15:0] right16 = 16'sd0;
    logic signed [1:0]  symbol = 2'sd0;
    logic               cfg_stereo = 1'b0;
    logic [15:0]        cfg_audio_gain = 16'd0;
    logic [11:0]        cfg_pilot_level = 12'd0;
    logic [11:0]        cfg_rds_level = 12'd0;
    logic               cfg_rds_enable = 1'b0;
    logic signed [15:0] audio_c;
    logic signed [15:0] field_c;
    logic               mpx_valid;

    always #3.6169 clk = ~clk;

    tullow_multiplex dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .tick            (tick),
        .audio_valid     (audio_valid),
        .left16          (left16),
        .right16         (right16),
        .symbol          (symbol),
        .cfg_stereo      (cfg_stereo),
        .cfg_audio_gain  (cfg_audio_gain),
        .cfg_pilot_level (cfg_pilot_level),
        .cfg_rds_level   (cfg_rds_level),
        .cfg_rds_enable  (cfg_rds_enable),
        .audio_c         (audio_c),
        .field_c         (field_c),
        .mpx_valid       (mpx_valid)
    );

    int left [];
    int right [];
    int sym [];
    int stereo [];
    int gain [];
    int pilot [];
    int rds [];
    int rds_enable [];
    int delay [];
    int count;

    task automatic read_stimulus(input string path);
        int file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(file, "%d", count) != 1)
            $fatal(1, "bad header in %s", path);
        left       = new[count];
        right      = new[count];
        sym        = new[count];
        stereo     = new[count];
        gain       = new[count];
        pilot      = new[count];
        rds        = new[count];
        rds_enable = new[count];
        delay      = new[count];
        for (int i = 0; i < count; i++)
            if ($fscanf(file, "%d %d %d %d %d %d %d %d %d", left[i], right[i], sym[i], stereo[i], gain[i],
                        pilot[i], rds[i], rds_enable[i], delay[i]) != 9)
                $fatal(1, "bad line %0d in %s", i + 2, path);
        $fclose(file);
    endtask

    int errors;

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

        // Period p ends with the tick that starts sample p, and sample p - 1
        // is computed during it. Inputs that the unit must not use carry noise.
        for (int p = 0; p <= count; p++) begin
            results = 0;
            for (int c = 0; c < PERIOD; c++) begin
                int n;

                n = p - 1;
                @(negedge clk);
                if (mpx_valid) begin
                    results++;
                    if (n < 0)
                        fail("result before the first sample");
                    else
                        $fdisplay(log_file, "%0d %0d %0d %0d", n, audio_c, field_c, c);
                end

                tick            = (c == PERIOD - 1);
                audio_valid     = (n >= 0) && (c == delay[n]);
                left16          = $urandom;
                right16         = $urandom;
                symbol          = $urandom;
                cfg_stereo      = $urandom;
                cfg_audio_gain  = $urandom;
                cfg_pilot_level = $urandom;
                cfg_rds_level   = $urandom;
                cfg_rds_enable  = $urandom;
                if (audio_valid) begin
                    left16  = left[n];
                    right16 = right[n];
                end
                if (n >= 0 && c >= 8)
                    symbol = sym[n];
                if (tick && p < count) begin
                    cfg_stereo      = stereo[p];
                    cfg_audio_gain  = gain[p];
                    cfg_pilot_level = pilot[p];
                    cfg_rds_level   = rds[p];
                    cfg_rds_enable  = rds_enable[p];
                end
            end
            if (p > 0 && results != 1)
                fail($sformatf("%0d results for sample %0d", results, p - 1));
        end

        $fclose(log_file);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("tb_multiplex: %0d samples", count);
        $finish;
    end

endmodule

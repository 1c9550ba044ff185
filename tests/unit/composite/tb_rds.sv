// RDS encoder testbench: drives groups and ticks from a plan and logs what the encoder does

`timescale 1ns / 1ps

module tb_rds;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        tick = 1'b0;
    logic        cfg_rds_enable = 1'b0;
    logic        group_valid = 1'b0;
    logic [63:0] group_data = 64'd0;
    logic        group_ready;
    logic signed [1:0] symbol;
    logic [6:0]  rds_level;
    logic        ev_overflow;
    logic        ev_underrun;

    always #3.6169 clk = ~clk;

    tullow_rds dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .tick           (tick),
        .cfg_rds_enable (cfg_rds_enable),
        .group_valid    (group_valid),
        .group_data     (group_data),
        .group_ready    (group_ready),
        .symbol         (symbol),
        .rds_level      (rds_level),
        .ev_overflow    (ev_overflow),
        .ev_underrun    (ev_underrun)
    );

    // Plan
    int          log_file;
    int          group_count;
    int          preload;
    int          samples;
    int          enable;
    int          delays [];
    logic [63:0] words [];

    task automatic read_plan(input string path);
        int plan_file = $fopen(path, "r");
        if (plan_file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(plan_file, "%d %d %d %d", group_count, preload, samples, enable) != 4)
            $fatal(1, "bad plan header in %s", path);
        delays = new[group_count];
        words  = new[group_count];
        for (int i = 0; i < group_count; i++)
            if ($fscanf(plan_file, "%d %h", delays[i], words[i]) != 2)
                $fatal(1, "bad plan line %0d in %s", i + 2, path);
        $fclose(plan_file);
    endtask

    // One cycle: observe the state left by the last edge, drive this cycle,
    // then log what the coming edge takes.
    int  ticks_done;
    int  accepted;
    int  next_group;
    int  wait_count;
    int  wait_cycles;
    int  max_wait;
    int  countdown;
    int  collisions;
    int  errors;
    bit  ticking;
    bit  written [256];
    bit  pushing;

    task automatic fail(input string message);
        errors++;
        $display("ERROR t=%0t: %s", $time, message);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    task automatic cycle();
        bit read_next;

        @(negedge clk);

        if (ev_overflow)
            $fdisplay(log_file, "O %0d", accepted - 1);
        if (ev_underrun)
            $fdisplay(log_file, "U %0d", ticks_done - 1);
        if (dut.read_request && dut.writing)
            collisions++;
        if (dut.u_buffer.enable) begin
            if (dut.u_buffer.write)
                written[dut.u_buffer.address] = 1'b1;
            else if (!written[dut.u_buffer.address])
                fail($sformatf("read of unwritten word %0d", dut.u_buffer.address));
        end

        // Tick every 4 to 9 cycles once the preload is in
        tick = 1'b0;
        if (ticking) begin
            if (countdown == 0) begin
                tick      = 1'b1;
                countdown = $urandom_range(8, 3);
            end else begin
                countdown--;
            end
        end

        // Next group after its delay, or in a tick cycle that starts a block
        if (!pushing && next_group < group_count) begin
            if (delays[next_group] >= 0 && wait_count >= delays[next_group])
                pushing = 1'b1;
            wait_count++;
        end
        group_valid = pushing;
        group_data  = pushing ? words[next_group] : {$urandom, $urandom};
        #1;
        if (!pushing && next_group < group_count && delays[next_group] < 0) begin
            read_next = dut.bit_start && ((dut.continue_group && dut.block_end) || dut.start_group);
            if (read_next) begin
                pushing     = 1'b1;
                group_valid = 1'b1;
                group_data  = words[next_group];
                #1;
            end
        end

        if (group_valid) begin
            if (group_ready) begin
                $fdisplay(log_file, "A %0d %0d %016h", ticks_done, tick, group_data);
                accepted++;
                next_group++;
                pushing    = 1'b0;
                wait_count = 0;
                if (wait_cycles > max_wait)
                    max_wait = wait_cycles;
                wait_cycles = 0;
            end else begin
                wait_cycles++;
                if (wait_cycles > 4)
                    fail("group waits over four cycles");
            end
        end

        if (tick) begin
            $fdisplay(log_file, "S %0d %0d %0d", ticks_done, symbol, rds_level);
            ticks_done++;
        end
    endtask

    initial begin
        string plan_path;
        string log_path;
        int    seed;

        if (!$value$plusargs("plan=%s", plan_path) || !$value$plusargs("log=%s", log_path))
            $fatal(1, "usage: +plan=FILE +log=FILE [+seed=N]");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        read_plan(plan_path);
        log_file = $fopen(log_path, "w");
        if (log_file == 0)
            $fatal(1, "cannot open %s", log_path);

        cfg_rds_enable = enable[0];
        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;

        countdown = $urandom_range(8, 3);
        while (accepted < preload)
            cycle();
        ticking = 1'b1;
        while (ticks_done <= samples)
            cycle();
        repeat (12)
            cycle();

        $fdisplay(log_file, "C %0d", collisions);
        $fdisplay(log_file, "W %0d", max_wait);
        $fclose(log_file);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("tb_rds: %0d samples, %0d groups taken", ticks_done, accepted);
        $finish;
    end

endmodule

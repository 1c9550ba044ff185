// Phase unit bench: drives tick, carrier and the ramp end points, checks lane_phase every cycle

module tb_phase;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         tick = 1'b0;
    reg  [31:0] carrier = 32'd0;
    reg  [15:0] comp_start = 16'd0;
    reg  [15:0] comp_end = 16'd0;
    wire [71:0] lane_phase;

    tullow_phase dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .tick       (tick),
        .carrier    (carrier),
        .comp_start (comp_start),
        .comp_end   (comp_end),
        .lane_phase (lane_phase)
    );

    always #5 clk = ~clk;

    string  path;
    integer file;
    integer fields;
    integer cycle;
    integer errors;
    reg        next_tick;
    reg [31:0] next_carrier;
    reg [15:0] next_start;
    reg [15:0] next_end;
    reg [71:0] expected;

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "FAIL: no +vectors=FILE");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "FAIL: cannot open %s", path);
        errors = 0;
        cycle = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        while (!$feof(file)) begin
            fields = $fscanf(file, "%h %h %h %h %h\n", next_tick, next_carrier, next_start, next_end, expected);
            if (fields != 5) begin
                if ($feof(file) && fields <= 0)
                    break;
                $fatal(1, "FAIL: %s line %0d does not parse", path, cycle + 1);
            end
            if (lane_phase !== expected) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("mismatch at t=%0d: lane_phase %h, expected %h", cycle, lane_phase, expected);
            end
            tick = next_tick;
            carrier = next_carrier;
            comp_start = next_start;
            comp_end = next_end;
            cycle = cycle + 1;
            @(negedge clk);
        end
        $fclose(file);
        if (cycle < 1000)
            $fatal(1, "FAIL: only %0d cycles in %s", cycle, path);
        if (errors != 0)
            $fatal(1, "FAIL: phase unit, %0d mismatches in %0d cycles of %s", errors, cycle, path);
        $display("PASS: phase unit, %0d cycles of %s", cycle, path);
        $finish;
    end

endmodule

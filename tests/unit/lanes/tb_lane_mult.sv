// Level multiply bench: drives a sine and a level word a cycle and checks every lane word

module tb_lane_mult;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [15:0] sine = 16'd0;
    reg  [15:0] level = 16'd0;
    wire [15:0] lane;

    tullow_lane_mult dut (
        .clk   (clk),
        .rst_n (rst_n),
        .sine  (sine),
        .level (level),
        .lane  (lane)
    );

    always #5 clk = ~clk;

    string  path;
    integer file;
    integer fields;
    integer cycle;
    integer errors;
    reg [15:0] next_sine;
    reg [15:0] next_level;
    reg [15:0] expected;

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
            fields = $fscanf(file, "%h %h %h\n", next_sine, next_level, expected);
            if (fields != 3) begin
                if ($feof(file) && fields <= 0)
                    break;
                $fatal(1, "FAIL: %s line %0d does not parse", path, cycle + 1);
            end
            if (lane !== expected) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("mismatch at t=%0d: lane %h, expected %h", cycle, lane, expected);
            end
            sine = next_sine;
            level = next_level;
            cycle = cycle + 1;
            @(negedge clk);
        end
        $fclose(file);
        if (cycle < 1000)
            $fatal(1, "FAIL: only %0d cycles in %s", cycle, path);
        if (errors != 0)
            $fatal(1, "FAIL: level multiply, %0d mismatches in %0d cycles", errors, cycle);
        $display("PASS: level multiply, %0d cycles", cycle);
        $finish;
    end

endmodule

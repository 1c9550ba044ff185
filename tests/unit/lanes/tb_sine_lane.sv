// Sine lane bench: drives one phase a cycle and checks every output word

module tb_sine_lane #(
    parameter SEGMENTS = 8
);

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [17:0] phase = 18'd0;
    wire [15:0] sine;

    tullow_sine_lane #(
        .SEGMENTS (SEGMENTS)
    ) dut (
        .clk   (clk),
        .rst_n (rst_n),
        .phase (phase),
        .sine  (sine)
    );

    always #5 clk = ~clk;

    string  path;
    integer file;
    integer fields;
    integer cycle;
    integer errors;
    reg [17:0] next_phase;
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
            fields = $fscanf(file, "%h %h\n", next_phase, expected);
            if (fields != 2) begin
                if ($feof(file) && fields <= 0)
                    break;
                $fatal(1, "FAIL: %s line %0d does not parse", path, cycle + 1);
            end
            if (sine !== expected) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("mismatch at t=%0d: sine %h, expected %h", cycle, sine, expected);
            end
            phase = next_phase;
            cycle = cycle + 1;
            @(negedge clk);
        end
        $fclose(file);
        if (cycle < 1000)
            $fatal(1, "FAIL: only %0d cycles in %s", cycle, path);
        if (errors != 0)
            $fatal(1, "FAIL: sine lane SEGMENTS=%0d, %0d mismatches in %0d cycles", SEGMENTS, errors, cycle);
        $display("PASS: sine lane SEGMENTS=%0d, %0d cycles of %s", SEGMENTS, cycle, path);
        $finish;
    end

endmodule

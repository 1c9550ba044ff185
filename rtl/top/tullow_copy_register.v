// Local copy of a register that drives a distant bank of gates.
// Each copy sits in its own instance, so that synthesis keeps the copies
// apart and placement can put each one beside the bank that it drives.

module tullow_copy_register #(
    parameter WIDTH = 1
) (
    input                  clk,
    input                  rst_n,
    input      [WIDTH-1:0] d,
    output reg [WIDTH-1:0] q
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            q <= {WIDTH{1'b0}};
        else
            q <= d;
    end

endmodule

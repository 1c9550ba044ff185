// Three words to two in one full-adder level, the carry shifted up by one

module tullow_carry_save #(
    parameter WIDTH = 48
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

    assign sum   = a ^ b ^ c;
    assign carry = {majority[WIDTH-2:0], 1'b0};

    // The top carry leaves the word
    wire unused_carry = majority[WIDTH-1];

endmodule

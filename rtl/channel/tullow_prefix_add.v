// Kogge-Stone adder with a carry in.
// Synthesis keeps this depth, where a plain "+" is remapped into a ripple
// carry that misses the clock.

module tullow_prefix_add #(
    parameter WIDTH = 48
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum
);

    reg [WIDTH-1:0] generated;
    reg [WIDTH-1:0] propagated;
    reg [WIDTH-1:0] next_generated;
    reg [WIDTH-1:0] next_propagated;
    integer         span;
    integer         index;

    always @(*) begin
        generated     = a & b;
        propagated    = a ^ b;
        generated[0]  = generated[0] | (propagated[0] & carry_in);
        for (span = 1; span < WIDTH; span = span * 2) begin
            next_generated  = generated;
            next_propagated = propagated;
            for (index = span; index < WIDTH; index = index + 1) begin
                next_generated[index]  = generated[index] | (propagated[index] & generated[index - span]);
                next_propagated[index] = propagated[index] & propagated[index - span];
            end
            generated  = next_generated;
            propagated = next_propagated;
        end
    end

    assign sum = a ^ b ^ {generated[WIDTH-2:0], carry_in};

endmodule

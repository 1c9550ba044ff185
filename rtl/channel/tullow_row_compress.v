// Nine 48-bit rows of a Booth multiply to two in four carry-save levels

module tullow_row_compress (
    input  [431:0] rows,
    output [47:0]  sum,
    output [47:0]  carry
);

    wire [47:0] sum_a, carry_a, sum_b, carry_b, sum_c, carry_c;
    wire [47:0] sum_d, carry_d, sum_e, carry_e, sum_f, carry_f;

    // Level 1
    tullow_carry_save u_level_a (.a(rows[47:0]),    .b(rows[95:48]),  .c(rows[143:96]),  .sum(sum_a), .carry(carry_a));
    tullow_carry_save u_level_b (.a(rows[191:144]), .b(rows[239:192]), .c(rows[287:240]), .sum(sum_b), .carry(carry_b));
    tullow_carry_save u_level_c (.a(rows[335:288]), .b(rows[383:336]), .c(rows[431:384]), .sum(sum_c), .carry(carry_c));

    // Level 2
    tullow_carry_save u_level_d (.a(sum_a),   .b(carry_a), .c(sum_b),   .sum(sum_d), .carry(carry_d));
    tullow_carry_save u_level_e (.a(carry_b), .b(sum_c),   .c(carry_c), .sum(sum_e), .carry(carry_e));

    // Levels 3 and 4
    tullow_carry_save u_level_f (.a(sum_d), .b(carry_d), .c(sum_e),   .sum(sum_f), .carry(carry_f));
    tullow_carry_save u_level_g (.a(sum_f), .b(carry_f), .c(carry_e), .sum(sum),   .carry(carry));

endmodule

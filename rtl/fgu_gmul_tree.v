// ============================================================================
// fgu_gmul_tree.v   Nine-input carry-save adder tree
// ============================================================================

module fgu_gmul_tree #(
    parameter WIDTH = 24
) (
    input  [WIDTH-1:0] in0,
    input  [WIDTH-1:0] in1,
    input  [WIDTH-1:0] in2,
    input  [WIDTH-1:0] in3,
    input  [WIDTH-1:0] in4,
    input  [WIDTH-1:0] in5,
    input  [WIDTH-1:0] in6,
    input  [WIDTH-1:0] in7,
    input  [WIDTH-1:0] in8,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    // Level 1, nine to six
    wire [WIDTH-1:0] sum_1a   = in0 ^ in1 ^ in2;
    wire [WIDTH-1:0] sum_1b   = in3 ^ in4 ^ in5;
    wire [WIDTH-1:0] sum_1c   = in6 ^ in7 ^ in8;
    wire [WIDTH-1:0] major_1a = (in0 & in1) | (in0 & in2) | (in1 & in2);
    wire [WIDTH-1:0] major_1b = (in3 & in4) | (in3 & in5) | (in4 & in5);
    wire [WIDTH-1:0] major_1c = (in6 & in7) | (in6 & in8) | (in7 & in8);
    wire [WIDTH-1:0] carry_1a = {major_1a[WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] carry_1b = {major_1b[WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] carry_1c = {major_1c[WIDTH-2:0], 1'b0};

    // Level 2, six to four
    wire [WIDTH-1:0] sum_2a   = sum_1a ^ carry_1a ^ sum_1b;
    wire [WIDTH-1:0] sum_2b   = carry_1b ^ sum_1c ^ carry_1c;
    wire [WIDTH-1:0] major_2a = (sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b);
    wire [WIDTH-1:0] major_2b = (carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c);
    wire [WIDTH-1:0] carry_2a = {major_2a[WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] carry_2b = {major_2b[WIDTH-2:0], 1'b0};

    // Level 3, four to three
    wire [WIDTH-1:0] sum_3    = sum_2a ^ carry_2a ^ sum_2b;
    wire [WIDTH-1:0] major_3  = (sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b);
    wire [WIDTH-1:0] carry_3  = {major_3[WIDTH-2:0], 1'b0};

    // Level 4, three to two
    wire [WIDTH-1:0] major_4  = (sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b);

    assign sum   = sum_3 ^ carry_3 ^ carry_2b;
    assign carry = {major_4[WIDTH-2:0], 1'b0};

endmodule

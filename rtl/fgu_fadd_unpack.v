// ============================================================================
// fgu_fadd_unpack.v   Operand fields and class for the FP adder
// ============================================================================

module fgu_fadd_unpack (
    input  [63:0] value,
    input         double,
    output        sign,
    output [10:0] exponent,
    output [52:0] significand,
    output        zero,
    output        subnormal,
    output        infinity,
    output        nan,
    output        signaling
);

    wire [7:0]  single_exponent = value[30:23];
    wire [22:0] single_fraction = value[22:0];

    wire exponent_zero = double ? (value[62:52] == 11'd0) : (single_exponent == 8'd0);
    wire exponent_ones = double ? (&value[62:52])         : (&single_exponent);
    wire fraction_zero = double ? (value[51:0] == 52'd0)  : (single_fraction == 23'd0);
    wire quiet_bit     = double ? value[51]               : value[22];

    // Binary32 exponents are rebiased to the binary64 bias by bit mapping.
    // Zero maps to 0x380 and infinity to 0x47F, which keeps the order.
    wire [10:0] single_rebiased = {single_exponent[7], {3{~single_exponent[7]}}, single_exponent[6:0]};

    assign sign        = double ? value[63] : value[31];
    assign exponent    = double ? value[62:52] : single_rebiased;
    assign significand = {~exponent_zero, double ? value[51:0] : {single_fraction, 29'd0}};

    assign zero      = exponent_zero & fraction_zero;
    assign subnormal = exponent_zero & ~fraction_zero;
    assign infinity  = exponent_ones & fraction_zero;
    assign nan       = exponent_ones & ~fraction_zero;
    assign signaling = nan & ~quiet_bit;

endmodule

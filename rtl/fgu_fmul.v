// ============================================================================
// fgu_fmul.v   Binary32 and binary64 multiplier, radix-4 Booth
// ============================================================================

// Only x1_op[0] is read. The pipe receives FMULS (0x28) and FMULD (0x29)
// alone, and bit 0 tells them apart.
module fgu_fmul #(
    parameter PP_ROWS = 27
) (
    input         clk,
    input         rst,
    input         test_enable,
    input         gate_override,
    input         x1_valid,
    input  [5:0]  x1_op,
    input  [1:0]  x1_rm,
    input  [63:0] x1_a,
    input  [63:0] x1_b,
    output [63:0] result,
    output [4:0]  flags,
    output        unfinished
);

    // Result kinds
    localparam [1:0] KIND_NORMAL   = 2'd0;
    localparam [1:0] KIND_ZERO     = 2'd1;
    localparam [1:0] KIND_INFINITY = 2'd2;
    localparam [1:0] KIND_NAN      = 2'd3;

    // Rounding modes
    localparam [1:0] RM_NEAREST = 2'd0;
    localparam [1:0] RM_ZERO    = 2'd1;
    localparam [1:0] RM_PLUS    = 2'd2;
    localparam [1:0] RM_MINUS   = 2'd3;

    // Carry-save rows left at the end of X1. Radix 8 spends part of X1 on the
    // triple of the multiplicand, so it stops one tree level earlier.
    localparam X1_ROWS = (PP_ROWS == 18) ? 6 : 4;

    // ========================================================================
    // X1   unpack, classify, Booth rows, first tree levels
    // ========================================================================

    wire x1_double = x1_op[0];

    // Operand fields. The operand registers hold a binary32 operand already
    // moved to the top of the binary64 layout, exponent field zero-extended.
    wire        a_sign     = x1_a[63];
    wire        b_sign     = x1_b[63];
    wire [10:0] a_exponent = x1_a[62:52];
    wire [10:0] b_exponent = x1_b[62:52];
    wire [51:0] a_fraction = x1_a[51:0];
    wire [51:0] b_fraction = x1_b[51:0];

    wire [10:0] exponent_ones = x1_double ? 11'h7ff : 11'h0ff;
    wire [12:0] exponent_bias = x1_double ? 13'd1023 : 13'd127;

    // Operand classes
    wire a_exponent_zero = (a_exponent == 11'd0);
    wire b_exponent_zero = (b_exponent == 11'd0);
    wire a_exponent_ones = (a_exponent == exponent_ones);
    wire b_exponent_ones = (b_exponent == exponent_ones);
    wire a_fraction_zero = (a_fraction == 52'd0);
    wire b_fraction_zero = (b_fraction == 52'd0);

    wire a_zero      = a_exponent_zero & a_fraction_zero;
    wire b_zero      = b_exponent_zero & b_fraction_zero;
    wire a_subnormal = a_exponent_zero & ~a_fraction_zero;
    wire b_subnormal = b_exponent_zero & ~b_fraction_zero;
    wire a_infinity  = a_exponent_ones & a_fraction_zero;
    wire b_infinity  = b_exponent_ones & b_fraction_zero;
    wire a_nan       = a_exponent_ones & ~a_fraction_zero;
    wire b_nan       = b_exponent_ones & ~b_fraction_zero;
    wire a_signaling = a_nan & ~a_fraction[51];
    wire b_signaling = b_nan & ~b_fraction[51];

    // Special results
    wire zero_times_infinity = (a_zero & b_infinity) | (a_infinity & b_zero);
    wire x1_nan              = a_nan | b_nan | zero_times_infinity;
    wire x1_invalid          = a_signaling | b_signaling | zero_times_infinity;
    wire x1_subnormal        = a_subnormal | b_subnormal;
    wire x1_sign             = a_sign ^ b_sign;

    wire [1:0] x1_kind = x1_nan                   ? KIND_NAN
                       : (a_infinity | b_infinity) ? KIND_INFINITY
                       : (a_zero | b_zero)         ? KIND_ZERO
                       :                             KIND_NORMAL;

    // Biased exponent of the product before normalization
    wire [12:0] x1_exponent = {2'b00, a_exponent} + {2'b00, b_exponent} - exponent_bias;

    // The hidden bit is tied high. Zero and subnormal operands never use the
    // product, so the exponent field need not be decoded on this path.
    wire [PP_ROWS*106-1:0] x1_pp_rows;
    wire [X1_ROWS*106-1:0] x1_pp_sum;

    fgu_fmul_booth #(.PP_ROWS(PP_ROWS)) u_booth (
        .multiplicand ({1'b1, a_fraction}),
        .multiplier   ({1'b1, b_fraction}),
        .rows         (x1_pp_rows)
    );

    fgu_fmul_tree #(.ROWS_IN(PP_ROWS), .ROWS_OUT(X1_ROWS), .WIDTH(106)) u_x1_tree (
        .rows_in  (x1_pp_rows),
        .rows_out (x1_pp_sum)
    );

    // ========================================================================
    // X2 registers
    // ========================================================================

    wire x2_clk;

    fgu_clock_gate u_x2_gate (
        .clk         (clk),
        .enable      (x1_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (x2_clk)
    );

    reg                    fm_x2_valid;
    reg [X1_ROWS*106-1:0]  fm_x2_pp_sum;
    reg [12:0]             fm_x2_exponent;
    reg [1:0]              fm_x2_kind;
    reg [1:0]              fm_x2_rm;
    reg                    fm_x2_double;
    reg                    fm_x2_sign;
    reg                    fm_x2_invalid;
    reg                    fm_x2_subnormal;

    always @(posedge x2_clk) begin
        fm_x2_pp_sum    <= x1_pp_sum;
        fm_x2_exponent  <= x1_exponent;
        fm_x2_kind      <= x1_kind;
        fm_x2_rm        <= x1_rm;
        fm_x2_double    <= x1_double;
        fm_x2_sign      <= x1_sign;
        fm_x2_invalid   <= x1_invalid;
        fm_x2_subnormal <= x1_subnormal;
    end

    // ========================================================================
    // X2   last tree levels, product adder, low sticky
    // ========================================================================

    wire [211:0] x2_pair;
    wire [105:0] x2_product;

    fgu_fmul_tree #(.ROWS_IN(X1_ROWS), .ROWS_OUT(2), .WIDTH(106)) u_x2_tree (
        .rows_in  (fm_x2_pp_sum),
        .rows_out (x2_pair)
    );

    fgu_fmul_adder #(.WIDTH(106)) u_product_adder (
        .a         (x2_pair[105:0]),
        .b         (x2_pair[211:106]),
        .carry_in  (1'b0),
        .sum       (x2_product),
        .carry_out ()
    );

    // Bits below the binary64 guard position for either normalization
    wire x2_sticky = |x2_product[50:0];

    // ========================================================================
    // X3 registers
    // ========================================================================

    wire x3_clk;

    fgu_clock_gate u_x3_gate (
        .clk         (clk),
        .enable      (fm_x2_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (x3_clk)
    );

    reg          fm_x3_valid;
    reg [105:51] fm_x3_product;
    reg          fm_x3_sticky;
    reg [12:0]   fm_x3_exponent;
    reg [1:0]    fm_x3_kind;
    reg [1:0]    fm_x3_rm;
    reg          fm_x3_double;
    reg          fm_x3_sign;
    reg          fm_x3_invalid;
    reg          fm_x3_subnormal;

    always @(posedge x3_clk) begin
        fm_x3_product   <= x2_product[105:51];
        fm_x3_sticky    <= x2_sticky;
        fm_x3_exponent  <= fm_x2_exponent;
        fm_x3_kind      <= fm_x2_kind;
        fm_x3_rm        <= fm_x2_rm;
        fm_x3_double    <= fm_x2_double;
        fm_x3_sign      <= fm_x2_sign;
        fm_x3_invalid   <= fm_x2_invalid;
        fm_x3_subnormal <= fm_x2_subnormal;
    end

    // ========================================================================
    // X3   normalize, round bits, incremented significand, exponent checks
    // ========================================================================

    wire x3_shift = fm_x3_product[105];

    // Normalized significand. The low 29 bits of a binary32 significand are
    // set to ones so that the increment below carries into its last place.
    wire [52:0] x3_double_significand = x3_shift ? fm_x3_product[105:53] : fm_x3_product[104:52];
    wire [23:0] x3_single_significand = x3_shift ? fm_x3_product[105:82] : fm_x3_product[104:81];
    wire [52:0] x3_significand        = fm_x3_double ? x3_double_significand : {x3_single_significand, 29'h1fffffff};

    // Guard and sticky bits
    wire x3_double_guard  = x3_shift ? fm_x3_product[52] : fm_x3_product[51];
    wire x3_double_sticky = (x3_shift & fm_x3_product[51]) | fm_x3_sticky;
    wire x3_single_guard  = x3_shift ? fm_x3_product[81] : fm_x3_product[80];
    wire x3_single_sticky = (x3_shift & fm_x3_product[80]) | (|fm_x3_product[79:51]) | fm_x3_sticky;

    wire x3_guard  = fm_x3_double ? x3_double_guard : x3_single_guard;
    wire x3_sticky = fm_x3_double ? x3_double_sticky : x3_single_sticky;
    wire x3_lsb    = fm_x3_double ? x3_significand[0] : x3_significand[29];

    // Significand plus one unit in the last place
    wire [52:0] x3_significand_up;
    wire        x3_carry;

    fgu_fmul_adder #(.WIDTH(53)) u_round_incrementer (
        .a         (x3_significand),
        .b         (53'd0),
        .carry_in  (1'b1),
        .sum       (x3_significand_up),
        .carry_out (x3_carry)
    );

    // Exponent after normalization
    wire [12:0] x3_exponent    = fm_x3_exponent + {12'd0, x3_shift};
    wire [12:0] exponent_limit = fm_x3_double ? 13'd2047 : 13'd255;
    wire        x3_positive    = ~x3_exponent[12];

    // A biased exponent of zero or less means the exact product is below
    // 2^emin. Overflow is checked for both outcomes of the rounding carry.
    wire x3_tiny           = ~x3_positive | (x3_exponent == 13'd0);
    wire x3_overflow       = x3_positive & (x3_exponent >= exponent_limit);
    wire x3_overflow_carry = x3_positive & (x3_exponent >= exponent_limit - 13'd1);

    // ========================================================================
    // X4 registers
    // ========================================================================

    wire x4_clk;

    fgu_clock_gate u_x4_gate (
        .clk         (clk),
        .enable      (fm_x3_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (x4_clk)
    );

    reg [51:0] fm_x4_fraction;
    reg [51:0] fm_x4_fraction_up;
    reg        fm_x4_carry;
    reg        fm_x4_lsb;
    reg        fm_x4_guard;
    reg        fm_x4_sticky;
    reg [10:0] fm_x4_exponent;
    reg        fm_x4_tiny;
    reg        fm_x4_overflow;
    reg        fm_x4_overflow_carry;
    reg [1:0]  fm_x4_kind;
    reg [1:0]  fm_x4_rm;
    reg        fm_x4_double;
    reg        fm_x4_sign;
    reg        fm_x4_invalid;
    reg        fm_x4_subnormal;

    always @(posedge x4_clk) begin
        fm_x4_fraction       <= x3_significand[51:0];
        fm_x4_fraction_up    <= x3_significand_up[51:0];
        fm_x4_carry          <= x3_carry;
        fm_x4_lsb            <= x3_lsb;
        fm_x4_guard          <= x3_guard;
        fm_x4_sticky         <= x3_sticky;
        fm_x4_exponent       <= x3_exponent[10:0];
        fm_x4_tiny           <= x3_tiny;
        fm_x4_overflow       <= x3_overflow;
        fm_x4_overflow_carry <= x3_overflow_carry;
        fm_x4_kind           <= fm_x3_kind;
        fm_x4_rm             <= fm_x3_rm;
        fm_x4_double         <= fm_x3_double;
        fm_x4_sign           <= fm_x3_sign;
        fm_x4_invalid        <= fm_x3_invalid;
        fm_x4_subnormal      <= fm_x3_subnormal;
    end

    // ========================================================================
    // Valid bits
    // ========================================================================

    always @(posedge clk) begin
        if (rst) begin
            fm_x2_valid <= 1'b0;
            fm_x3_valid <= 1'b0;
        end else begin
            fm_x2_valid <= x1_valid;
            fm_x3_valid <= fm_x2_valid;
        end
    end

    // ========================================================================
    // X4   round, overflow, special results, flags
    // ========================================================================

    // Rounding decision
    wire inexact = fm_x4_guard | fm_x4_sticky;

    reg round_up;

    always @(*) begin
        case (fm_x4_rm)
            RM_NEAREST: round_up = fm_x4_guard & (fm_x4_sticky | fm_x4_lsb);
            RM_ZERO:    round_up = 1'b0;
            RM_PLUS:    round_up = ~fm_x4_sign & inexact;
            default:    round_up = fm_x4_sign & inexact;
        endcase
    end

    // Rounded fraction and exponent
    wire [51:0] fraction       = round_up ? fm_x4_fraction_up : fm_x4_fraction;
    wire        exponent_carry = round_up & fm_x4_carry;
    wire [10:0] exponent_up    = fm_x4_exponent + 11'd1;
    wire [10:0] exponent       = exponent_carry ? exponent_up : fm_x4_exponent;
    wire        overflow       = exponent_carry ? fm_x4_overflow_carry : fm_x4_overflow;

    wire overflow_to_infinity = (fm_x4_rm == RM_NEAREST)
                              | ((fm_x4_rm == RM_PLUS) & ~fm_x4_sign)
                              | ((fm_x4_rm == RM_MINUS) & fm_x4_sign);

    // Binary64 result
    reg [63:0] double_result;

    always @(*) begin
        case (fm_x4_kind)
            KIND_ZERO:     double_result = {fm_x4_sign, 63'd0};
            KIND_INFINITY: double_result = {fm_x4_sign, 11'h7ff, 52'd0};
            KIND_NAN:      double_result = 64'h7ff8000000000000;
            default: begin
                if (~overflow)
                    double_result = {fm_x4_sign, exponent, fraction};
                else if (overflow_to_infinity)
                    double_result = {fm_x4_sign, 11'h7ff, 52'd0};
                else
                    double_result = {fm_x4_sign, 11'h7fe, {52{1'b1}}};
            end
        endcase
    end

    // Binary32 result
    reg [31:0] single_result;

    always @(*) begin
        case (fm_x4_kind)
            KIND_ZERO:     single_result = {fm_x4_sign, 31'd0};
            KIND_INFINITY: single_result = {fm_x4_sign, 8'hff, 23'd0};
            KIND_NAN:      single_result = 32'h7fc00000;
            default: begin
                if (~overflow)
                    single_result = {fm_x4_sign, exponent[7:0], fraction[51:29]};
                else if (overflow_to_infinity)
                    single_result = {fm_x4_sign, 8'hff, 23'd0};
                else
                    single_result = {fm_x4_sign, 8'hfe, {23{1'b1}}};
            end
        endcase
    end

    assign result = fm_x4_double ? double_result : {32'd0, single_result};

    // Trap and flags {nv, of, uf, dz, nx}
    wire normal = (fm_x4_kind == KIND_NORMAL);

    assign unfinished = fm_x4_subnormal | (normal & fm_x4_tiny);

    wire flag_invalid  = fm_x4_invalid;
    wire flag_overflow = normal & overflow;
    wire flag_inexact  = normal & (inexact | overflow);

    assign flags = unfinished ? 5'd0 : {flag_invalid, flag_overflow, 2'b00, flag_inexact};

endmodule

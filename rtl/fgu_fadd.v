// ============================================================================
// fgu_fadd.v   FP add pipe with compare and conversions
// ============================================================================

module fgu_fadd (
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
    output [1:0]  fcc,
    output        unfinished,
    output        writes_rd
);

    // The significand datapath is a 68-bit frame. Bit 67 takes the carry of
    // an addition, and the larger operand's leading one is placed at bit 66.
    // An integer occupies bits 66:3 (bit 3 has weight 1), and bit 0 collects
    // the sticky bit of the alignment shift.

    localparam [10:0] INTEGER_EXPONENT = 11'd1086;   // 2^63 at frame bit 66

    // ========================================================================
    // Stage valid bits
    // ========================================================================
    reg fa_x2_valid;
    reg fa_x3_valid;

    always @(posedge clk) begin
        if (rst) begin
            fa_x2_valid <= 1'b0;
            fa_x3_valid <= 1'b0;
        end else begin
            fa_x2_valid <= x1_valid;
            fa_x3_valid <= fa_x2_valid;
        end
    end

    // ========================================================================
    // Clock gates
    // ========================================================================
    wire x2_gated_clk;
    wire x3_gated_clk;

    fgu_clock_gate u_x2_gate (
        .clk         (clk),
        .enable      (x1_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (x2_gated_clk)
    );

    fgu_clock_gate u_x3_gate (
        .clk         (clk),
        .enable      (fa_x2_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (x3_gated_clk)
    );

    // ========================================================================
    // X1: decode and unpack
    // ========================================================================
    wire op_addsub   = (x1_op[5:2] == 4'b1100);
    wire op_subtract = op_addsub & x1_op[1];
    wire op_compare  = (x1_op[5:1] == 5'b11010);
    wire op_convert  = (x1_op[5:1] == 5'b11011);
    wire op_from_int = (x1_op[5:1] == 5'b11100);
    wire op_to_int   = (x1_op[5:1] == 5'b11101);

    // Bit 0 selects binary64 for every FP source, and for every FP result
    // except FSTOD (0x36) and FDTOS (0x37), which convert.
    wire source_double = x1_op[0];
    wire to_single     = op_convert ? x1_op[0] : ~x1_op[0] & ~op_to_int;

    wire        a_sign;
    wire [10:0] a_exponent;
    wire [52:0] a_significand;
    wire        a_zero;
    wire        a_subnormal;
    wire        a_infinity;
    wire        a_nan;
    wire        a_signaling;

    fgu_fadd_unpack u_unpack_a (
        .value       (x1_a),
        .double      (source_double),
        .sign        (a_sign),
        .exponent    (a_exponent),
        .significand (a_significand),
        .zero        (a_zero),
        .subnormal   (a_subnormal),
        .infinity    (a_infinity),
        .nan         (a_nan),
        .signaling   (a_signaling)
    );

    wire        b_sign;
    wire [10:0] b_exponent;
    wire [52:0] b_significand;
    wire        b_zero;
    wire        b_subnormal;
    wire        b_infinity;
    wire        b_nan;
    wire        b_signaling;

    fgu_fadd_unpack u_unpack_b (
        .value       (x1_b),
        .double      (source_double),
        .sign        (b_sign),
        .exponent    (b_exponent),
        .significand (b_significand),
        .zero        (b_zero),
        .subnormal   (b_subnormal),
        .infinity    (b_infinity),
        .nan         (b_nan),
        .signaling   (b_signaling)
    );

    // ========================================================================
    // X1: magnitude compare and operand order
    // ========================================================================
    wire [62:0] a_magnitude = {a_exponent, a_significand[51:0]};
    wire [62:0] b_magnitude = {b_exponent, b_significand[51:0]};

    wire a_not_less;

    fgu_fadd_compare #(.WIDTH(63)) u_magnitude_compare (
        .a        (a_magnitude),
        .b        (b_magnitude),
        .not_less (a_not_less)
    );

    wire magnitude_equal = (a_magnitude == b_magnitude);

    // The larger magnitude goes to the big path, so a subtraction never
    // goes negative. Unary FP operands always take the big path.
    wire take_a = op_addsub & a_not_less;

    // The sign compare is formed in both formats ahead of the format
    // select, because it sets the operand inversion before the shifters.
    wire double_signs_differ = x1_a[63] ^ x1_b[63];
    wire single_signs_differ = x1_a[31] ^ x1_b[31];
    wire signs_differ        = source_double ? double_signs_differ : single_signs_differ;

    wire b_sign_effective   = b_sign ^ op_subtract;
    wire effective_subtract = op_addsub & (signs_differ ^ op_subtract);

    wire [10:0] big_exponent    = take_a ? a_exponent : b_exponent;
    wire [52:0] big_significand = take_a ? a_significand : b_significand;

    // ========================================================================
    // X1: exponent differences
    // ========================================================================
    // Both formats are subtracted from the raw fields and selected after,
    // so the source format select is off the shift amount path. The
    // binary32 rebias is a constant offset and cancels. The differences are
    // taken modulo the field width. A negative one belongs to the shifter
    // that is not selected, or to an integer conversion that is out of
    // range, so the subtractor carries stay off the shift amounts.
    wire [10:0] double_a_minus_b;
    wire [10:0] double_b_minus_a;
    wire [10:0] double_integer_shift;
    wire [7:0]  single_a_minus_b;
    wire [7:0]  single_b_minus_a;
    wire [7:0]  single_integer_shift;

    fgu_fadd_adder #(.WIDTH(11)) u_double_a_minus_b (
        .a         (x1_a[62:52]),
        .b         (~x1_b[62:52]),
        .carry_in  (1'b1),
        .sum       (double_a_minus_b),
        .carry_out ()
    );

    fgu_fadd_adder #(.WIDTH(11)) u_double_b_minus_a (
        .a         (x1_b[62:52]),
        .b         (~x1_a[62:52]),
        .carry_in  (1'b1),
        .sum       (double_b_minus_a),
        .carry_out ()
    );

    fgu_fadd_adder #(.WIDTH(11)) u_double_integer_shift (
        .a         (INTEGER_EXPONENT),
        .b         (~x1_b[62:52]),
        .carry_in  (1'b1),
        .sum       (double_integer_shift),
        .carry_out ()
    );

    fgu_fadd_adder #(.WIDTH(8)) u_single_a_minus_b (
        .a         (x1_a[30:23]),
        .b         (~x1_b[30:23]),
        .carry_in  (1'b1),
        .sum       (single_a_minus_b),
        .carry_out ()
    );

    fgu_fadd_adder #(.WIDTH(8)) u_single_b_minus_a (
        .a         (x1_b[30:23]),
        .b         (~x1_a[30:23]),
        .carry_in  (1'b1),
        .sum       (single_b_minus_a),
        .carry_out ()
    );

    // 190 places a binary32 value of 2^63 at frame bit 66.
    fgu_fadd_adder #(.WIDTH(8)) u_single_integer_shift (
        .a         (8'd190),
        .b         (~x1_b[30:23]),
        .carry_in  (1'b1),
        .sum       (single_integer_shift),
        .carry_out ()
    );

    // The shifters take the low seven bits of the distance. A distance of
    // 128 or more sets a far flag instead, and the select after the shift
    // replaces that shifter's output with its fill bits.
    wire select_double_ab  = op_addsub & source_double;
    wire select_double_int = op_to_int & source_double;
    wire select_single_ab  = op_addsub & ~source_double;
    wire select_single_int = op_to_int & ~source_double;

    wire [6:0] a_amount = source_double ? double_b_minus_a[6:0] : single_b_minus_a[6:0];
    wire       a_far    = source_double ? (|double_b_minus_a[10:7]) : single_b_minus_a[7];

    wire [6:0] b_amount = ({7{select_double_ab}}  & double_a_minus_b[6:0])
                        | ({7{select_double_int}} & double_integer_shift[6:0])
                        | ({7{select_single_ab}}  & single_a_minus_b[6:0])
                        | ({7{select_single_int}} & single_integer_shift[6:0]);

    wire b_far = (select_double_ab  & (|double_a_minus_b[10:7]))
               | (select_double_int & (|double_integer_shift[10:7]))
               | (select_single_ab  & single_a_minus_b[7])
               | (select_single_int & single_integer_shift[7]);

    // ========================================================================
    // X1: alignment shift
    // ========================================================================
    // Each operand has its own shifter, so neither waits for the operand
    // order. The smaller operand is selected after the shift. With equal
    // exponents both distances are zero. Integer to FP is a subtraction of
    // zero from the magnitude, which gives the exact leading-zero count.
    // FP to integer of a negative value feeds the ones' complement, and X3
    // completes the negation.
    wire subtract     = effective_subtract | op_from_int;
    wire invert_small = subtract | (op_to_int & b_sign);

    wire [52:0] b_shift_significand = b_significand & {53{op_addsub | op_to_int}};

    // The operands are inverted before the shift and the shift fills with
    // the inversion, which keeps the inverter off the shift amount path.
    wire [67:0] a_shift_input = {1'b0, a_significand, 14'd0}       ^ {68{invert_small}};
    wire [67:0] b_shift_input = {1'b0, b_shift_significand, 14'd0} ^ {68{invert_small}};

    wire [67:0] a_aligned = $signed(a_shift_input) >>> a_amount;
    wire [67:0] b_aligned = $signed(b_shift_input) >>> b_amount;

    // ========================================================================
    // X1: sticky bits
    // ========================================================================
    // Frame bit 0 of the smaller operand is the OR of every bit shifted to
    // it or below. It is set when the shift moves the lowest set bit of the
    // operand (frame bit 14 plus its trailing-zero count) to bit 0 or past
    // it. The counts are formed ahead of the shift, so the sticky bit is one
    // compare behind the shift amount and does not wait for the shifter.
    wire [52:0] a_reversed;
    wire [52:0] b_reversed;

    genvar position;
    generate
        for (position = 0; position < 53; position = position + 1) begin : reverse
            assign a_reversed[position] = a_significand[52-position];
            assign b_reversed[position] = b_significand[52-position];
        end
    endgenerate

    wire [6:0] a_trailing;
    wire [6:0] b_trailing;

    fgu_fadd_lzc u_a_trailing (
        .value ({a_reversed, 75'd0}),
        .count (a_trailing)
    );

    fgu_fadd_lzc u_b_trailing (
        .value ({b_reversed, 75'd0}),
        .count (b_trailing)
    );

    wire [6:0] a_lowest_one;
    wire [6:0] b_lowest_one;

    fgu_fadd_adder #(.WIDTH(7)) u_a_lowest_one (
        .a         (a_trailing),
        .b         (7'd14),
        .carry_in  (1'b0),
        .sum       (a_lowest_one),
        .carry_out ()
    );

    fgu_fadd_adder #(.WIDTH(7)) u_b_lowest_one (
        .a         (b_trailing),
        .b         (7'd14),
        .carry_in  (1'b0),
        .sum       (b_lowest_one),
        .carry_out ()
    );

    wire a_reaches_bottom;
    wire b_reaches_bottom;

    fgu_fadd_compare #(.WIDTH(7)) u_a_sticky_compare (
        .a        (a_amount),
        .b        (a_lowest_one),
        .not_less (a_reaches_bottom)
    );

    fgu_fadd_compare #(.WIDTH(7)) u_b_sticky_compare (
        .a        (b_amount),
        .b        (b_lowest_one),
        .not_less (b_reaches_bottom)
    );

    // Zero operands have no hidden bit and never set it.
    wire a_sticky = a_significand[52] & (a_far | a_reaches_bottom);
    wire b_sticky = b_shift_significand[52] & (b_far | b_reaches_bottom);

    // ========================================================================
    // X1: smaller operand select
    // ========================================================================
    // The select is written as AND-OR, because synthesis shares two
    // shifters behind a plain multiplexer, which puts the late compare in
    // front of the shift.
    wire select_a = op_addsub & ~a_not_less;
    wire select_b = ~select_a;

    wire select_far = (select_a & a_far) | (select_b & b_far);

    wire [67:1] small_aligned = ({67{select_a & ~a_far}} & a_aligned[67:1])
                              | ({67{select_b & ~b_far}} & b_aligned[67:1])
                              | {67{select_far & invert_small}};

    wire small_sticky = (select_a & a_sticky) | (select_b & b_sticky);

    wire [67:0] small_field = {small_aligned[67:1], small_sticky ^ invert_small};

    // ========================================================================
    // X1: integer magnitude
    // ========================================================================
    wire [63:0] integer_negated;

    fgu_fadd_adder #(.WIDTH(64)) u_integer_negate (
        .a         (~x1_b),
        .b         (64'd0),
        .carry_in  (1'b1),
        .sum       (integer_negated),
        .carry_out ()
    );

    wire [63:0] integer_magnitude = x1_b[63] ? integer_negated : x1_b;

    reg [63:0] big_field;

    always @(*) begin
        if (op_from_int)
            big_field = integer_magnitude;
        else if (op_to_int)
            big_field = 64'd0;
        else
            big_field = {big_significand, 11'd0};
    end

    wire [10:0] exponent = op_from_int ? INTEGER_EXPONENT : big_exponent;

    // ========================================================================
    // X1: special operands
    // ========================================================================
    wire infinity_clash = a_infinity & b_infinity & effective_subtract;
    wire exact_cancel   = effective_subtract & magnitude_equal;

    wire integer_overflow = (b_exponent > INTEGER_EXPONENT)
                          | ((b_exponent == INTEGER_EXPONENT) & ~(b_sign & (b_significand[51:0] == 52'd0)));

    wire special_nan = op_addsub ? (a_nan | b_nan | infinity_clash)
                     : op_convert & b_nan;

    wire special_infinity = op_addsub ? (~a_nan & ~b_nan & ~infinity_clash & (a_infinity | b_infinity))
                          : op_convert & b_infinity;

    wire special_zero = op_addsub  ? (~a_nan & ~b_nan & ~a_infinity & ~b_infinity & (exact_cancel | (a_zero & b_zero)))
                      : op_convert ? b_zero
                      : op_from_int & (x1_b == 64'd0);

    wire special_saturate = op_to_int & (b_nan | integer_overflow);

    reg result_sign;

    always @(*) begin
        if (exact_cancel)
            result_sign = (x1_rm == 2'd3);
        else if (take_a)
            result_sign = a_sign;
        else if (op_addsub)
            result_sign = b_sign_effective;
        else if (op_from_int)
            result_sign = x1_b[63];
        else if (op_to_int)
            result_sign = b_sign & ~b_nan;
        else
            result_sign = b_sign;
    end

    wire invalid = op_addsub  ? (a_signaling | b_signaling | infinity_clash)
                 : op_compare ? (a_signaling | b_signaling)
                 : op_convert ? b_signaling
                 : special_saturate;

    wire operand_subnormal = ((op_addsub | op_compare) & a_subnormal)
                           | (~op_from_int & b_subnormal);

    wire check_tiny = op_addsub | (op_convert & x1_op[0]);

    // ========================================================================
    // X1: compare
    // ========================================================================
    wire unordered     = a_nan | b_nan;
    wire compare_equal = (a_zero & b_zero) | ((a_sign == b_sign) & magnitude_equal);
    wire compare_less  = (a_sign & ~b_sign)
                       | (~a_sign & ~b_sign & ~a_not_less)
                       | (a_sign & b_sign & a_not_less & ~magnitude_equal);

    reg [1:0] compare_code;

    always @(*) begin
        if (unordered)
            compare_code = 2'd3;
        else if (compare_equal)
            compare_code = 2'd0;
        else if (compare_less)
            compare_code = 2'd1;
        else
            compare_code = 2'd2;
    end

    // ========================================================================
    // X2 registers
    // ========================================================================
    reg [63:0] fa_x2_big;
    reg [67:0] fa_x2_small;
    reg        fa_x2_subtract;
    reg [10:0] fa_x2_exp;
    reg        fa_x2_sign;
    reg [1:0]  fa_x2_rm;
    reg        fa_x2_to_single;
    reg        fa_x2_to_int;
    reg        fa_x2_compare;
    reg        fa_x2_check_tiny;
    reg        fa_x2_nan;
    reg        fa_x2_infinity;
    reg        fa_x2_zero;
    reg        fa_x2_saturate;
    reg        fa_x2_invalid;
    reg        fa_x2_subnormal;
    reg [1:0]  fa_x2_fcc;

    always @(posedge x2_gated_clk) begin
        fa_x2_big        <= big_field;
        fa_x2_small      <= small_field;
        fa_x2_subtract   <= subtract;
        fa_x2_exp        <= exponent;
        fa_x2_sign       <= result_sign;
        fa_x2_rm         <= x1_rm;
        fa_x2_to_single  <= to_single;
        fa_x2_to_int     <= op_to_int;
        fa_x2_compare    <= op_compare;
        fa_x2_check_tiny <= check_tiny;
        fa_x2_nan        <= special_nan;
        fa_x2_infinity   <= special_infinity;
        fa_x2_zero       <= special_zero;
        fa_x2_saturate   <= special_saturate;
        fa_x2_invalid    <= invalid;
        fa_x2_subnormal  <= operand_subnormal;
        fa_x2_fcc        <= compare_code;
    end

    // ========================================================================
    // X2: add and leading-zero anticipation
    // ========================================================================
    wire [67:0] big_frame = {1'b0, fa_x2_big, 3'd0};
    wire [67:0] sum;

    fgu_fadd_adder #(.WIDTH(68)) u_adder (
        .a         (big_frame),
        .b         (fa_x2_small),
        .carry_in  (fa_x2_subtract),
        .sum       (sum),
        .carry_out ()
    );

    // The indicator is exact or one position high for big >= small with
    // the subtrahend inverted and a carry in. Bit 67 is forced when no
    // normalization is wanted, which makes the count zero.
    wire [67:0] propagate = big_frame ^ fa_x2_small;
    wire [66:0] kill      = ~big_frame[66:0] & ~fa_x2_small[66:0];
    wire [67:0] indicator = (~propagate & ~{kill[66:0], 1'b0}) | {~fa_x2_subtract, 67'd0};

    wire [6:0] shift;

    fgu_fadd_lzc u_lzc (
        .value ({indicator, 60'd0}),
        .count (shift)
    );

    // ========================================================================
    // X2: normalize
    // ========================================================================
    // The stages run from the largest step down, because the high count
    // bits settle first in the counter tree.
    wire [67:0] shifted_64 = shift[6] ? {sum[3:0], 64'd0}        : sum;
    wire [67:0] shifted_32 = shift[5] ? {shifted_64[35:0], 32'd0} : shifted_64;
    wire [67:0] shifted_16 = shift[4] ? {shifted_32[51:0], 16'd0} : shifted_32;
    wire [67:0] shifted_8  = shift[3] ? {shifted_16[59:0], 8'd0}  : shifted_16;
    wire [67:0] shifted_4  = shift[2] ? {shifted_8[63:0], 4'd0}   : shifted_8;
    wire [67:0] shifted_2  = shift[1] ? {shifted_4[65:0], 2'd0}   : shifted_4;
    wire [67:0] shifted_1  = shift[0] ? {shifted_2[66:0], 1'd0}   : shifted_2;

    wire [12:0] exponent_low;

    fgu_fadd_adder #(.WIDTH(13)) u_exponent_adjust (
        .a         ({2'd0, fa_x2_exp}),
        .b         (~{6'd0, shift}),
        .carry_in  (1'b1),
        .sum       (exponent_low),
        .carry_out ()
    );

    // ========================================================================
    // X3 registers
    // ========================================================================
    reg [67:0] fa_x3_norm;
    reg [12:0] fa_x3_exp;
    reg        fa_x3_sign;
    reg [1:0]  fa_x3_rm;
    reg        fa_x3_to_single;
    reg        fa_x3_to_int;
    reg        fa_x3_compare;
    reg        fa_x3_check_tiny;
    reg        fa_x3_nan;
    reg        fa_x3_infinity;
    reg        fa_x3_zero;
    reg        fa_x3_saturate;
    reg        fa_x3_invalid;
    reg        fa_x3_subnormal;
    reg [1:0]  fa_x3_fcc;

    always @(posedge x3_gated_clk) begin
        fa_x3_norm       <= shifted_1;
        fa_x3_exp        <= exponent_low;
        fa_x3_sign       <= fa_x2_sign;
        fa_x3_rm         <= fa_x2_rm;
        fa_x3_to_single  <= fa_x2_to_single;
        fa_x3_to_int     <= fa_x2_to_int;
        fa_x3_compare    <= fa_x2_compare;
        fa_x3_check_tiny <= fa_x2_check_tiny;
        fa_x3_nan        <= fa_x2_nan;
        fa_x3_infinity   <= fa_x2_infinity;
        fa_x3_zero       <= fa_x2_zero;
        fa_x3_saturate   <= fa_x2_saturate;
        fa_x3_invalid    <= fa_x2_invalid;
        fa_x3_subnormal  <= fa_x2_subnormal;
        fa_x3_fcc        <= fa_x2_fcc;
    end

    // ========================================================================
    // X3: one-bit correction
    // ========================================================================
    // The leading one is at bit 67 or bit 66. Integer results are never
    // normalized and keep their place.
    wire top    = fa_x3_norm[67];
    wire to_fp  = ~fa_x3_to_int;
    wire negate = fa_x3_to_int & fa_x3_sign;

    wire [63:0] unrounded = (top | fa_x3_to_int) ? fa_x3_norm[66:3] : fa_x3_norm[65:2];

    // ========================================================================
    // X3: round
    // ========================================================================
    wire low_single = |fa_x3_norm[41:0];
    wire low_double = |fa_x3_norm[12:0];

    reg last_bit;
    reg guard_bit;
    reg sticky_bit;

    always @(*) begin
        if (fa_x3_to_int) begin
            last_bit   = fa_x3_norm[3] ^ negate;
            guard_bit  = fa_x3_norm[2] ^ negate;
            sticky_bit = (fa_x3_norm[1] ^ negate) | (fa_x3_norm[0] ^ negate);
        end else if (fa_x3_to_single) begin
            last_bit   = top ? fa_x3_norm[44] : fa_x3_norm[43];
            guard_bit  = top ? fa_x3_norm[43] : fa_x3_norm[42];
            sticky_bit = low_single | (top & fa_x3_norm[42]);
        end else begin
            last_bit   = top ? fa_x3_norm[15] : fa_x3_norm[14];
            guard_bit  = top ? fa_x3_norm[14] : fa_x3_norm[13];
            sticky_bit = low_double | (top & fa_x3_norm[13]);
        end
    end

    wire inexact = guard_bit | sticky_bit;

    reg round_up;

    always @(*) begin
        case (fa_x3_rm)
            2'd0:    round_up = guard_bit & (sticky_bit | last_bit);
            2'd1:    round_up = 1'b0;
            2'd2:    round_up = ~fa_x3_sign & inexact;
            default: round_up = fa_x3_sign & inexact;
        endcase
    end

    // The bits below the rounding place are filled with ones, so an
    // increment at bit 0 ripples up to the place, and they are cleared
    // afterwards. A negative integer adds the complement of the round
    // decision to its ones' complement.
    wire [63:0] round_mask = fa_x3_to_int    ? 64'd0
                           : fa_x3_to_single ? {23'd0, {41{1'b1}}}
                           :                   {52'd0, {12{1'b1}}};

    // Both rounding outcomes are built in full, and the round decision
    // picks one at the end, because it waits for the sticky bit.
    wire [63:0] incremented;

    fgu_fadd_adder #(.WIDTH(64)) u_round_increment (
        .a         (unrounded | round_mask),
        .b         (64'd0),
        .carry_in  (1'b1),
        .sum       (incremented),
        .carry_out ()
    );

    wire increment = round_up ^ negate;

    wire [63:0] significand_down = unrounded & ~round_mask;
    wire [63:0] significand_up   = incremented & ~round_mask;

    // The significand carries out exactly when every kept bit is one. The
    // test runs on the register, so the exponent does not wait for the
    // incrementer.
    wire ones_single = top ? (&fa_x3_norm[67:44]) : (&fa_x3_norm[66:43]);
    wire ones_double = top ? (&fa_x3_norm[67:15]) : (&fa_x3_norm[66:14]);

    wire significand_carry = fa_x3_to_single ? ones_single : ones_double;

    // ========================================================================
    // X3: exponent, overflow and tininess
    // ========================================================================
    wire [12:0] exponent_0 = fa_x3_exp;
    wire [12:0] exponent_1;
    wire [12:0] exponent_2;

    fgu_fadd_adder #(.WIDTH(13)) u_exponent_plus_1 (
        .a         (exponent_0),
        .b         (13'd0),
        .carry_in  (1'b1),
        .sum       (exponent_1),
        .carry_out ()
    );

    fgu_fadd_adder #(.WIDTH(13)) u_exponent_plus_2 (
        .a         (exponent_0),
        .b         (13'd1),
        .carry_in  (1'b1),
        .sum       (exponent_2),
        .carry_out ()
    );

    // Every range check compares exponent_0 with a constant, so none of
    // them waits for the increments. Binary32 limits are in binary64 bias.
    wire signed [12:0] exponent_signed = exponent_0;

    wire above_0 = fa_x3_to_single ? (exponent_signed > 13'sd1150) : (exponent_signed > 13'sd2046);
    wire above_1 = fa_x3_to_single ? (exponent_signed > 13'sd1149) : (exponent_signed > 13'sd2045);
    wire above_2 = fa_x3_to_single ? (exponent_signed > 13'sd1148) : (exponent_signed > 13'sd2044);
    wire below_0 = fa_x3_to_single ? (exponent_signed < 13'sd897)  : (exponent_signed < 13'sd1);
    wire below_1 = fa_x3_to_single ? (exponent_signed < 13'sd896)  : (exponent_signed < 13'sd0);

    wire [12:0] exponent_down = top ? exponent_1 : exponent_0;
    wire [12:0] exponent_up   = significand_carry ? (top ? exponent_2 : exponent_1) : exponent_down;

    wire above_down = top ? above_1 : above_0;
    wire above_up   = significand_carry ? (top ? above_2 : above_1) : above_down;

    wire special = fa_x3_compare | fa_x3_nan | fa_x3_infinity | fa_x3_zero | fa_x3_saturate;
    wire finite  = ~special;

    wire overflow = finite & to_fp & (increment ? above_up : above_down);
    wire tiny     = finite & fa_x3_check_tiny & (top ? below_1 : below_0);

    // ========================================================================
    // X3: result select
    // ========================================================================
    // Overflow gives infinity when the rounding mode moves away from zero
    // in the direction of the sign, and the largest finite value otherwise.
    wire overflow_to_infinity = (fa_x3_rm == 2'd0)
                              | ((fa_x3_rm == 2'd2) & ~fa_x3_sign)
                              | ((fa_x3_rm == 2'd3) & fa_x3_sign);

    wire [63:0] double_limit = overflow_to_infinity ? {fa_x3_sign, 11'h7FF, 52'd0}
                                                    : {fa_x3_sign, 11'h7FE, {52{1'b1}}};
    wire [63:0] single_limit = overflow_to_infinity ? {32'd0, fa_x3_sign, 8'hFF, 23'd0}
                                                    : {32'd0, fa_x3_sign, 8'hFE, {23{1'b1}}};
    wire [63:0] fp_limit     = fa_x3_to_single ? single_limit : double_limit;

    wire [63:0] double_down = {fa_x3_sign, exponent_down[10:0], significand_down[63:12]};
    wire [63:0] double_up   = {fa_x3_sign, exponent_up[10:0], significand_up[63:12]};
    wire [63:0] single_down = {32'd0, fa_x3_sign, ~exponent_down[7], exponent_down[6:0], significand_down[63:41]};
    wire [63:0] single_up   = {32'd0, fa_x3_sign, ~exponent_up[7], exponent_up[6:0], significand_up[63:41]};

    wire [63:0] word_down = fa_x3_to_int    ? significand_down
                          : above_down      ? fp_limit
                          : fa_x3_to_single ? single_down
                          :                   double_down;

    wire [63:0] word_up = fa_x3_to_int    ? significand_up
                        : above_up        ? fp_limit
                        : fa_x3_to_single ? single_up
                        :                   double_up;

    // Special results come straight from registers
    wire [63:0] double_nan  = 64'h7FF8_0000_0000_0000;
    wire [63:0] single_nan  = 64'h0000_0000_7FC0_0000;
    wire [63:0] double_inf  = {fa_x3_sign, 11'h7FF, 52'd0};
    wire [63:0] single_inf  = {32'd0, fa_x3_sign, 8'hFF, 23'd0};
    wire [63:0] signed_zero = fa_x3_to_single ? {32'd0, fa_x3_sign, 31'd0} : {fa_x3_sign, 63'd0};
    wire [63:0] saturated   = fa_x3_sign ? 64'h8000_0000_0000_0000 : 64'h7FFF_FFFF_FFFF_FFFF;

    wire [63:0] fp_nan      = fa_x3_to_single ? single_nan : double_nan;
    wire [63:0] fp_infinity = fa_x3_to_single ? single_inf : double_inf;

    wire [63:0] special_word = ({64{fa_x3_nan}}      & fp_nan)
                             | ({64{fa_x3_infinity}} & fp_infinity)
                             | ({64{fa_x3_zero}}     & signed_zero)
                             | ({64{fa_x3_saturate}} & saturated);

    wire select_up   = finite & increment;
    wire select_down = finite & ~increment;

    assign result = special_word
                  | ({64{select_up}}   & word_up)
                  | ({64{select_down}} & word_down);

    // ========================================================================
    // X3: status
    // ========================================================================
    wire trap     = fa_x3_subnormal | tiny;
    wire complete = fa_x3_valid & ~trap;

    wire flag_invalid  = fa_x3_invalid;
    wire flag_overflow = overflow;
    wire flag_inexact  = overflow | (finite & inexact);

    assign unfinished = fa_x3_valid & trap;
    assign flags      = complete ? {flag_invalid, flag_overflow, 2'b00, flag_inexact} : 5'd0;
    assign fcc        = (complete & fa_x3_compare) ? fa_x3_fcc : 2'd0;
    assign writes_rd  = fa_x3_valid & ~fa_x3_compare;

endmodule

// ============================================================================
// fgu_gmul.v   Graphics multiplier, FMUL8X16 and pixel distance
// ============================================================================

// x1_rm is unused because graphics operations ignore the rounding mode. It is
// kept so that every pipe has the same ports.
module fgu_gmul (
    input         clk,
    input         rst,
    input         test_enable,
    input         gate_override,
    input         x1_valid,
    input  [5:0]  x1_op,
    input  [1:0]  x1_rm,
    input  [63:0] x1_a,
    input  [63:0] x1_b,
    input  [63:0] x1_c,
    output [63:0] result,
    output [4:0]  flags,
    output        unfinished
);

    // ========================================================================
    // X1   partial products and carry-save trees
    // ========================================================================

    wire x1_pdist = (x1_op == 6'h21);

    // Each row is one multiplier bit times the signed 16-bit operand. The sign
    // bit of every row is inverted and the correction 2^23 + 2^15 is added as a
    // constant row, together with the rounding bit 2^7, so no row needs sign
    // extension. Everything is kept modulo 2^24, which holds the full product.
    localparam [23:0] MUL_CONSTANT = 24'h808080;

    wire [63:0] x1_mul_sum;
    wire [63:0] x1_mul_carry;
    wire [3:0]  x1_mul_cin;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [7:0]  pixel = x1_a[8*lane+7:8*lane];
            wire [15:0] scale = x1_b[16*lane+15:16*lane];

            wire [15:0] row [0:7];
            genvar bit_index;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_row
                assign row[bit_index] = {~(pixel[bit_index] & scale[15]), {15{pixel[bit_index]}} & scale[14:0]};
            end

            wire [23:0] tree_sum;
            wire [23:0] tree_carry;

            fgu_gmul_tree #(.WIDTH(24)) u_tree (
                .in0   ({8'd0, row[0]}),
                .in1   ({7'd0, row[1], 1'd0}),
                .in2   ({6'd0, row[2], 2'd0}),
                .in3   ({5'd0, row[3], 3'd0}),
                .in4   ({4'd0, row[4], 4'd0}),
                .in5   ({3'd0, row[5], 5'd0}),
                .in6   ({2'd0, row[6], 6'd0}),
                .in7   ({1'd0, row[7], 7'd0}),
                .in8   (MUL_CONSTANT),
                .sum   (tree_sum),
                .carry (tree_carry)
            );

            // Only bits 23:8 are kept, so the low byte is resolved here into one carry
            wire [7:0] low_byte;

            fgu_prefix_adder #(.WIDTH(8)) u_low_byte (
                .a         (tree_sum[7:0]),
                .b         (tree_carry[7:0]),
                .carry_in  (1'b0),
                .sum       (low_byte),
                .carry_out (x1_mul_cin[lane])
            );

            assign x1_mul_sum[16*lane+15:16*lane]   = tree_sum[23:8];
            assign x1_mul_carry[16*lane+15:16*lane] = tree_carry[23:8];
        end
    endgenerate

    // Absolute byte differences
    wire [7:0] distance [0:7];

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
            wire [7:0] byte_a = x1_a[8*byte_index+7:8*byte_index];
            wire [7:0] byte_b = x1_b[8*byte_index+7:8*byte_index];
            wire [7:0] a_minus_b;
            wire [7:0] b_minus_a;
            wire       a_not_below_b;

            fgu_prefix_adder #(.WIDTH(8)) u_a_minus_b (
                .a         (byte_a),
                .b         (~byte_b),
                .carry_in  (1'b1),
                .sum       (a_minus_b),
                .carry_out (a_not_below_b)
            );

            fgu_prefix_adder #(.WIDTH(8)) u_b_minus_a (
                .a         (byte_b),
                .b         (~byte_a),
                .carry_in  (1'b1),
                .sum       (b_minus_a),
                .carry_out ()
            );

            assign distance[byte_index] = a_not_below_b ? a_minus_b : b_minus_a;
        end
    endgenerate

    // The eight differences and the low accumulator bits sum to at most
    // 2047 + 8 * 255 = 4087, so both carry-save rows fit in 12 bits exactly.
    wire [11:0] x1_dist_sum;
    wire [11:0] x1_dist_carry;

    fgu_gmul_tree #(.WIDTH(12)) u_dist_tree (
        .in0   ({4'd0, distance[0]}),
        .in1   ({4'd0, distance[1]}),
        .in2   ({4'd0, distance[2]}),
        .in3   ({4'd0, distance[3]}),
        .in4   ({4'd0, distance[4]}),
        .in5   ({4'd0, distance[5]}),
        .in6   ({4'd0, distance[6]}),
        .in7   ({4'd0, distance[7]}),
        .in8   ({1'd0, x1_c[10:0]}),
        .sum   (x1_dist_sum),
        .carry (x1_dist_carry)
    );

    // ========================================================================
    // X2   carry-propagate adders
    // ========================================================================

    reg         gm_x2_valid;
    reg         gm_x2_pdist;
    reg  [63:0] gm_x2_mul_sum;
    reg  [63:0] gm_x2_mul_carry;
    reg  [3:0]  gm_x2_mul_cin;
    reg  [11:0] gm_x2_dist_sum;
    reg  [11:0] gm_x2_dist_carry;
    reg  [52:0] gm_x2_acc_high;

    wire gated_clk_x2;

    fgu_clock_gate u_gate_x2 (
        .clk         (clk),
        .enable      (x1_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (gated_clk_x2)
    );

    always @(posedge clk) begin
        if (rst)
            gm_x2_valid <= 1'b0;
        else
            gm_x2_valid <= x1_valid;
    end

    always @(posedge gated_clk_x2) begin
        gm_x2_pdist      <= x1_pdist;
        gm_x2_mul_sum    <= x1_mul_sum;
        gm_x2_mul_carry  <= x1_mul_carry;
        gm_x2_mul_cin    <= x1_mul_cin;
        gm_x2_dist_sum   <= x1_dist_sum;
        gm_x2_dist_carry <= x1_dist_carry;
        gm_x2_acc_high   <= x1_c[63:11];
    end

    // Rounded products
    wire [63:0] x2_product;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_round
            fgu_prefix_adder #(.WIDTH(16)) u_round (
                .a         (gm_x2_mul_sum[16*lane+15:16*lane]),
                .b         (gm_x2_mul_carry[16*lane+15:16*lane]),
                .carry_in  (gm_x2_mul_cin[lane]),
                .sum       (x2_product[16*lane+15:16*lane]),
                .carry_out ()
            );
        end
    endgenerate

    // Accumulator, upper bits by carry select
    wire [11:0] x2_dist_low;
    wire [52:0] x2_acc_plus1;

    fgu_prefix_adder #(.WIDTH(12)) u_dist_low (
        .a         (gm_x2_dist_sum),
        .b         (gm_x2_dist_carry),
        .carry_in  (1'b0),
        .sum       (x2_dist_low),
        .carry_out ()
    );

    fgu_prefix_adder #(.WIDTH(53)) u_acc_increment (
        .a         (gm_x2_acc_high),
        .b         (53'd0),
        .carry_in  (1'b1),
        .sum       (x2_acc_plus1),
        .carry_out ()
    );

    wire [52:0] x2_acc_upper = x2_dist_low[11] ? x2_acc_plus1 : gm_x2_acc_high;
    wire [63:0] x2_distance  = {x2_acc_upper, x2_dist_low[10:0]};

    // ========================================================================
    // X3   result register
    // ========================================================================

    reg  [63:0] gm_x3_result;

    wire gated_clk_x3;

    fgu_clock_gate u_gate_x3 (
        .clk         (clk),
        .enable      (gm_x2_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (gated_clk_x3)
    );

    always @(posedge gated_clk_x3) begin
        gm_x3_result <= gm_x2_pdist ? x2_distance : x2_product;
    end

    assign result     = gm_x3_result;
    assign flags      = 5'd0;
    assign unfinished = 1'b0;

endmodule

// ============================================================================
// fgu_gadd.v   Graphics adder, partitioned add, logicals, byte align
// ============================================================================

// The unit holds no register, so clk, rst, the gate inputs, x1_valid and
// x1_rm are unused. They are kept so that every pipe has the same ports.
module fgu_gadd (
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

    // ------------------------------------------------------------------------
    // Opcode decode
    // ------------------------------------------------------------------------

    wire op_add16  = (x1_op == 6'h01);
    wire op_add32  = (x1_op == 6'h02);
    wire op_sub16  = (x1_op == 6'h03);
    wire op_sub32  = (x1_op == 6'h04);
    wire op_and    = (x1_op == 6'h05);
    wire op_or     = (x1_op == 6'h06);
    wire op_xor    = (x1_op == 6'h07);
    wire op_andnot = (x1_op == 6'h08);
    wire op_align  = (x1_op[5:3] == 3'b010);

    wire sel_add = op_add16 | op_add32;
    wire sel_sub = op_sub16 | op_sub32;

    // Decoded from bit 0 alone, because the sums are selected only for codes
    // 0x01 to 0x04 and the 32-bit codes are the even ones.
    wire join_32 = ~x1_op[0];

    // ------------------------------------------------------------------------
    // Partitioned adders
    // ------------------------------------------------------------------------

    // Each lane has an adder for a + b and another for a + ~b + 1, and the
    // opcode picks one at the result mux. The opcode then stays off the front
    // of the carry trees, which is the critical path into the bypass.
    wire [63:0] sum_add;
    wire [63:0] sum_sub;
    wire [3:0]  carry_add;
    wire [3:0]  carry_sub;
    wire [3:0]  carry_in_add;
    wire [3:0]  carry_in_sub;

    // The upper lane of each 32-bit pair takes the lower carry-out
    assign carry_in_add[0] = 1'b0;
    assign carry_in_add[1] = join_32 & carry_add[0];
    assign carry_in_add[2] = 1'b0;
    assign carry_in_add[3] = join_32 & carry_add[2];
    assign carry_in_sub[0] = 1'b1;
    assign carry_in_sub[1] = ~join_32 | carry_sub[0];
    assign carry_in_sub[2] = 1'b1;
    assign carry_in_sub[3] = ~join_32 | carry_sub[2];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            fgu_prefix_adder #(.WIDTH(16)) u_add (
                .a         (x1_a[16*lane+15:16*lane]),
                .b         (x1_b[16*lane+15:16*lane]),
                .carry_in  (carry_in_add[lane]),
                .sum       (sum_add[16*lane+15:16*lane]),
                .carry_out (carry_add[lane])
            );

            fgu_prefix_adder #(.WIDTH(16)) u_sub (
                .a         (x1_a[16*lane+15:16*lane]),
                .b         (~x1_b[16*lane+15:16*lane]),
                .carry_in  (carry_in_sub[lane]),
                .sum       (sum_sub[16*lane+15:16*lane]),
                .carry_out (carry_sub[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Byte aligner
    // ------------------------------------------------------------------------

    wire [2:0] offset = x1_op[2:0];

    wire [127:0] concat  = {x1_a, x1_b};
    wire [127:0] shift_4 = offset[2] ? {concat[95:0],  32'd0} : concat;
    wire [127:0] shift_2 = offset[1] ? {shift_4[111:0], 16'd0} : shift_4;
    wire [127:0] shift_1 = offset[0] ? {shift_2[119:0], 8'd0}  : shift_2;

    // ------------------------------------------------------------------------
    // Result select
    // ------------------------------------------------------------------------

    assign result = ({64{sel_add}}   & sum_add)
                  | ({64{sel_sub}}   & sum_sub)
                  | ({64{op_and}}    & (x1_a & x1_b))
                  | ({64{op_or}}     & (x1_a | x1_b))
                  | ({64{op_xor}}    & (x1_a ^ x1_b))
                  | ({64{op_andnot}} & (x1_a & ~x1_b))
                  | ({64{op_align}}  & shift_1[127:64]);

    assign flags      = 5'd0;
    assign unfinished = 1'b0;

endmodule

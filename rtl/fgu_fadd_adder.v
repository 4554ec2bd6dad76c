// ============================================================================
// fgu_fadd_adder.v   Kogge-Stone adder with carry in and out
// ============================================================================

module fgu_fadd_adder #(
    parameter WIDTH = 64
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum,
    output             carry_out
);

    localparam LEVELS = $clog2(WIDTH);

    // Every prefix level is kept as a net of its own. Without the cut, the
    // logic optimizer in synthesis rewrites the tree into a ripple carry.
    (* keep *) wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    (* keep *) wire [WIDTH*(LEVELS+1)-1:0] group_propagate;

    wire [WIDTH-1:0] half_sum = a ^ b;

    // ------------------------------------------------------------------------
    // Bit generate and propagate
    // ------------------------------------------------------------------------
    // The carry in is folded into bit 0, so the prefix output at bit i is
    // the carry into bit i+1.
    assign group_generate[0]          = (a[0] & b[0]) | (half_sum[0] & carry_in);
    assign group_propagate[WIDTH-1:0] = half_sum;

    generate
        if (WIDTH > 1) begin : upper_bits
            assign group_generate[WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Prefix levels
    // ------------------------------------------------------------------------
    genvar level;
    genvar bit_index;

    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : prefix
            localparam SPAN     = 1 << (level - 1);
            localparam THIS_ROW = level * WIDTH;
            localparam LAST_ROW = (level - 1) * WIDTH;

            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
                if (bit_index < SPAN) begin : pass
                    assign group_generate[THIS_ROW + bit_index]  = group_generate[LAST_ROW + bit_index];
                    assign group_propagate[THIS_ROW + bit_index] = group_propagate[LAST_ROW + bit_index];
                end else begin : merge
                    assign group_generate[THIS_ROW + bit_index]  = group_generate[LAST_ROW + bit_index]
                                                                 | (group_propagate[LAST_ROW + bit_index]
                                                                    & group_generate[LAST_ROW + bit_index - SPAN]);
                    assign group_propagate[THIS_ROW + bit_index] = group_propagate[LAST_ROW + bit_index]
                                                                 & group_propagate[LAST_ROW + bit_index - SPAN];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] carry_out_of = group_generate[LEVELS*WIDTH +: WIDTH];

    assign sum       = half_sum ^ {carry_out_of[WIDTH-2:0], carry_in};
    assign carry_out = carry_out_of[WIDTH-1];

endmodule

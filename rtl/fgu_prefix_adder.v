// ============================================================================
// fgu_prefix_adder.v   Kogge-Stone adder with late carry-in
// ============================================================================

module fgu_prefix_adder #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum,
    output             carry_out
);

    localparam LEVELS = (WIDTH > 64) ? 7 :
                        (WIDTH > 32) ? 6 :
                        (WIDTH > 16) ? 5 :
                        (WIDTH > 8)  ? 4 :
                        (WIDTH > 4)  ? 3 :
                        (WIDTH > 2)  ? 2 : 1;

    wire [WIDTH-1:0] group_generate  [0:LEVELS];
    wire [WIDTH-1:0] group_propagate [0:LEVELS];

    // Bit generate and propagate
    assign group_generate[0]  = a & b;
    assign group_propagate[0] = a ^ b;

    // Prefix levels
    genvar level;
    genvar index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
                if (index >= (1 << level)) begin : g_merge
                    assign group_generate[level+1][index]  = group_generate[level][index]
                                                           | (group_propagate[level][index]
                                                              & group_generate[level][index-(1<<level)]);
                    assign group_propagate[level+1][index] = group_propagate[level][index]
                                                           & group_propagate[level][index-(1<<level)];
                end else begin : g_pass
                    assign group_generate[level+1][index]  = group_generate[level][index];
                    assign group_propagate[level+1][index] = group_propagate[level][index];
                end
            end
        end
    endgenerate

    // The carry-in joins after the prefix tree, so a carry that arrives late
    // from a neighbouring lane passes one AND-OR level only.
    wire [WIDTH-1:0] carry = group_generate[LEVELS] | (group_propagate[LEVELS] & {WIDTH{carry_in}});

    assign sum       = group_propagate[0] ^ {carry[WIDTH-2:0], carry_in};
    assign carry_out = carry[WIDTH-1];

endmodule

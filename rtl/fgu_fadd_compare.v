// ============================================================================
// fgu_fadd_compare.v   Unsigned a >= b by carry tree
// ============================================================================

module fgu_fadd_compare #(
    parameter WIDTH = 64
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    output             not_less
);

    localparam LEVELS = $clog2(WIDTH);
    localparam SIZE   = 1 << LEVELS;

    // The result is the carry out of a + ~b + 1. The tree is stored as a
    // heap, with bit i at leaf SIZE + i and the children of node k at 2k
    // and 2k + 1. Leaves past WIDTH hold neutral bits. Every node is kept,
    // for the same reason as in the adder.
    (* keep *) wire [2*SIZE-1:0] group_generate;
    (* keep *) wire [2*SIZE-1:0] group_propagate;

    // ------------------------------------------------------------------------
    // Leaves
    // ------------------------------------------------------------------------
    genvar node;

    generate
        for (node = 0; node < SIZE; node = node + 1) begin : leaf
            if (node == 0) begin : carry_in
                assign group_generate[SIZE]  = a[0] | ~b[0];
                assign group_propagate[SIZE] = 1'b0;
            end else if (node < WIDTH) begin : bit_pair
                assign group_generate[SIZE + node]  = a[node] & ~b[node];
                assign group_propagate[SIZE + node] = ~(a[node] ^ b[node]);
            end else begin : pad
                assign group_generate[SIZE + node]  = 1'b0;
                assign group_propagate[SIZE + node] = 1'b1;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tree
    // ------------------------------------------------------------------------
    // Node k merges its children 2k+1 (high) and 2k (low).
    generate
        for (node = 1; node < SIZE; node = node + 1) begin : merge
            assign group_generate[node]  = group_generate[2*node+1]
                                         | (group_propagate[2*node+1] & group_generate[2*node]);
            assign group_propagate[node] = group_propagate[2*node+1] & group_propagate[2*node];
        end
    endgenerate

    assign not_less = group_generate[1];

    assign group_generate[0]  = 1'b0;
    assign group_propagate[0] = 1'b0;

endmodule

// ============================================================================
// fgu_fadd_lzc.v   128-bit leading-zero counter, binary tree
// ============================================================================

module fgu_fadd_lzc (
    input  [127:0] value,
    output [6:0]   count
);

    // Each level pairs the groups of the level below. A group holds a flag
    // (any bit set) and the leading-zero count within the group.

    // ------------------------------------------------------------------------
    // Level 1: groups of 2
    // ------------------------------------------------------------------------
    wire [63:0] any_2;
    wire [63:0] count_2;

    genvar group;
    generate
        for (group = 0; group < 64; group = group + 1) begin : level_2
            assign any_2[group]   = value[2*group+1] | value[2*group];
            assign count_2[group] = ~value[2*group+1];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level 2: groups of 4
    // ------------------------------------------------------------------------
    wire [31:0] any_4;
    wire [63:0] count_4;

    generate
        for (group = 0; group < 32; group = group + 1) begin : level_4
            wire high = any_2[2*group+1];
            assign any_4[group]           = high | any_2[2*group];
            assign count_4[2*group +: 2]  = high ? {1'b0, count_2[2*group+1]}
                                                 : {1'b1, count_2[2*group]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level 3: groups of 8
    // ------------------------------------------------------------------------
    wire [15:0] any_8;
    wire [47:0] count_8;

    generate
        for (group = 0; group < 16; group = group + 1) begin : level_8
            wire high = any_4[2*group+1];
            assign any_8[group]           = high | any_4[2*group];
            assign count_8[3*group +: 3]  = high ? {1'b0, count_4[2*(2*group+1) +: 2]}
                                                 : {1'b1, count_4[2*(2*group) +: 2]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level 4: groups of 16
    // ------------------------------------------------------------------------
    wire [7:0]  any_16;
    wire [31:0] count_16;

    generate
        for (group = 0; group < 8; group = group + 1) begin : level_16
            wire high = any_8[2*group+1];
            assign any_16[group]          = high | any_8[2*group];
            assign count_16[4*group +: 4] = high ? {1'b0, count_8[3*(2*group+1) +: 3]}
                                                 : {1'b1, count_8[3*(2*group) +: 3]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level 5: groups of 32
    // ------------------------------------------------------------------------
    wire [3:0]  any_32;
    wire [19:0] count_32;

    generate
        for (group = 0; group < 4; group = group + 1) begin : level_32
            wire high = any_16[2*group+1];
            assign any_32[group]          = high | any_16[2*group];
            assign count_32[5*group +: 5] = high ? {1'b0, count_16[4*(2*group+1) +: 4]}
                                                 : {1'b1, count_16[4*(2*group) +: 4]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level 6: groups of 64
    // ------------------------------------------------------------------------
    wire [1:0]  any_64;
    wire [11:0] count_64;

    generate
        for (group = 0; group < 2; group = group + 1) begin : level_64
            wire high = any_32[2*group+1];
            assign any_64[group]          = high | any_32[2*group];
            assign count_64[6*group +: 6] = high ? {1'b0, count_32[5*(2*group+1) +: 5]}
                                                 : {1'b1, count_32[5*(2*group) +: 5]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Level 7: whole word
    // ------------------------------------------------------------------------
    // An all-zero input gives 127, and the caller must not use it.
    assign count = any_64[1] ? {1'b0, count_64[11:6]}
                             : {1'b1, count_64[5:0]};

endmodule

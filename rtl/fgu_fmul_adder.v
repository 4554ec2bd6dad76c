// ============================================================================
// fgu_fmul_adder.v   Kogge-Stone carry-propagate adder
// ============================================================================

// An area-only mapping pass folds these prefix levels back into a ripple
// chain. The adders must be mapped against a delay target alone.
module fgu_fmul_adder #(
    parameter WIDTH = 106
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum,
    output             carry_out
);

    function integer log2_ceiling;
        input integer value;
        integer remaining;
        begin
            log2_ceiling = 0;
            for (remaining = value - 1; remaining > 0; remaining = remaining >> 1)
                log2_ceiling = log2_ceiling + 1;
        end
    endfunction

    localparam LEVELS = log2_ceiling(WIDTH);

    // Bit generate and propagate
    wire [WIDTH-1:0] half_sum = a ^ b;
    wire [WIDTH-1:0] bit_generate = a & b;

    // Group signals of every prefix level, level 0 first. The carry-in is
    // folded into the generate of bit 0, so the last level holds the carries.
    wire [(LEVELS+1)*WIDTH-1:0] group_generate;
    wire [(LEVELS+1)*WIDTH-1:0] group_propagate;

    assign group_generate[WIDTH-1:0]  = {bit_generate[WIDTH-1:1], bit_generate[0] | (half_sum[0] & carry_in)};
    assign group_propagate[WIDTH-1:0] = half_sum;

    // Prefix levels
    genvar level;
    genvar i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam SPAN = 1 << level;
            localparam BASE = level * WIDTH;
            localparam NEXT = (level + 1) * WIDTH;

            for (i = 0; i < WIDTH; i = i + 1) begin : g_node
                if (i >= SPAN) begin : g_merge
                    assign group_generate[NEXT+i]  = group_generate[BASE+i] | (group_propagate[BASE+i] & group_generate[BASE+i-SPAN]);
                    assign group_propagate[NEXT+i] = group_propagate[BASE+i] & group_propagate[BASE+i-SPAN];
                end else begin : g_pass
                    assign group_generate[NEXT+i]  = group_generate[BASE+i];
                    assign group_propagate[NEXT+i] = group_propagate[BASE+i];
                end
            end
        end
    endgenerate

    // Sum
    wire [WIDTH-1:0] carry = group_generate[LEVELS*WIDTH +: WIDTH];

    assign sum       = half_sum ^ {carry[WIDTH-2:0], carry_in};
    assign carry_out = carry[WIDTH-1];

endmodule

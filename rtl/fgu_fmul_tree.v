// ============================================================================
// fgu_fmul_tree.v   Wallace carry-save reduction of partial products
// ============================================================================

// Each level groups neighbouring rows in threes into 3:2 counters and passes
// the rest down. A level uses no more counters than it needs to land exactly
// on ROWS_OUT. Sums are kept modulo 2^WIDTH.
module fgu_fmul_tree #(
    parameter ROWS_IN  = 27,
    parameter ROWS_OUT = 4,
    parameter WIDTH    = 106
) (
    input  [ROWS_IN*WIDTH-1:0]  rows_in,
    output [ROWS_OUT*WIDTH-1:0] rows_out
);

    // ========================================================================
    // Level sizes
    // ========================================================================

    function integer counters_for;
        input integer count;
        begin
            if (count - count / 3 >= ROWS_OUT)
                counters_for = count / 3;
            else
                counters_for = count - ROWS_OUT;
        end
    endfunction

    function integer rows_at;
        input integer level;
        integer count;
        integer k;
        begin
            count = ROWS_IN;
            for (k = 0; k < level; k = k + 1)
                count = count - counters_for(count);
            rows_at = count;
        end
    endfunction

    // Levels needed, searched up to a bound well above any tree built here
    function integer level_count;
        input integer bound;
        integer k;
        begin
            level_count = 0;
            for (k = 0; k < bound; k = k + 1)
                if (rows_at(k) > ROWS_OUT)
                    level_count = level_count + 1;
        end
    endfunction

    // First row of a level in the row stack
    function integer base_of;
        input integer level;
        integer k;
        begin
            base_of = 0;
            for (k = 0; k < level; k = k + 1)
                base_of = base_of + rows_at(k);
        end
    endfunction

    localparam LEVELS = level_count(16);
    localparam TOTAL  = base_of(LEVELS + 1);

    // ========================================================================
    // Reduction
    // ========================================================================

    wire [TOTAL*WIDTH-1:0] stack;

    assign stack[ROWS_IN*WIDTH-1:0] = rows_in;

    genvar level;
    genvar k;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT    = rows_at(level);
            localparam COUNTERS = counters_for(COUNT);
            localparam SOURCE   = base_of(level);
            localparam TARGET   = base_of(level + 1);

            for (k = 0; k < COUNTERS; k = k + 1) begin : g_counter
                wire [WIDTH-1:0] x     = stack[(SOURCE+3*k)*WIDTH   +: WIDTH];
                wire [WIDTH-1:0] y     = stack[(SOURCE+3*k+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] z     = stack[(SOURCE+3*k+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] major = (x & y) | (x & z) | (y & z);

                assign stack[(TARGET+2*k)*WIDTH   +: WIDTH] = x ^ y ^ z;
                assign stack[(TARGET+2*k+1)*WIDTH +: WIDTH] = {major[WIDTH-2:0], 1'b0};
            end

            for (k = 3 * COUNTERS; k < COUNT; k = k + 1) begin : g_pass
                assign stack[(TARGET+2*COUNTERS+k-3*COUNTERS)*WIDTH +: WIDTH] = stack[(SOURCE+k)*WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign rows_out = stack[base_of(LEVELS)*WIDTH +: ROWS_OUT*WIDTH];

endmodule

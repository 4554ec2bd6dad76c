// ============================================================================
// fgu_fmul_booth.v   Booth recoding and partial-product rows
// ============================================================================

// Every row is returned 106 bits wide and already shifted to its weight. The
// sign of each row is inverted in place and the sum of all sign corrections,
// taken modulo 2^106, is folded into the constant ones above each row. The
// +1 of a negative row rides in the two spare low bits of the next row.
module fgu_fmul_booth #(
    parameter PP_ROWS = 27
) (
    input  [52:0]           multiplicand,
    input  [52:0]           multiplier,
    output [PP_ROWS*106-1:0] rows
);

    // Multiplier with a zero below bit 0 and zeros above bit 52
    wire [54:0] recode_bits = {1'b0, multiplier, 1'b0};

    wire [PP_ROWS-1:0] negative;

    genvar i;
    generate
        if (PP_ROWS == 27) begin : g_radix4

            // ================================================================
            // Radix 4, digits -2 to +2
            // ================================================================

            for (i = 0; i < 27; i = i + 1) begin : g_row
                wire [2:0]  digit = recode_bits[2*i+2:2*i];
                wire        one   = digit[1] ^ digit[0];
                wire        two   = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);

                wire [53:0] magnitude = ({54{one}} & {1'b0, multiplicand}) | ({54{two}} & {multiplicand, 1'b0});
                wire [53:0] product   = magnitude ^ {54{digit[2]}};

                assign negative[i] = digit[2];

                if (i == 0) begin : g_first
                    assign rows[105:0] = {49'd0, ~digit[2], digit[2], digit[2], product};
                end else begin : g_next
                    assign rows[106*i +: 106] = {48'd0, 1'b1, ~digit[2], product, 1'b0, negative[i-1]} << (2*i - 2);
                end
            end

        end else if (PP_ROWS == 18) begin : g_radix8

            // ================================================================
            // Radix 8, digits -4 to +4
            // ================================================================

            // Triple of the multiplicand
            wire [54:0] triple;

            fgu_fmul_adder #(.WIDTH(55)) u_triple (
                .a         ({2'b00, multiplicand}),
                .b         ({1'b0, multiplicand, 1'b0}),
                .carry_in  (1'b0),
                .sum       (triple),
                .carry_out ()
            );

            for (i = 0; i < 18; i = i + 1) begin : g_row
                wire [3:0]  digit = recode_bits[3*i+3:3*i];
                wire [2:0]  code  = digit[2:0] ^ {3{digit[3]}};
                wire        one   = ~code[2] & (code[1] ^ code[0]);
                wire        two   = (~code[2] & code[1] & code[0]) | (code[2] & ~code[1] & ~code[0]);
                wire        three = code[2] & (code[1] ^ code[0]);
                wire        four  = code[2] & code[1] & code[0];

                wire [54:0] magnitude = ({55{one}}   & {2'b00, multiplicand})
                                      | ({55{two}}   & {1'b0, multiplicand, 1'b0})
                                      | ({55{three}} & triple)
                                      | ({55{four}}  & {multiplicand, 2'b00});
                wire [54:0] product   = magnitude ^ {55{digit[3]}};

                assign negative[i] = digit[3];

                if (i == 0) begin : g_first
                    assign rows[105:0] = {47'd0, ~digit[3], digit[3], digit[3], digit[3], product};
                end else begin : g_next
                    assign rows[106*i +: 106] = {45'd0, 2'b11, ~digit[3], product, 2'b00, negative[i-1]} << (3*i - 3);
                end
            end

        end
    endgenerate

endmodule

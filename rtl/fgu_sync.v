// ============================================================================
// fgu_sync.v   Two-flop synchronizer, optional asynchronous clear
// ============================================================================

module fgu_sync #(
    parameter WIDTH = 1,
    parameter CLEAR = 0
) (
    input              clk,
    input              clear_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_stage1;
    reg [WIDTH-1:0] sync_stage2;

    generate
        if (CLEAR != 0) begin : g_clear
            always @(posedge clk or negedge clear_n) begin
                if (!clear_n) begin
                    sync_stage1 <= {WIDTH{1'b0}};
                    sync_stage2 <= {WIDTH{1'b0}};
                end else begin
                    sync_stage1 <= d;
                    sync_stage2 <= sync_stage1;
                end
            end
        end else begin : g_plain
            always @(posedge clk) begin
                sync_stage1 <= d;
                sync_stage2 <= sync_stage1;
            end
        end
    endgenerate

    assign q = sync_stage2;

endmodule

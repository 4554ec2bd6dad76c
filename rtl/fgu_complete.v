// ============================================================================
// fgu_complete.v   Completion, store data and event outputs
// ============================================================================

module fgu_complete (
    input             clk,
    input             rst,
    input             rst_sync_n,
    input             test_enable,
    input             gate_override,

    input      [4:0]  h5_run,
    input      [4:0]  h6_run,
    input      [4:0]  fa_flags,
    input      [1:0]  fa_fcc,
    input      [4:0]  fm_flags,

    input             w1_valid,
    input      [1:0]  w1_tid,
    input             w1_unfinished,
    input             w1_killed,
    input             w1_compare,
    input      [4:0]  w1_run,
    input      [63:0] w1_data,

    input             d_valid,
    input      [4:0]  d_pipe,
    input             load_accept,
    input             lsu_ld_valid,

    output            cmpl_valid,
    output     [1:0]  cmpl_tid,
    output     [4:0]  cmpl_flags,
    output     [1:0]  cmpl_fcc,
    output            cmpl_unfinished,
    output            cmpl_killed,

    output            lsu_st_valid,
    output     [1:0]  lsu_st_tid,
    output     [63:0] lsu_st_data,

    output reg [15:0] events
);

    localparam PIPE_GA = 0;
    localparam PIPE_GM = 1;
    localparam PIPE_FA = 2;
    localparam PIPE_FM = 3;
    localparam PIPE_ST = 4;

    // ========================================================================
    // Flag hold, H6 and W1
    // ========================================================================

    reg [4:0] h6_flags;
    reg [1:0] h6_fcc;
    reg [4:0] w1_flags;
    reg [1:0] w1_fcc;

    always @(posedge clk) begin
        h6_flags <= h5_run[PIPE_FA] ? fa_flags : 5'd0;
        h6_fcc   <= h5_run[PIPE_FA] ? fa_fcc : 2'd0;
        w1_flags <= h6_run[PIPE_FM] ? fm_flags : h6_flags;
        w1_fcc   <= h6_fcc;
    end

    // ========================================================================
    // W2   completion and store registers
    // ========================================================================

    wire w1_normal = ~w1_unfinished & ~w1_killed;

    reg        w2_valid;
    reg  [1:0] w2_tid;
    reg  [4:0] w2_flags;
    reg  [1:0] w2_fcc;
    reg        w2_unfinished;
    reg        w2_killed;
    reg        w2_st_valid;
    reg [63:0] w2_st_data;

    always @(posedge clk) begin
        if (rst) begin
            w2_valid    <= 1'b0;
            w2_st_valid <= 1'b0;
        end else begin
            w2_valid    <= w1_valid;
            w2_st_valid <= w1_run[PIPE_ST] & ~w1_killed;
        end
    end

    always @(posedge clk) begin
        w2_tid        <= w1_tid;
        w2_flags      <= w1_flags & {5{w1_normal}};
        w2_fcc        <= w1_fcc & {2{w1_normal & w1_compare}};
        w2_unfinished <= w1_unfinished & ~w1_killed;
        w2_killed     <= w1_killed;
    end

    wire st_gated_clk;

    fgu_clock_gate u_gate_st (
        .clk         (clk),
        .enable      (w1_run[PIPE_ST] | gate_override),
        .test_enable (test_enable),
        .gated_clk   (st_gated_clk)
    );

    always @(posedge st_gated_clk) begin
        w2_st_data <= w1_data;
    end

    // ========================================================================
    // Output gating
    // ========================================================================

    // Every field is forced to zero with its valid. The valids follow the
    // synchronized reset, which clears as soon as rst_n falls.
    assign cmpl_valid      = w2_valid & rst_sync_n;
    assign cmpl_tid        = w2_tid & {2{cmpl_valid}};
    assign cmpl_flags      = w2_flags & {5{cmpl_valid}};
    assign cmpl_fcc        = w2_fcc & {2{cmpl_valid}};
    assign cmpl_unfinished = w2_unfinished & cmpl_valid;
    assign cmpl_killed     = w2_killed & cmpl_valid;

    assign lsu_st_valid = w2_st_valid & rst_sync_n;
    assign lsu_st_tid   = w2_tid & {2{lsu_st_valid}};
    assign lsu_st_data  = w2_st_data & {64{lsu_st_valid}};

    // ========================================================================
    // Events
    // ========================================================================

    // Registered, so that the load-port paths end here and not in the
    // counter adders. Completion events line up with cmpl_valid.
    always @(posedge clk) begin
        if (rst) begin
            events <= 16'd0;
        end else begin
            events[0]  <= 1'b0;
            events[1]  <= 1'b1;
            events[2]  <= d_valid;
            events[3]  <= w1_valid;
            events[4]  <= d_valid & d_pipe[PIPE_GA];
            events[5]  <= d_valid & d_pipe[PIPE_GM];
            events[6]  <= d_valid & d_pipe[PIPE_FA];
            events[7]  <= d_valid & d_pipe[PIPE_FM];
            events[8]  <= d_valid & d_pipe[PIPE_ST];
            events[9]  <= load_accept;
            events[10] <= w1_valid & w1_unfinished & ~w1_killed;
            events[11] <= w1_valid & w1_killed;
            events[12] <= lsu_ld_valid & ~load_accept;
            events[15:13] <= 3'd0;
        end
    end

endmodule

// ============================================================================
// fgu_bypass.v   Operand muxes and per-pipe operand registers
// ============================================================================

module fgu_bypass (
    input             clk,
    input             test_enable,
    input             gate_override,

    input      [11:0] r_sel_a,
    input      [11:0] r_sel_b,
    input      [11:0] r_sel_c,
    input      [4:0]  r_run,
    input      [5:0]  r_opcode,
    input      [1:0]  r_rm,

    input      [63:0] rf_a0_data,
    input      [63:0] rf_a1_data,
    input      [63:0] rf_b0_data,
    input      [63:0] rf_b1_data,
    input      [63:0] rf_c0_data,
    input      [63:0] rf_c1_data,
    input      [63:0] lw2_data,
    input      [63:0] h4_data,
    input      [63:0] h5_data,
    input      [63:0] h6_data,
    input      [63:0] w1_data,
    input      [63:0] w2_data,

    input      [63:0] ga_result,
    input      [63:0] gm_result,
    input      [63:0] fa_result,
    input      [63:0] fm_result,

    output reg [63:0] opa_r_ga,
    output reg [63:0] opb_r_ga,
    output reg [63:0] opa_r_gm,
    output reg [63:0] opb_r_gm,
    output reg [63:0] opc_r_gm,
    output reg [63:0] opa_r_fa,
    output reg [63:0] opb_r_fa,
    output reg [63:0] opa_r_fm,
    output reg [63:0] opb_r_fm,
    output reg [63:0] opc_r_st,

    output reg [5:0]  opcode_r_ga,
    output reg [5:0]  opcode_r_gm,
    output reg [5:0]  opcode_r_fa,
    output reg [5:0]  opcode_r_fm,
    output reg [1:0]  rm_r_fa,
    output reg [1:0]  rm_r_fm
);

    localparam PIPE_GA = 0;
    localparam PIPE_GM = 1;
    localparam PIPE_FA = 2;
    localparam PIPE_FM = 3;
    localparam PIPE_ST = 4;

    localparam SRC_RF0 = 0;
    localparam SRC_RF1 = 1;
    localparam SRC_LW2 = 2;
    localparam SRC_H4  = 3;
    localparam SRC_H5  = 4;
    localparam SRC_H6  = 5;
    localparam SRC_W1  = 6;
    localparam SRC_W2  = 7;
    localparam SRC_GA  = 8;
    localparam SRC_GM  = 9;
    localparam SRC_FA  = 10;
    localparam SRC_FM  = 11;

    // ========================================================================
    // R   operand muxes
    // ========================================================================

    // The registered sources form the first AND-OR level. The pipe results
    // arrive late in the cycle and enter only the last level.
    wire [63:0] a_early = ({64{r_sel_a[SRC_RF0]}} & rf_a0_data)
                        | ({64{r_sel_a[SRC_RF1]}} & rf_a1_data)
                        | ({64{r_sel_a[SRC_LW2]}} & lw2_data)
                        | ({64{r_sel_a[SRC_H4]}}  & h4_data)
                        | ({64{r_sel_a[SRC_H5]}}  & h5_data)
                        | ({64{r_sel_a[SRC_H6]}}  & h6_data)
                        | ({64{r_sel_a[SRC_W1]}}  & w1_data)
                        | ({64{r_sel_a[SRC_W2]}}  & w2_data);

    wire [63:0] b_early = ({64{r_sel_b[SRC_RF0]}} & rf_b0_data)
                        | ({64{r_sel_b[SRC_RF1]}} & rf_b1_data)
                        | ({64{r_sel_b[SRC_LW2]}} & lw2_data)
                        | ({64{r_sel_b[SRC_H4]}}  & h4_data)
                        | ({64{r_sel_b[SRC_H5]}}  & h5_data)
                        | ({64{r_sel_b[SRC_H6]}}  & h6_data)
                        | ({64{r_sel_b[SRC_W1]}}  & w1_data)
                        | ({64{r_sel_b[SRC_W2]}}  & w2_data);

    wire [63:0] c_early = ({64{r_sel_c[SRC_RF0]}} & rf_c0_data)
                        | ({64{r_sel_c[SRC_RF1]}} & rf_c1_data)
                        | ({64{r_sel_c[SRC_LW2]}} & lw2_data)
                        | ({64{r_sel_c[SRC_H4]}}  & h4_data)
                        | ({64{r_sel_c[SRC_H5]}}  & h5_data)
                        | ({64{r_sel_c[SRC_H6]}}  & h6_data)
                        | ({64{r_sel_c[SRC_W1]}}  & w1_data)
                        | ({64{r_sel_c[SRC_W2]}}  & w2_data);

    wire [63:0] a_next = a_early
                       | ({64{r_sel_a[SRC_GA]}} & ga_result)
                       | ({64{r_sel_a[SRC_GM]}} & gm_result)
                       | ({64{r_sel_a[SRC_FA]}} & fa_result)
                       | ({64{r_sel_a[SRC_FM]}} & fm_result);

    wire [63:0] b_next = b_early
                       | ({64{r_sel_b[SRC_GA]}} & ga_result)
                       | ({64{r_sel_b[SRC_GM]}} & gm_result)
                       | ({64{r_sel_b[SRC_FA]}} & fa_result)
                       | ({64{r_sel_b[SRC_FM]}} & fm_result);

    wire [63:0] c_next = c_early
                       | ({64{r_sel_c[SRC_GA]}} & ga_result)
                       | ({64{r_sel_c[SRC_GM]}} & gm_result)
                       | ({64{r_sel_c[SRC_FA]}} & fa_result)
                       | ({64{r_sel_c[SRC_FM]}} & fm_result);

    // ========================================================================
    // R   multiplier operands in the binary64 layout
    // ========================================================================

    // A binary32 operand is moved to the top of the binary64 layout here, so
    // that X1 has no format multiplexer. The format is folded into the
    // registered selects, which are known early, so the late results still
    // pass a single AND-OR level.
    function [63:0] binary32_up(input [63:0] value);
        binary32_up = {value[31], 3'b000, value[30:0], 29'd0};
    endfunction

    wire [11:0] fm_sel_a_double = r_sel_a & {12{r_opcode[0]}};
    wire [11:0] fm_sel_a_single = r_sel_a & {12{~r_opcode[0]}};
    wire [11:0] fm_sel_b_double = r_sel_b & {12{r_opcode[0]}};
    wire [11:0] fm_sel_b_single = r_sel_b & {12{~r_opcode[0]}};

    wire [64*12-1:0] a_sources = {fm_result, fa_result, gm_result, ga_result, w2_data, w1_data,
                                  h6_data, h5_data, h4_data, lw2_data, rf_a1_data, rf_a0_data};
    wire [64*12-1:0] b_sources = {fm_result, fa_result, gm_result, ga_result, w2_data, w1_data,
                                  h6_data, h5_data, h4_data, lw2_data, rf_b1_data, rf_b0_data};

    reg [63:0] a_fm_next;
    reg [63:0] b_fm_next;
    integer    source;

    always @* begin
        a_fm_next = 64'd0;
        b_fm_next = 64'd0;
        for (source = SRC_RF0; source <= SRC_FM; source = source + 1) begin
            a_fm_next = a_fm_next
                      | ({64{fm_sel_a_double[source]}} & a_sources[64*source +: 64])
                      | ({64{fm_sel_a_single[source]}} & binary32_up(a_sources[64*source +: 64]));
            b_fm_next = b_fm_next
                      | ({64{fm_sel_b_double[source]}} & b_sources[64*source +: 64])
                      | ({64{fm_sel_b_single[source]}} & binary32_up(b_sources[64*source +: 64]));
        end
    end

    // ========================================================================
    // Operand registers, one copy per pipe
    // ========================================================================

    // Each pipe also keeps its own opcode, so that no single flop drives the
    // decoders of all four units.

    wire ga_gated_clk;
    wire gm_gated_clk;
    wire fa_gated_clk;
    wire fm_gated_clk;
    wire st_gated_clk;

    fgu_clock_gate u_gate_ga (
        .clk         (clk),
        .enable      (r_run[PIPE_GA] | gate_override),
        .test_enable (test_enable),
        .gated_clk   (ga_gated_clk)
    );

    fgu_clock_gate u_gate_gm (
        .clk         (clk),
        .enable      (r_run[PIPE_GM] | gate_override),
        .test_enable (test_enable),
        .gated_clk   (gm_gated_clk)
    );

    fgu_clock_gate u_gate_fa (
        .clk         (clk),
        .enable      (r_run[PIPE_FA] | gate_override),
        .test_enable (test_enable),
        .gated_clk   (fa_gated_clk)
    );

    fgu_clock_gate u_gate_fm (
        .clk         (clk),
        .enable      (r_run[PIPE_FM] | gate_override),
        .test_enable (test_enable),
        .gated_clk   (fm_gated_clk)
    );

    fgu_clock_gate u_gate_st (
        .clk         (clk),
        .enable      (r_run[PIPE_ST] | gate_override),
        .test_enable (test_enable),
        .gated_clk   (st_gated_clk)
    );

    always @(posedge ga_gated_clk) begin
        opa_r_ga    <= a_next;
        opb_r_ga    <= b_next;
        opcode_r_ga <= r_opcode;
    end

    always @(posedge gm_gated_clk) begin
        opa_r_gm    <= a_next;
        opb_r_gm    <= b_next;
        opc_r_gm    <= c_next;
        opcode_r_gm <= r_opcode;
    end

    always @(posedge fa_gated_clk) begin
        opa_r_fa    <= a_next;
        opb_r_fa    <= b_next;
        opcode_r_fa <= r_opcode;
        rm_r_fa     <= r_rm;
    end

    always @(posedge fm_gated_clk) begin
        opa_r_fm    <= a_fm_next;
        opb_r_fm    <= b_fm_next;
        opcode_r_fm <= r_opcode;
        rm_r_fm     <= r_rm;
    end

    always @(posedge st_gated_clk) begin
        opc_r_st <= c_next;
    end

endmodule

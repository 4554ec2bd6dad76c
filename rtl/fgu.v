// ============================================================================
// fgu.v   Scarab-FGU floating-point and graphics unit, top level
// ============================================================================

module fgu #(
    parameter [3:0] RING_NODE = 4'd2
) (
    input         clk,
    input         rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,

    input         pick_valid,
    input  [1:0]  pick_tid,
    input  [5:0]  pick_opcode,
    input  [4:0]  pick_rs1,
    input  [4:0]  pick_rs2,
    input  [4:0]  pick_rd,
    input  [1:0]  pick_rm,

    output        cmpl_valid,
    output [1:0]  cmpl_tid,
    output [4:0]  cmpl_flags,
    output [1:0]  cmpl_fcc,
    output        cmpl_unfinished,
    output        cmpl_killed,

    input         lsu_ld_valid,
    input  [1:0]  lsu_ld_tid,
    input  [4:0]  lsu_ld_rd,
    input  [63:0] lsu_ld_data,
    output [1:0]  lsu_ld_ready,

    output        lsu_st_valid,
    output [1:0]  lsu_st_tid,
    output [63:0] lsu_st_data,

    input         ring_in_valid,
    input  [41:0] ring_in_data,
    output        ring_out_valid,
    output [41:0] ring_out_data
);

    localparam PIPE_GA = 0;
    localparam PIPE_GM = 1;
    localparam PIPE_FA = 2;
    localparam PIPE_FM = 3;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    wire rst_sync_n;
    wire ring_rst_sync_n;

    fgu_sync #(
        .WIDTH (1),
        .CLEAR (1)
    ) u_reset_sync (
        .clk     (clk),
        .clear_n (rst_n),
        .d       (1'b1),
        .q       (rst_sync_n)
    );

    fgu_sync #(
        .WIDTH (1),
        .CLEAR (1)
    ) u_ring_reset_sync (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (1'b1),
        .q       (ring_rst_sync_n)
    );

    wire rst      = ~rst_sync_n;
    wire ring_rst = ~ring_rst_sync_n;

    // ========================================================================
    // Configuration ring and event counters
    // ========================================================================

    wire [5:0]   cfg_ctrl;
    wire [15:0]  cfg_evsel;
    wire [3:0]   cfg_cnten;
    wire [191:0] snap_count;
    wire         snap_toggle;
    wire [15:0]  events;
    wire [3:0]   pipe_disable;
    wire         gate_override;

    fgu_ring #(
        .RING_NODE (RING_NODE)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cfg_ctrl       (cfg_ctrl),
        .cfg_evsel      (cfg_evsel),
        .cfg_cnten      (cfg_cnten),
        .snap_count     (snap_count),
        .snap_toggle    (snap_toggle)
    );

    fgu_counters u_counters (
        .clk           (clk),
        .rst           (rst),
        .cfg_ctrl      (cfg_ctrl),
        .cfg_evsel     (cfg_evsel),
        .cfg_cnten     (cfg_cnten),
        .events        (events),
        .pipe_disable  (pipe_disable),
        .gate_override (gate_override),
        .snap_count    (snap_count),
        .snap_toggle   (snap_toggle)
    );

    // ========================================================================
    // Issue, tags and bypass selects
    // ========================================================================

    wire        d_valid;
    wire [1:0]  d_tid;
    wire [4:0]  d_rs1;
    wire [4:0]  d_rs2;
    wire [4:0]  d_rd;
    wire [4:0]  d_pipe;
    wire [1:0]  read_enable_a;
    wire [1:0]  read_enable_b;
    wire [1:0]  read_enable_c;
    wire [11:0] r_sel_a;
    wire [11:0] r_sel_b;
    wire [11:0] r_sel_c;
    wire [4:0]  r_run;
    wire [5:0]  r_opcode;
    wire [1:0]  r_rm;
    wire [4:0]  x1_run;
    wire [4:0]  h4_run;
    wire [4:0]  h5_run;
    wire [4:0]  h6_run;
    wire [4:0]  w1_run;
    wire [1:0]  h5_write_pair;
    wire        w1_valid;
    wire [1:0]  w1_tid;
    wire [4:0]  w1_rd;
    wire        w1_write;
    wire        w1_unfinished;
    wire        w1_killed;
    wire        w1_compare;

    wire        load_accept;
    wire        lw1_valid;
    wire [1:0]  lw1_tid;
    wire [4:0]  lw1_rd;

    wire [63:0] ga_result;
    wire [63:0] gm_result;
    wire [63:0] fa_result;
    wire [63:0] fm_result;
    wire [4:0]  fa_flags;
    wire [4:0]  fm_flags;
    wire [1:0]  fa_fcc;
    wire        fa_unfinished;
    wire        fm_unfinished;

    fgu_issue u_issue (
        .clk           (clk),
        .rst           (rst),
        .pick_valid    (pick_valid),
        .pick_tid      (pick_tid),
        .pick_opcode   (pick_opcode),
        .pick_rs1      (pick_rs1),
        .pick_rs2      (pick_rs2),
        .pick_rd       (pick_rd),
        .pick_rm       (pick_rm),
        .pipe_disable  (pipe_disable),
        .lw1_valid     (lw1_valid),
        .lw1_tid       (lw1_tid),
        .lw1_rd        (lw1_rd),
        .fa_unfinished (fa_unfinished),
        .fm_unfinished (fm_unfinished),
        .d_valid       (d_valid),
        .d_tid         (d_tid),
        .d_rs1         (d_rs1),
        .d_rs2         (d_rs2),
        .d_rd          (d_rd),
        .d_pipe        (d_pipe),
        .read_enable_a (read_enable_a),
        .read_enable_b (read_enable_b),
        .read_enable_c (read_enable_c),
        .r_sel_a       (r_sel_a),
        .r_sel_b       (r_sel_b),
        .r_sel_c       (r_sel_c),
        .r_run         (r_run),
        .r_opcode      (r_opcode),
        .r_rm          (r_rm),
        .x1_run        (x1_run),
        .h4_run        (h4_run),
        .h5_run        (h5_run),
        .h6_run        (h6_run),
        .w1_run        (w1_run),
        .h5_write_pair (h5_write_pair),
        .w1_valid      (w1_valid),
        .w1_tid        (w1_tid),
        .w1_rd         (w1_rd),
        .w1_write      (w1_write),
        .w1_unfinished (w1_unfinished),
        .w1_killed     (w1_killed),
        .w1_compare    (w1_compare)
    );

    // ========================================================================
    // Register file, hold registers and load path
    // ========================================================================

    wire [63:0] rf_a0_data;
    wire [63:0] rf_a1_data;
    wire [63:0] rf_b0_data;
    wire [63:0] rf_b1_data;
    wire [63:0] rf_c0_data;
    wire [63:0] rf_c1_data;
    wire [63:0] h4_data;
    wire [63:0] h5_data;
    wire [63:0] h6_data;
    wire [63:0] w1_data;
    wire [63:0] w2_data;
    wire [63:0] lw2_data;
    wire [63:0] opc_r_st;

    fgu_regfile u_regfile (
        .clk           (clk),
        .rst           (rst),
        .rst_sync_n    (rst_sync_n),
        .test_enable   (scan_en),
        .gate_override (gate_override),
        .d_tid         (d_tid),
        .d_rs1         (d_rs1),
        .d_rs2         (d_rs2),
        .d_rd          (d_rd),
        .read_enable_a (read_enable_a),
        .read_enable_b (read_enable_b),
        .read_enable_c (read_enable_c),
        .rf_a0_data    (rf_a0_data),
        .rf_a1_data    (rf_a1_data),
        .rf_b0_data    (rf_b0_data),
        .rf_b1_data    (rf_b1_data),
        .rf_c0_data    (rf_c0_data),
        .rf_c1_data    (rf_c1_data),
        .x1_run        (x1_run),
        .h4_run        (h4_run),
        .h5_run        (h5_run),
        .h6_run        (h6_run),
        .w1_run        (w1_run),
        .ga_result     (ga_result),
        .gm_result     (gm_result),
        .fa_result     (fa_result),
        .fm_result     (fm_result),
        .opc_r_st      (opc_r_st),
        .h4_data       (h4_data),
        .h5_data       (h5_data),
        .h6_data       (h6_data),
        .w1_data       (w1_data),
        .w2_data       (w2_data),
        .w1_write      (w1_write),
        .w1_tid        (w1_tid),
        .w1_rd         (w1_rd),
        .h5_write_pair (h5_write_pair),
        .lsu_ld_valid  (lsu_ld_valid),
        .lsu_ld_tid    (lsu_ld_tid),
        .lsu_ld_rd     (lsu_ld_rd),
        .lsu_ld_data   (lsu_ld_data),
        .lsu_ld_ready  (lsu_ld_ready),
        .load_accept   (load_accept),
        .lw1_valid     (lw1_valid),
        .lw1_tid       (lw1_tid),
        .lw1_rd        (lw1_rd),
        .lw2_data      (lw2_data)
    );

    // ========================================================================
    // Bypass and operand registers
    // ========================================================================

    wire [63:0] opa_r_ga;
    wire [63:0] opb_r_ga;
    wire [63:0] opa_r_gm;
    wire [63:0] opb_r_gm;
    wire [63:0] opc_r_gm;
    wire [63:0] opa_r_fa;
    wire [63:0] opb_r_fa;
    wire [63:0] opa_r_fm;
    wire [63:0] opb_r_fm;
    wire [5:0]  opcode_r_ga;
    wire [5:0]  opcode_r_gm;
    wire [5:0]  opcode_r_fa;
    wire [5:0]  opcode_r_fm;
    wire [1:0]  rm_r_fa;
    wire [1:0]  rm_r_fm;

    fgu_bypass u_bypass (
        .clk           (clk),
        .test_enable   (scan_en),
        .gate_override (gate_override),
        .r_sel_a       (r_sel_a),
        .r_sel_b       (r_sel_b),
        .r_sel_c       (r_sel_c),
        .r_run         (r_run),
        .r_opcode      (r_opcode),
        .r_rm          (r_rm),
        .rf_a0_data    (rf_a0_data),
        .rf_a1_data    (rf_a1_data),
        .rf_b0_data    (rf_b0_data),
        .rf_b1_data    (rf_b1_data),
        .rf_c0_data    (rf_c0_data),
        .rf_c1_data    (rf_c1_data),
        .lw2_data      (lw2_data),
        .h4_data       (h4_data),
        .h5_data       (h5_data),
        .h6_data       (h6_data),
        .w1_data       (w1_data),
        .w2_data       (w2_data),
        .ga_result     (ga_result),
        .gm_result     (gm_result),
        .fa_result     (fa_result),
        .fm_result     (fm_result),
        .opa_r_ga      (opa_r_ga),
        .opb_r_ga      (opb_r_ga),
        .opa_r_gm      (opa_r_gm),
        .opb_r_gm      (opb_r_gm),
        .opc_r_gm      (opc_r_gm),
        .opa_r_fa      (opa_r_fa),
        .opb_r_fa      (opb_r_fa),
        .opa_r_fm      (opa_r_fm),
        .opb_r_fm      (opb_r_fm),
        .opc_r_st      (opc_r_st),
        .opcode_r_ga   (opcode_r_ga),
        .opcode_r_gm   (opcode_r_gm),
        .opcode_r_fa   (opcode_r_fa),
        .opcode_r_fm   (opcode_r_fm),
        .rm_r_fa       (rm_r_fa),
        .rm_r_fm       (rm_r_fm)
    );

    // ========================================================================
    // Pipes
    // ========================================================================

    // Graphics operations ignore the rounding mode, set no flags and never trap
    fgu_gadd u_gadd (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (scan_en),
        .gate_override (gate_override),
        .x1_valid      (x1_run[PIPE_GA]),
        .x1_op         (opcode_r_ga),
        .x1_rm         (2'd0),
        .x1_a          (opa_r_ga),
        .x1_b          (opb_r_ga),
        .result        (ga_result),
        .flags         (),
        .unfinished    ()
    );

    fgu_gmul u_gmul (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (scan_en),
        .gate_override (gate_override),
        .x1_valid      (x1_run[PIPE_GM]),
        .x1_op         (opcode_r_gm),
        .x1_rm         (2'd0),
        .x1_a          (opa_r_gm),
        .x1_b          (opb_r_gm),
        .x1_c          (opc_r_gm),
        .result        (gm_result),
        .flags         (),
        .unfinished    ()
    );

    // Register writes are decoded from the opcode at D, so writes_rd is left open
    fgu_fadd u_fadd (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (scan_en),
        .gate_override (gate_override),
        .x1_valid      (x1_run[PIPE_FA]),
        .x1_op         (opcode_r_fa),
        .x1_rm         (rm_r_fa),
        .x1_a          (opa_r_fa),
        .x1_b          (opb_r_fa),
        .result        (fa_result),
        .flags         (fa_flags),
        .fcc           (fa_fcc),
        .unfinished    (fa_unfinished),
        .writes_rd     ()
    );

    fgu_fmul u_fmul (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (scan_en),
        .gate_override (gate_override),
        .x1_valid      (x1_run[PIPE_FM]),
        .x1_op         (opcode_r_fm),
        .x1_rm         (rm_r_fm),
        .x1_a          (opa_r_fm),
        .x1_b          (opb_r_fm),
        .result        (fm_result),
        .flags         (fm_flags),
        .unfinished    (fm_unfinished)
    );

    // ========================================================================
    // Completion and store data
    // ========================================================================

    fgu_complete u_complete (
        .clk             (clk),
        .rst             (rst),
        .rst_sync_n      (rst_sync_n),
        .test_enable     (scan_en),
        .gate_override   (gate_override),
        .h5_run          (h5_run),
        .h6_run          (h6_run),
        .fa_flags        (fa_flags),
        .fa_fcc          (fa_fcc),
        .fm_flags        (fm_flags),
        .w1_valid        (w1_valid),
        .w1_tid          (w1_tid),
        .w1_unfinished   (w1_unfinished),
        .w1_killed       (w1_killed),
        .w1_compare      (w1_compare),
        .w1_run          (w1_run),
        .w1_data         (w1_data),
        .d_valid         (d_valid),
        .d_pipe          (d_pipe),
        .load_accept     (load_accept),
        .lsu_ld_valid    (lsu_ld_valid),
        .cmpl_valid      (cmpl_valid),
        .cmpl_tid        (cmpl_tid),
        .cmpl_flags      (cmpl_flags),
        .cmpl_fcc        (cmpl_fcc),
        .cmpl_unfinished (cmpl_unfinished),
        .cmpl_killed     (cmpl_killed),
        .lsu_st_valid    (lsu_st_valid),
        .lsu_st_tid      (lsu_st_tid),
        .lsu_st_data     (lsu_st_data),
        .events          (events)
    );

endmodule

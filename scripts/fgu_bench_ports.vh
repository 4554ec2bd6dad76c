// ============================================================================
// fgu_bench_ports.vh   Clocks, ports, the fgu instance and the ring driver
// ============================================================================
// Shared by the benches under scripts/ that drive the whole block. The
// including module defines CLK_HALF_NS and RING_HALF_NS first. Every input
// is a register that starts idle, and scan is held off.

    // ========================================================================
    // Clocks and ports
    // ========================================================================
    reg clk        = 1'b0;
    reg ring_clk   = 1'b0;
    reg rst_n      = 1'b1;
    reg ring_rst_n = 1'b1;

    always #(CLK_HALF_NS) clk = ~clk;
    always #(RING_HALF_NS) ring_clk = ~ring_clk;

    reg         pick_valid    = 1'b0;
    reg  [1:0]  pick_tid      = 2'd0;
    reg  [5:0]  pick_opcode   = 6'd0;
    reg  [4:0]  pick_rs1      = 5'd0;
    reg  [4:0]  pick_rs2      = 5'd0;
    reg  [4:0]  pick_rd       = 5'd0;
    reg  [1:0]  pick_rm       = 2'd0;
    reg         lsu_ld_valid  = 1'b0;
    reg  [1:0]  lsu_ld_tid    = 2'd0;
    reg  [4:0]  lsu_ld_rd     = 5'd0;
    reg  [63:0] lsu_ld_data   = 64'd0;
    reg         ring_in_valid = 1'b0;
    reg  [41:0] ring_in_data  = 42'd0;

    wire [7:0]  scan_out;
    wire        cmpl_valid;
    wire [1:0]  cmpl_tid;
    wire [4:0]  cmpl_flags;
    wire [1:0]  cmpl_fcc;
    wire        cmpl_unfinished;
    wire        cmpl_killed;
    wire [1:0]  lsu_ld_ready;
    wire        lsu_st_valid;
    wire [1:0]  lsu_st_tid;
    wire [63:0] lsu_st_data;
    wire        ring_out_valid;
    wire [41:0] ring_out_data;

    fgu dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out),
        .pick_valid      (pick_valid),
        .pick_tid        (pick_tid),
        .pick_opcode     (pick_opcode),
        .pick_rs1        (pick_rs1),
        .pick_rs2        (pick_rs2),
        .pick_rd         (pick_rd),
        .pick_rm         (pick_rm),
        .cmpl_valid      (cmpl_valid),
        .cmpl_tid        (cmpl_tid),
        .cmpl_flags      (cmpl_flags),
        .cmpl_fcc        (cmpl_fcc),
        .cmpl_unfinished (cmpl_unfinished),
        .cmpl_killed     (cmpl_killed),
        .lsu_ld_valid    (lsu_ld_valid),
        .lsu_ld_tid      (lsu_ld_tid),
        .lsu_ld_rd       (lsu_ld_rd),
        .lsu_ld_data     (lsu_ld_data),
        .lsu_ld_ready    (lsu_ld_ready),
        .lsu_st_valid    (lsu_st_valid),
        .lsu_st_tid      (lsu_st_tid),
        .lsu_st_data     (lsu_st_data),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data)
    );

    // ========================================================================
    // Ring port driver
    // ========================================================================
    task ring_packet(input write, input [3:0] node, input [3:0] address, input [31:0] data, input response);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = {response, write, node, address, data};
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 42'd0;
        end
    endtask

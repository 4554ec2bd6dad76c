// ============================================================================
// fgu_regfile.v   Register macros, result hold registers and load path
// ============================================================================

module fgu_regfile (
    input             clk,
    input             rst,
    input             rst_sync_n,
    input             test_enable,
    input             gate_override,

    input      [1:0]  d_tid,
    input      [4:0]  d_rs1,
    input      [4:0]  d_rs2,
    input      [4:0]  d_rd,
    input      [1:0]  read_enable_a,
    input      [1:0]  read_enable_b,
    input      [1:0]  read_enable_c,
    output     [63:0] rf_a0_data,
    output     [63:0] rf_a1_data,
    output     [63:0] rf_b0_data,
    output     [63:0] rf_b1_data,
    output     [63:0] rf_c0_data,
    output     [63:0] rf_c1_data,

    input      [4:0]  x1_run,
    input      [4:0]  h4_run,
    input      [4:0]  h5_run,
    input      [4:0]  h6_run,
    input      [4:0]  w1_run,
    input      [63:0] ga_result,
    input      [63:0] gm_result,
    input      [63:0] fa_result,
    input      [63:0] fm_result,
    input      [63:0] opc_r_st,
    output reg [63:0] h4_data,
    output reg [63:0] h5_data,
    output reg [63:0] h6_data,
    output reg [63:0] w1_data,
    output reg [63:0] w2_data,

    input             w1_write,
    input      [1:0]  w1_tid,
    input      [4:0]  w1_rd,

    input      [1:0]  h5_write_pair,
    input             lsu_ld_valid,
    input      [1:0]  lsu_ld_tid,
    input      [4:0]  lsu_ld_rd,
    input      [63:0] lsu_ld_data,
    output     [1:0]  lsu_ld_ready,
    output            load_accept,
    output reg        lw1_valid,
    output reg [1:0]  lw1_tid,
    output reg [4:0]  lw1_rd,
    output reg [63:0] lw2_data
);

    localparam PIPE_GA = 0;
    localparam PIPE_GM = 1;
    localparam PIPE_FA = 2;
    localparam PIPE_FM = 3;
    localparam PIPE_ST = 4;

    // ========================================================================
    // Load acceptance
    // ========================================================================

    // Ready for pair p is low when the operation now at age 5 will hold the
    // write slot of bank p one cycle after the load would sit in LW1.
    reg [1:0] load_ready;

    always @(posedge clk) begin
        if (rst)
            load_ready <= 2'b11;
        else
            load_ready <= ~h5_write_pair;
    end

    // The synchronized reset clears asynchronously, so ready drops as soon
    // as rst_n falls, ahead of the synchronous clear of the flop.
    assign lsu_ld_ready = load_ready & {2{rst_sync_n}};
    assign load_accept  = lsu_ld_valid & lsu_ld_ready[lsu_ld_tid[1]];

    reg [63:0] lw1_data;

    wire lw1_gated_clk;
    wire lw2_gated_clk;

    fgu_clock_gate u_gate_lw1 (
        .clk         (clk),
        .enable      (load_accept | gate_override),
        .test_enable (test_enable),
        .gated_clk   (lw1_gated_clk)
    );

    fgu_clock_gate u_gate_lw2 (
        .clk         (clk),
        .enable      (lw1_valid | gate_override),
        .test_enable (test_enable),
        .gated_clk   (lw2_gated_clk)
    );

    always @(posedge clk) begin
        if (rst)
            lw1_valid <= 1'b0;
        else
            lw1_valid <= load_accept;
    end

    always @(posedge clk) begin
        lw1_tid <= lsu_ld_tid;
        lw1_rd  <= lsu_ld_rd;
    end

    always @(posedge lw1_gated_clk) begin
        lw1_data <= lsu_ld_data;
    end

    always @(posedge lw2_gated_clk) begin
        lw2_data <= lw1_data;
    end

    // ========================================================================
    // Result hold registers, H4 to W2
    // ========================================================================

    wire h4_gated_clk;
    wire h5_gated_clk;
    wire h6_gated_clk;
    wire w1_gated_clk;
    wire w2_gated_clk;

    wire h4_load = x1_run[PIPE_GA] | x1_run[PIPE_ST];
    wire h5_load = h4_run[PIPE_GA] | h4_run[PIPE_ST];
    wire h6_load = h5_run[PIPE_GA] | h5_run[PIPE_ST] | h5_run[PIPE_GM] | h5_run[PIPE_FA];
    wire w1_load = |h6_run;
    wire w2_load = |w1_run;

    fgu_clock_gate u_gate_h4 (
        .clk         (clk),
        .enable      (h4_load | gate_override),
        .test_enable (test_enable),
        .gated_clk   (h4_gated_clk)
    );

    fgu_clock_gate u_gate_h5 (
        .clk         (clk),
        .enable      (h5_load | gate_override),
        .test_enable (test_enable),
        .gated_clk   (h5_gated_clk)
    );

    fgu_clock_gate u_gate_h6 (
        .clk         (clk),
        .enable      (h6_load | gate_override),
        .test_enable (test_enable),
        .gated_clk   (h6_gated_clk)
    );

    fgu_clock_gate u_gate_w1 (
        .clk         (clk),
        .enable      (w1_load | gate_override),
        .test_enable (test_enable),
        .gated_clk   (w1_gated_clk)
    );

    fgu_clock_gate u_gate_w2 (
        .clk         (clk),
        .enable      (w2_load | gate_override),
        .test_enable (test_enable),
        .gated_clk   (w2_gated_clk)
    );

    // Store data rides the same registers as the graphics-add result
    always @(posedge h4_gated_clk) begin
        h4_data <= x1_run[PIPE_ST] ? opc_r_st : ga_result;
    end

    always @(posedge h5_gated_clk) begin
        h5_data <= h4_data;
    end

    // The late pipe results enter the last AND-OR level
    wire h6_hold = h5_run[PIPE_GA] | h5_run[PIPE_ST];
    wire w1_hold = ~h6_run[PIPE_FM];

    wire [63:0] h6_next = ({64{h6_hold}} & h5_data)
                        | ({64{h5_run[PIPE_GM]}} & gm_result)
                        | ({64{h5_run[PIPE_FA]}} & fa_result);

    wire [63:0] w1_next = ({64{w1_hold}} & h6_data)
                        | ({64{h6_run[PIPE_FM]}} & fm_result);

    always @(posedge h6_gated_clk) begin
        h6_data <= h6_next;
    end

    always @(posedge w1_gated_clk) begin
        w1_data <= w1_next;
    end

    always @(posedge w2_gated_clk) begin
        w2_data <= w1_data;
    end

    // ========================================================================
    // Bank write select
    // ========================================================================

    // W1 takes the bank only with a valid register write. A store, compare,
    // trap or killed operation at age 7 leaves the slot to a load in LW1.
    wire bank0_from_w1   = w1_write & ~w1_tid[1];
    wire bank1_from_w1   = w1_write & w1_tid[1];
    wire bank0_from_load = lw1_valid & ~lw1_tid[1];
    wire bank1_from_load = lw1_valid & lw1_tid[1];

    wire bank0_write = (bank0_from_w1 | bank0_from_load) & rst_sync_n;
    wire bank1_write = (bank1_from_w1 | bank1_from_load) & rst_sync_n;

    wire [5:0]  w1_address   = {w1_tid[0], w1_rd};
    wire [5:0]  load_address = {lw1_tid[0], lw1_rd};

    wire [5:0]  bank0_address = bank0_from_w1 ? w1_address : load_address;
    wire [5:0]  bank1_address = bank1_from_w1 ? w1_address : load_address;
    wire [63:0] bank0_data    = bank0_from_w1 ? w1_data : lw1_data;
    wire [63:0] bank1_data    = bank1_from_w1 ? w1_data : lw1_data;

    // ========================================================================
    // Register macros, copies A (rs1), B (rs2), C (rd)
    // ========================================================================

    wire [5:0] read_address_a = {d_tid[0], d_rs1};
    wire [5:0] read_address_b = {d_tid[0], d_rs2};
    wire [5:0] read_address_c = {d_tid[0], d_rd};

    fgu_rf_sram u_sram_a0 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_a[0]),
        .read_address  (read_address_a),
        .read_data     (rf_a0_data),
        .write_enable  (bank0_write),
        .write_address (bank0_address),
        .write_data    (bank0_data)
    );

    fgu_rf_sram u_sram_a1 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_a[1]),
        .read_address  (read_address_a),
        .read_data     (rf_a1_data),
        .write_enable  (bank1_write),
        .write_address (bank1_address),
        .write_data    (bank1_data)
    );

    fgu_rf_sram u_sram_b0 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_b[0]),
        .read_address  (read_address_b),
        .read_data     (rf_b0_data),
        .write_enable  (bank0_write),
        .write_address (bank0_address),
        .write_data    (bank0_data)
    );

    fgu_rf_sram u_sram_b1 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_b[1]),
        .read_address  (read_address_b),
        .read_data     (rf_b1_data),
        .write_enable  (bank1_write),
        .write_address (bank1_address),
        .write_data    (bank1_data)
    );

    fgu_rf_sram u_sram_c0 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_c[0]),
        .read_address  (read_address_c),
        .read_data     (rf_c0_data),
        .write_enable  (bank0_write),
        .write_address (bank0_address),
        .write_data    (bank0_data)
    );

    fgu_rf_sram u_sram_c1 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_c[1]),
        .read_address  (read_address_c),
        .read_data     (rf_c1_data),
        .write_enable  (bank1_write),
        .write_address (bank1_address),
        .write_data    (bank1_data)
    );

endmodule

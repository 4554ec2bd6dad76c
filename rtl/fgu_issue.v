// ============================================================================
// fgu_issue.v   Decode, age tags, kill window and bypass selects
// ============================================================================

module fgu_issue (
    input             clk,
    input             rst,

    input             pick_valid,
    input      [1:0]  pick_tid,
    input      [5:0]  pick_opcode,
    input      [4:0]  pick_rs1,
    input      [4:0]  pick_rs2,
    input      [4:0]  pick_rd,
    input      [1:0]  pick_rm,

    input      [3:0]  pipe_disable,

    input             lw1_valid,
    input      [1:0]  lw1_tid,
    input      [4:0]  lw1_rd,

    input             fa_unfinished,
    input             fm_unfinished,

    output reg        d_valid,
    output reg [1:0]  d_tid,
    output reg [4:0]  d_rs1,
    output reg [4:0]  d_rs2,
    output reg [4:0]  d_rd,
    output     [4:0]  d_pipe,
    output     [1:0]  read_enable_a,
    output     [1:0]  read_enable_b,
    output     [1:0]  read_enable_c,

    output reg [11:0] r_sel_a,
    output reg [11:0] r_sel_b,
    output reg [11:0] r_sel_c,
    output reg [4:0]  r_run,
    output reg [5:0]  r_opcode,
    output reg [1:0]  r_rm,

    output reg [4:0]  x1_run,
    output reg [4:0]  h4_run,
    output reg [4:0]  h5_run,
    output reg [4:0]  h6_run,
    output reg [4:0]  w1_run,
    output     [1:0]  h5_write_pair,

    output reg        w1_valid,
    output reg [1:0]  w1_tid,
    output reg [4:0]  w1_rd,
    output reg        w1_write,
    output reg        w1_unfinished,
    output reg        w1_killed,
    output reg        w1_compare
);

    localparam PIPE_GA = 0;
    localparam PIPE_GM = 1;
    localparam PIPE_FA = 2;
    localparam PIPE_FM = 3;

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
    // Kill window
    // ========================================================================

    // An unfinished operation at age 7 kills every younger operation of its
    // thread now in ages 0 to 6, and the issues of the next two cycles.
    wire       kill_now = w1_valid & w1_unfinished & ~w1_killed;
    wire [3:0] kill_thread = {4{kill_now}} & (4'b0001 << w1_tid);

    reg  [3:0] kill_first;
    reg  [3:0] kill_second;

    always @(posedge clk) begin
        if (rst) begin
            kill_first  <= 4'd0;
            kill_second <= 4'd0;
        end else begin
            kill_first  <= kill_thread;
            kill_second <= kill_first;
        end
    end

    wire [3:0] kill_issue = kill_thread | kill_first | kill_second;

    // ========================================================================
    // D   port capture and decode
    // ========================================================================

    reg  [5:0] d_opcode;
    reg  [1:0] d_rm;
    reg        d_killed;

    always @(posedge clk) begin
        if (rst)
            d_valid <= 1'b0;
        else
            d_valid <= pick_valid;
    end

    always @(posedge clk) begin
        d_tid    <= pick_tid;
        d_opcode <= pick_opcode;
        d_rs1    <= pick_rs1;
        d_rs2    <= pick_rs2;
        d_rd     <= pick_rd;
        d_rm     <= pick_rm;
        d_killed <= kill_issue[pick_tid];
    end

    // Opcode classes
    wire d_graphics_add = (d_opcode >= 6'h01 && d_opcode <= 6'h08) || (d_opcode[5:3] == 3'b010);
    wire d_graphics_mul = (d_opcode[5:1] == 5'b10000);
    wire d_float_add    = (d_opcode >= 6'h30 && d_opcode <= 6'h3B);
    wire d_float_mul    = (d_opcode[5:1] == 5'b10100);
    wire d_store        = (d_opcode == 6'h0F);
    wire d_pdist        = (d_opcode == 6'h21);
    wire d_compare      = (d_opcode[5:1] == 5'b11010);
    wire d_unary        = d_float_add & (d_opcode >= 6'h36);

    assign d_pipe = {d_store, d_float_mul, d_float_add, d_graphics_mul, d_graphics_add};

    // Unknown opcodes and disabled pipes trap here
    wire d_unfinished = ~(|d_pipe) | (|(d_pipe[3:0] & pipe_disable));
    wire d_op_writes  = d_graphics_add | d_graphics_mul | d_float_mul | (d_float_add & ~d_compare);
    wire d_enter      = d_valid & ~d_unfinished;

    // Operand use
    wire [2:0] d_reads;

    assign d_reads[0] = d_enter & (d_graphics_add | d_graphics_mul | d_float_mul | (d_float_add & ~d_unary));
    assign d_reads[1] = d_enter & (d_graphics_add | d_graphics_mul | d_float_mul | d_float_add);
    assign d_reads[2] = d_enter & (d_store | d_pdist);

    // ========================================================================
    // Age tags, R to W1
    // ========================================================================

    reg  [1:0] r_tid;
    reg  [4:0] r_rd;
    reg        r_valid;
    reg        r_op_writes;
    reg        r_compare;
    reg        r_unfinished;
    reg        r_killed;

    reg  [1:0] x1_tid;
    reg  [4:0] x1_rd;
    reg        x1_valid;
    reg        x1_op_writes;
    reg        x1_compare;
    reg        x1_unfinished;
    reg        x1_killed;

    reg  [1:0] h4_tid;
    reg  [4:0] h4_rd;
    reg        h4_valid;
    reg        h4_op_writes;
    reg        h4_compare;
    reg        h4_unfinished;
    reg        h4_killed;

    reg  [1:0] h5_tid;
    reg  [4:0] h5_rd;
    reg        h5_valid;
    reg        h5_op_writes;
    reg        h5_compare;
    reg        h5_unfinished;
    reg        h5_killed;

    reg  [1:0] h6_tid;
    reg  [4:0] h6_rd;
    reg        h6_valid;
    reg        h6_op_writes;
    reg        h6_compare;
    reg        h6_unfinished;
    reg        h6_killed;

    // Trap status of the late pipes
    wire h6_unfinished_next = h5_unfinished | (h5_run[PIPE_FA] & fa_unfinished);
    wire w1_unfinished_next = h6_unfinished | (h6_run[PIPE_FM] & fm_unfinished);
    wire w1_killed_next     = h6_killed | kill_thread[h6_tid];

    // Valid bits and pipe one-hots
    always @(posedge clk) begin
        if (rst) begin
            r_valid  <= 1'b0;
            x1_valid <= 1'b0;
            h4_valid <= 1'b0;
            h5_valid <= 1'b0;
            h6_valid <= 1'b0;
            w1_valid <= 1'b0;
            r_run    <= 5'd0;
            x1_run   <= 5'd0;
            h4_run   <= 5'd0;
            h5_run   <= 5'd0;
            h6_run   <= 5'd0;
            w1_run   <= 5'd0;
            w1_write <= 1'b0;
        end else begin
            r_valid  <= d_valid;
            x1_valid <= r_valid;
            h4_valid <= x1_valid;
            h5_valid <= h4_valid;
            h6_valid <= h5_valid;
            w1_valid <= h6_valid;
            r_run    <= d_pipe & {5{d_enter}};
            x1_run   <= r_run;
            h4_run   <= x1_run;
            h5_run   <= h4_run;
            h6_run   <= h5_run;
            w1_run   <= h6_run;
            w1_write <= h6_valid & h6_op_writes & ~w1_unfinished_next & ~w1_killed_next;
        end
    end

    // Tag fields
    always @(posedge clk) begin
        r_tid         <= d_tid;
        r_rd          <= d_rd;
        r_opcode      <= d_opcode;
        r_rm          <= d_rm;
        r_op_writes   <= d_op_writes;
        r_compare     <= d_compare;
        r_unfinished  <= d_unfinished;
        r_killed      <= d_killed | kill_thread[d_tid];

        x1_tid        <= r_tid;
        x1_rd         <= r_rd;
        x1_op_writes  <= r_op_writes;
        x1_compare    <= r_compare;
        x1_unfinished <= r_unfinished;
        x1_killed     <= r_killed | kill_thread[r_tid];

        h4_tid        <= x1_tid;
        h4_rd         <= x1_rd;
        h4_op_writes  <= x1_op_writes;
        h4_compare    <= x1_compare;
        h4_unfinished <= x1_unfinished;
        h4_killed     <= x1_killed | kill_thread[x1_tid];

        h5_tid        <= h4_tid;
        h5_rd         <= h4_rd;
        h5_op_writes  <= h4_op_writes;
        h5_compare    <= h4_compare;
        h5_unfinished <= h4_unfinished;
        h5_killed     <= h4_killed | kill_thread[h4_tid];

        h6_tid        <= h5_tid;
        h6_rd         <= h5_rd;
        h6_op_writes  <= h5_op_writes;
        h6_compare    <= h5_compare;
        h6_unfinished <= h6_unfinished_next;
        h6_killed     <= h5_killed | kill_thread[h5_tid];

        w1_tid        <= h6_tid;
        w1_rd         <= h6_rd;
        w1_compare    <= h6_compare;
        w1_unfinished <= w1_unfinished_next;
        w1_killed     <= w1_killed_next;
    end

    // Load ready is cleared by the opcode alone, whatever the later fate of
    // the operation, so it follows the valid bit and not the kill.
    assign h5_write_pair[0] = h5_valid & h5_op_writes & ~h5_tid[1];
    assign h5_write_pair[1] = h5_valid & h5_op_writes & h5_tid[1];

    // ========================================================================
    // Bypass selects
    // ========================================================================

    // A producer may be forwarded only while it will still write. Killed
    // operations never match, so a restarted thread cannot see their results.
    wire r_forward  = r_valid  & r_op_writes  & ~r_unfinished  & ~r_killed;
    wire x1_forward = x1_valid & x1_op_writes & ~x1_unfinished & ~x1_killed;
    wire h4_forward = h4_valid & h4_op_writes & ~h4_unfinished & ~h4_killed;
    wire h5_forward = h5_valid & h5_op_writes & ~h5_unfinished & ~h5_killed;
    wire h6_forward = h6_valid & h6_op_writes & ~h6_unfinished & ~h6_killed;

    wire [14:0] d_source = {d_rd, d_rs2, d_rs1};
    wire [35:0] d_select;
    wire [2:0]  d_from_file;

    genvar operand;
    generate
        for (operand = 0; operand < 3; operand = operand + 1) begin : g_operand
            wire [4:0] source = d_source[5*operand+4:5*operand];

            // A producer now in stage r is one cycle older when this operand
            // reaches R. So r maps to the GA result, x1 to H4, h4 to H5 or the
            // GM and FA results, h5 to H6 or the FM result, h6 to W1, w1 to W2,
            // and the load in LW1 to LW2.
            wire hit_load = lw1_valid & (lw1_tid == d_tid) & (lw1_rd == source);
            wire hit_r    = r_forward  & (r_tid  == d_tid) & (r_rd  == source);
            wire hit_x1   = x1_forward & (x1_tid == d_tid) & (x1_rd == source);
            wire hit_h4   = h4_forward & (h4_tid == d_tid) & (h4_rd == source);
            wire hit_h5   = h5_forward & (h5_tid == d_tid) & (h5_rd == source);
            wire hit_h6   = h6_forward & (h6_tid == d_tid) & (h6_rd == source);
            wire hit_w1   = w1_write   & (w1_tid == d_tid) & (w1_rd == source);

            // Youngest producer first
            wire above_r  = hit_load;
            wire above_x1 = above_r  | hit_r;
            wire above_h4 = above_x1 | hit_x1;
            wire above_h5 = above_h4 | hit_h4;
            wire above_h6 = above_h5 | hit_h5;
            wire above_w1 = above_h6 | hit_h6;
            wire no_hit   = ~(above_w1 | hit_w1);

            wire take_r  = hit_r  & ~above_r;
            wire take_x1 = hit_x1 & ~above_x1;
            wire take_h4 = hit_h4 & ~above_h4;
            wire take_h5 = hit_h5 & ~above_h5;
            wire take_h6 = hit_h6 & ~above_h6;
            wire take_w1 = hit_w1 & ~above_w1;

            wire [11:0] select;

            assign select[SRC_LW2] = hit_load;
            assign select[SRC_GA]  = take_r  & r_run[PIPE_GA];
            assign select[SRC_H4]  = take_x1 & x1_run[PIPE_GA];
            assign select[SRC_H5]  = take_h4 & h4_run[PIPE_GA];
            assign select[SRC_GM]  = take_h4 & h4_run[PIPE_GM];
            assign select[SRC_FA]  = take_h4 & h4_run[PIPE_FA];
            assign select[SRC_H6]  = take_h5 & ~h5_run[PIPE_FM];
            assign select[SRC_FM]  = take_h5 & h5_run[PIPE_FM];
            assign select[SRC_W1]  = take_h6;
            assign select[SRC_W2]  = take_w1;
            assign select[SRC_RF0] = no_hit & ~d_tid[1];
            assign select[SRC_RF1] = no_hit & d_tid[1];

            assign d_select[12*operand+11:12*operand] = select;
            assign d_from_file[operand]               = no_hit & d_reads[operand];
        end
    endgenerate

    always @(posedge clk) begin
        r_sel_a <= d_select[11:0];
        r_sel_b <= d_select[23:12];
        r_sel_c <= d_select[35:24];
    end

    // Read only the bank of the thread pair, and only when no producer is in flight
    assign read_enable_a = {d_from_file[0] & d_tid[1], d_from_file[0] & ~d_tid[1]};
    assign read_enable_b = {d_from_file[1] & d_tid[1], d_from_file[1] & ~d_tid[1]};
    assign read_enable_c = {d_from_file[2] & d_tid[1], d_from_file[2] & ~d_tid[1]};

endmodule

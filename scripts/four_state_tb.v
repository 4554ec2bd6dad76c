// ============================================================================
// four_state_tb.v   No unknown control output after reset, RTL in Icarus
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    localparam real CLK_HALF_NS  = 0.588;
    localparam real RING_HALF_NS = 5.0;

    // Opcodes
    localparam [5:0] FPADD16    = 6'h01;
    localparam [5:0] FAND       = 6'h05;
    localparam [5:0] STORE      = 6'h0F;
    localparam [5:0] FALIGNDATA = 6'h13;
    localparam [5:0] FMUL8X16   = 6'h20;
    localparam [5:0] PDIST      = 6'h21;
    localparam [5:0] FMULS      = 6'h28;
    localparam [5:0] FMULD      = 6'h29;
    localparam [5:0] FADDD      = 6'h31;
    localparam [5:0] FCMPD      = 6'h35;
    localparam [5:0] FDTOX      = 6'h3B;
    localparam [5:0] FXTOD      = 6'h39;
    localparam [5:0] UNKNOWN    = 6'h3F;

    `include "fgu_bench_ports.vh"

    // ========================================================================
    // Unknown value monitor
    // ========================================================================
    // Outputs are sampled in mid-cycle from the moment both resets are
    // asserted. A field is judged only in cycles where its valid is high.
    reg checking = 1'b0;

    integer cmpl_cycles    = 0;
    integer cmpl_valids    = 0;
    integer cmpl_unknown   = 0;
    integer ready_unknown  = 0;
    integer store_valids   = 0;
    integer store_unknown  = 0;
    integer ring_cycles    = 0;
    integer ring_valids    = 0;
    integer ring_unknown   = 0;
    integer unfinished     = 0;
    integer killed         = 0;
    integer loads_accepted = 0;

    task report_unknown(input [8*16-1:0] name, input [63:0] value);
        $display("unknown %0s = %h at %0.3f ns", name, value, $realtime);
    endtask

    always @(negedge clk) begin
        if (checking) begin
            cmpl_cycles = cmpl_cycles + 1;
            if (^lsu_ld_ready === 1'bx) begin
                ready_unknown = ready_unknown + 1;
                report_unknown("lsu_ld_ready", lsu_ld_ready);
            end
            if (cmpl_valid === 1'b1) begin
                cmpl_valids = cmpl_valids + 1;
                unfinished  = unfinished + cmpl_unfinished;
                killed      = killed + cmpl_killed;
                if (^{cmpl_tid, cmpl_flags, cmpl_fcc, cmpl_unfinished, cmpl_killed} === 1'bx) begin
                    cmpl_unknown = cmpl_unknown + 1;
                    report_unknown("cmpl fields", {cmpl_tid, cmpl_flags, cmpl_fcc, cmpl_unfinished, cmpl_killed});
                end
            end else if (cmpl_valid !== 1'b0) begin
                cmpl_unknown = cmpl_unknown + 1;
                report_unknown("cmpl_valid", cmpl_valid);
            end
            if (lsu_st_valid === 1'b1) begin
                store_valids = store_valids + 1;
                if (^{lsu_st_tid, lsu_st_data} === 1'bx) begin
                    store_unknown = store_unknown + 1;
                    report_unknown("lsu_st_data", lsu_st_data);
                end
            end else if (lsu_st_valid !== 1'b0) begin
                store_unknown = store_unknown + 1;
                report_unknown("lsu_st_valid", lsu_st_valid);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            ring_cycles = ring_cycles + 1;
            if (ring_out_valid === 1'b1) begin
                ring_valids = ring_valids + 1;
                if (^ring_out_data === 1'bx) begin
                    ring_unknown = ring_unknown + 1;
                    report_unknown("ring_out_data", ring_out_data);
                end
            end else if (ring_out_valid !== 1'b0) begin
                ring_unknown = ring_unknown + 1;
                report_unknown("ring_out_valid", ring_out_valid);
            end
        end
    end

    // ========================================================================
    // Core port drivers
    // ========================================================================
    // Inputs change on the falling edge, half a cycle from the sampling edge.
    task idle_cycles(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(negedge clk);
        end
    endtask

    // Each call issues one operation in the next cycle, and stop_issue ends
    // the stream.
    task issue(input [1:0] tid, input [5:0] opcode, input [4:0] rs1, input [4:0] rs2, input [4:0] rd);
        begin
            @(negedge clk);
            pick_valid  = 1'b1;
            pick_tid    = tid;
            pick_opcode = opcode;
            pick_rs1    = rs1;
            pick_rs2    = rs2;
            pick_rd     = rd;
            pick_rm     = tid;
        end
    endtask

    task stop_issue;
        begin
            @(negedge clk);
            pick_valid  = 1'b0;
            pick_opcode = 6'd0;
        end
    endtask

    // The load is held until its pair is ready at a rising edge.
    task load(input [1:0] tid, input [4:0] rd, input [63:0] data);
        begin
            @(negedge clk);
            lsu_ld_valid = 1'b1;
            lsu_ld_tid   = tid;
            lsu_ld_rd    = rd;
            lsu_ld_data  = data;
            @(posedge clk);
            while (lsu_ld_ready[tid[1]] !== 1'b1)
                @(posedge clk);
            loads_accepted = loads_accepted + 1;
            @(negedge clk);
            lsu_ld_valid = 1'b0;
            lsu_ld_data  = 64'd0;
        end
    endtask

    // Binary64 near 2 in the upper word, binary32 near 1 in the lower word,
    // so that both formats see normal operands.
    function [63:0] operand(input [1:0] tid, input [4:0] register);
        operand = {32'h40000000 | {tid, register, 12'h000}, 32'h3F800000 | {tid, register, 14'h0000}};
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================
    integer thread;
    integer load_thread;
    integer register;
    integer round;
    reg     traffic = 1'b0;

    initial begin
        // Both resets from power-up
        #3;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #0.1;
        checking = 1'b1;
        #40;
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        // Idle ports
        idle_cycles(40);

        // Registers 1 to 12 of every thread from the load port
        for (register = 1; register <= 12; register = register + 1)
            for (thread = 0; thread < 4; thread = thread + 1)
                load(thread, register, operand(thread, register));

        // Operations of the four threads in turn, so that each thread issues
        // every fourth cycle and never waits on a result
        traffic = 1'b1;
        for (round = 0; round < 12; round = round + 1) begin
            for (thread = 0; thread < 4; thread = thread + 1) begin
                case (round)
                    0:  issue(thread, FADDD,      1, 2, 5);
                    1:  issue(thread, FMULD,      1, 2, 6);
                    2:  issue(thread, FPADD16,    3, 4, 7);
                    3:  issue(thread, FMUL8X16,   3, 4, 8);
                    4:  issue(thread, PDIST,      1, 2, 3);
                    5:  issue(thread, FCMPD,      5, 6, 9);
                    6:  issue(thread, FDTOX,      1, 5, 9);
                    7:  issue(thread, thread == 3 ? UNKNOWN : FXTOD, 1, 9, 10);
                    8:  issue(thread, STORE,      1, 2, 5);
                    9:  issue(thread, FALIGNDATA, 7, 8, 11);
                    10: issue(thread, FMULS,      1, 2, 12);
                    11: issue(thread, STORE,      1, 2, 3);
                endcase
            end
        end
        repeat (2)
            for (thread = 0; thread < 4; thread = thread + 1)
                issue(thread, FAND, 5, 6, 14);
        stop_issue;
        traffic = 1'b0;
    end

    // Loads of a register that no operation touches, during the traffic
    initial begin
        @(posedge traffic);
        idle_cycles(10);
        for (load_thread = 0; load_thread < 4; load_thread = load_thread + 1)
            load(load_thread, 13, operand(load_thread, 13));
    end

    initial begin
        @(posedge ring_rst_n);
        repeat (4)
            @(negedge ring_clk);

        // Configuration, a read, and packets for other nodes
        ring_packet(1'b1, 4'd2, 4'd1, 32'h0000_1932, 1'b0);
        ring_packet(1'b1, 4'd2, 4'd2, 32'h0000_000F, 1'b0);
        ring_packet(1'b0, 4'd2, 4'd0, 32'h0000_0000, 1'b0);
        ring_packet(1'b0, 4'd5, 4'd4, 32'h1234_5678, 1'b0);
        ring_packet(1'b1, 4'd2, 4'd3, 32'hFFFF_FFFF, 1'b1);

        // Counter reads after the first snapshot has reached the ring
        repeat (30)
            @(negedge ring_clk);
        ring_packet(1'b0, 4'd2, 4'd4, 32'h0000_0000, 1'b0);
        ring_packet(1'b0, 4'd2, 4'd5, 32'h0000_0000, 1'b0);
        ring_packet(1'b0, 4'd2, 4'd10, 32'h0000_0000, 1'b0);
        ring_packet(1'b0, 4'd2, 4'd11, 32'h0000_0000, 1'b0);
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    integer failures;

    initial begin
        #900;
        checking = 1'b0;
        failures = cmpl_unknown + ready_unknown + store_unknown + ring_unknown;

        $display("");
        $display("%-16s %8s %8s %8s", "output", "cycles", "valid", "unknown");
        $display("%-16s %8d %8d %8d", "cmpl_*", cmpl_cycles, cmpl_valids, cmpl_unknown);
        $display("%-16s %8d %8s %8d", "lsu_ld_ready", cmpl_cycles, "-", ready_unknown);
        $display("%-16s %8d %8d %8d", "lsu_st_*", cmpl_cycles, store_valids, store_unknown);
        $display("%-16s %8d %8d %8d", "ring_out_*", ring_cycles, ring_valids, ring_unknown);
        $display("loads accepted %0d, unfinished %0d, killed %0d", loads_accepted, unfinished, killed);
        $display("");

        // A valid that never rose leaves its fields unjudged
        if (cmpl_valids == 0 || store_valids == 0 || ring_valids == 0)
            failures = failures + 1;
        if (failures > 0)
            $fatal(1, "FAIL four_state: %0d unknown or unexercised outputs", failures);
        $display("PASS four_state");
        $finish;
    end

endmodule

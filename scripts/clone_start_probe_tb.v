// ============================================================================
// clone_start_probe_tb.v   GM operand clones started apart from their originals
// ============================================================================
// A probe of the final netlist in Icarus, with the kit's cell models. The GM
// operand registers of u_bypass have no reset and load only behind the GM
// clock gate, and the flow gives some of them clones. Until the first GM
// operation, a clone may hold a value other than its original's, as after
// power-up. Setting the clock-gate override (CTRL bit 4) before any GM
// operation opens the gate of the GM x2 registers, which then capture the x1
// logic of those never-loaded operands.
//
// The bench loads every register behind the GM operand gate, clones
// included, with the same start values (a PDIST opcode and three operands),
// each clone inverted when +apart is given. After the core
// reset it writes CTRL = 0x10 over the ring, issues nothing, and reads the
// x2 registers at the first edge at which the distance registers capture.
// Their carry-save pair must then sum to the byte distance of the originals'
// values plus the accumulator's low bits, as one register of each bit in the
// RTL gives. The bench prints "consistent" or "inconsistent" and every x2
// register, and then the outputs for 100 cycles, each field only while its
// valid is high; the make target judges both runs and compares the outputs.
//
// clone_start_targets.vh comes from scripts/clone_start_targets.py, and
// fgu_bench_ports.vh holds the ports, the instance and the ring driver.

`timescale 1ns / 1ps

module clone_start_probe_tb;

    localparam real CLK_HALF_NS  = 0.588;
    localparam real RING_HALF_NS = 5.0;

    localparam [63:0] START_A = 64'h0F1E_2D3C_4B5A_6978;
    localparam [63:0] START_B = 64'h3377_BBFF_0044_88CC;
    localparam [63:0] START_C = 64'h0000_0000_0000_0155;
    localparam [5:0]  PDIST   = 6'h21;

    localparam integer OUTPUT_CYCLES = 100;

    `include "fgu_bench_ports.vh"

    `include "clone_start_targets.vh"

    // Byte distance of the originals' values, plus the accumulator's low
    // bits, as the RTL's x1 distance tree sums them
    function [11:0] expected_distance(input [63:0] a, input [63:0] b, input [63:0] c);
        integer index;
        reg [11:0] total;
        begin
            total = {1'b0, c[10:0]};
            for (index = 0; index < 8; index = index + 1)
                total = total + ((a[8*index +: 8] >= b[8*index +: 8])
                                 ? a[8*index +: 8] - b[8*index +: 8]
                                 : b[8*index +: 8] - a[8*index +: 8]);
            expected_distance = total;
        end
    endfunction

    reg     apart;
    reg     watching      = 1'b0;
    reg     captured_done = 1'b0;
    integer cycles        = 0;
    reg [11:0] captured;
    reg [11:0] expected;

    initial begin
        apart = $test$plusargs("apart");

        #3;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #40;
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (10)
            @(negedge clk);

        // The start state: originals and clones as after power-up
        preset_gm_operands(START_A, START_B, START_C, PDIST, apart ? ~64'd0 : 64'd0);
        dump_gm_operands;
        repeat (10)
            @(negedge clk);
        if (^{x2_dist_sum, x2_dist_carry} !== 1'bx)
            $fatal(1, "FAIL clone_start: x2 distance registers loaded before the override");

        // Clock-gate override over the ring, no operation issued
        watching = 1'b1;
        ring_packet(1'b1, 4'd2, 4'd0, 32'h0000_0010, 1'b0);
        wait (captured_done);
        repeat (OUTPUT_CYCLES)
            @(negedge clk);
        $finish;
    end

    // Outputs from the override write on, each field only while its valid
    // is high, so that the make target can compare the two runs
    always @(negedge clk) begin
        if (watching)
            $display("out %0t cmpl %b %b ready %b store %b %h", $time,
                     cmpl_valid,
                     cmpl_valid === 1'b1 ? {cmpl_tid, cmpl_flags, cmpl_fcc, cmpl_unfinished, cmpl_killed} : 11'd0,
                     lsu_ld_ready, lsu_st_valid,
                     lsu_st_valid === 1'b1 ? {lsu_st_tid, lsu_st_data} : 66'd0);
    end

    always @(negedge ring_clk) begin
        if (watching)
            $display("out %0t ring %b %h", $time, ring_out_valid,
                     ring_out_valid === 1'b1 ? ring_out_data : 42'd0);
    end

    // The first edge at which the distance registers capture known values
    // is the first one with the x2 gate open; the operand registers load the
    // bypass's idle sources at the same edge, so later captures differ.

    always @(posedge clk) begin
        if (watching && !captured_done) begin
            #0.1;
            cycles = cycles + 1;
            if (^{x2_dist_sum, x2_dist_carry} !== 1'bx) begin
                captured = x2_dist_sum + x2_dist_carry;
                expected = expected_distance(START_A, START_B, START_C);
                $display("start state: clones %0s their originals", apart ? "apart from" : "equal to");
                $display("gate opened %0d cycles after the override write began", cycles);
                $display("distance sum %h carry %h: total %0d, originals give %0d",
                         x2_dist_sum, x2_dist_carry, captured, expected);
                dump_gm_x2;
                if (captured === expected)
                    $display("RESULT consistent");
                else
                    $display("RESULT inconsistent");
                captured_done = 1'b1;
            end else if (cycles >= 400) begin
                $fatal(1, "FAIL clone_start: the override never opened the x2 gate");
            end
        end
    end

    initial begin
        #5000;
        $fatal(1, "FAIL clone_start: time-out");
    end

endmodule

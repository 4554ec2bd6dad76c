// ============================================================================
// scan_shift_tb.sv   Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam integer CHAINS      = 8;
    localparam integer MARGIN      = 200;
    localparam integer MAX_CYCLES  = 4096;
    localparam real    HALF_PERIOD = 5.0;

    // ========================================================================
    // Expected chains
    // ========================================================================
    // Lengths and inversions come from the netlist as plusargs. Each SDFH
    // stage inverts, and so does any inverter on the scan path.
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer cycles;
    integer chain;
    integer longest;
    integer length_value;
    integer invert_value;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), invert_value))
                $fatal(1, "FAIL scan_shift: no expected length for chain %0d", chain);
            length[chain] = length_value;
            invert[chain] = invert_value;
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = longest + MARGIN;
        if (cycles > MAX_CYCLES)
            $fatal(1, "FAIL scan_shift: chains longer than %0d cycles", MAX_CYCLES - MARGIN);
    end

    // ========================================================================
    // Design in shift mode
    // ========================================================================
    // Both clocks come from one source in shift, as the tester drives them.
    // The resets stay asserted, and the functional inputs stay at zero.
    logic clk = 1'b0;
    always #(HALF_PERIOD) clk = ~clk;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    fgu dut (
        .clk             (clk),
        .rst_n           (1'b0),
        .ring_clk        (clk),
        .ring_rst_n      (1'b0),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .pick_valid      (1'b0),
        .pick_tid        (2'd0),
        .pick_opcode     (6'd0),
        .pick_rs1        (5'd0),
        .pick_rs2        (5'd0),
        .pick_rd         (5'd0),
        .pick_rm         (2'd0),
        .cmpl_valid      (),
        .cmpl_tid        (),
        .cmpl_flags      (),
        .cmpl_fcc        (),
        .cmpl_unfinished (),
        .cmpl_killed     (),
        .lsu_ld_valid    (1'b0),
        .lsu_ld_tid      (2'd0),
        .lsu_ld_rd       (5'd0),
        .lsu_ld_data     (64'd0),
        .lsu_ld_ready    (),
        .lsu_st_valid    (),
        .lsu_st_tid      (),
        .lsu_st_data     (),
        .ring_in_valid   (1'b0),
        .ring_in_data    (42'd0),
        .ring_out_valid  (),
        .ring_out_data   ()
    );

    // ========================================================================
    // Shift
    // ========================================================================
    // In each falling edge scan_out is sampled first and the next pattern
    // bit is then driven, so bit n shows at sample n + length.
    logic [CHAINS-1:0] driven  [0:MAX_CYCLES-1];
    logic [CHAINS-1:0] sampled [0:MAX_CYCLES-1];
    logic [15:0]       lfsr    [0:CHAINS-1];
    integer cycle;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 16'hACE1 ^ (16'h1111 * (chain + 1));
        #1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            sampled[cycle] = scan_out;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
                driven[cycle][chain] = lfsr[chain][0];
            end
            scan_in = driven[cycle];
        end
        judge;
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    // A chain matches at a delay when every sample from that delay on equals
    // the driven bit, inverted or not. The expected delay is tried first.
    function automatic integer chain_matches(input integer index, input integer delay, input integer inverted);
        integer n;
        begin
            chain_matches = 1;
            for (n = delay; n < cycles && chain_matches; n = n + 1)
                if (sampled[n][index] !== (driven[n - delay][index] ^ inverted[0]))
                    chain_matches = 0;
        end
    endfunction

    task judge;
        integer failures;
        integer delay;
        integer measured;
        integer polarity;
        begin
            failures = 0;
            $display("");
            $display("%-6s %9s %9s %9s  %s", "chain", "expected", "measured", "inverted", "result");
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                measured = -1;
                polarity = -1;
                if (chain_matches(chain, length[chain], invert[chain])) begin
                    measured = length[chain];
                    polarity = invert[chain];
                end else begin
                    for (delay = 1; delay <= cycles - MARGIN && measured < 0; delay = delay + 1) begin
                        if (chain_matches(chain, delay, 0)) begin
                            measured = delay;
                            polarity = 0;
                        end else if (chain_matches(chain, delay, 1)) begin
                            measured = delay;
                            polarity = 1;
                        end
                    end
                end
                if (measured == length[chain] && polarity == invert[chain]) begin
                    $display("%-6d %9d %9d %9s  pass", chain, length[chain], measured, polarity ? "yes" : "no");
                end else begin
                    failures = failures + 1;
                    if (measured < 0)
                        $display("%-6d %9d %9s %9s  FAIL, pattern never appears", chain, length[chain], "-", "-");
                    else
                        $display("%-6d %9d %9d %9s  FAIL", chain, length[chain], measured, polarity ? "yes" : "no");
                end
            end
            $display("");
            if (failures > 0)
                $fatal(1, "FAIL scan_shift: %0d of %0d chains", failures, CHAINS);
            $display("PASS scan_shift: %0d chains, %0d shift cycles", CHAINS, cycles);
            $finish;
        end
    endtask

endmodule

// ============================================================================
// fgu_tb.sv   Self-checking top-level testbench, vector driven
// ============================================================================

`timescale 1ns / 1ps

module fgu_tb;

    // ========================================================================
    // Vector layout
    // ========================================================================

    localparam int IMAGE_WORDS = 16384;
    localparam int ROW_BITS    = 248;

    localparam logic [3:0] ROW_CYCLE = 4'd1;
    localparam logic [3:0] ROW_RING  = 4'd2;
    localparam logic [3:0] ROW_END   = 4'd3;

    localparam logic [3:0] RING_NORMAL = 4'd1;
    localparam logic [3:0] RING_FIRST  = 4'd2;
    localparam logic [3:0] RING_PROBE  = 4'd3;

    localparam real RING_PERIOD_NS = 10.0;
    localparam int  LOAD_BOUND     = 16;
    localparam int  BANK_RUN_LIMIT = 15;

    typedef struct {
        logic        measure;
        logic        rst_n;
        logic        ring_rst_n;
        logic        pick_valid;
        logic [1:0]  pick_tid;
        logic [5:0]  pick_opcode;
        logic [4:0]  pick_rs1;
        logic [4:0]  pick_rs2;
        logic [4:0]  pick_rd;
        logic [1:0]  pick_rm;
        logic        ld_valid;
        logic [1:0]  ld_tid;
        logic [4:0]  ld_rd;
        logic [63:0] ld_data;
        logic        cmpl_valid;
        logic [1:0]  cmpl_tid;
        logic [4:0]  cmpl_flags;
        logic [1:0]  cmpl_fcc;
        logic        cmpl_unfinished;
        logic        cmpl_killed;
        logic [1:0]  ld_ready;
        logic        st_valid;
        logic [1:0]  st_tid;
        logic [63:0] st_data;
        logic [9:0]  mask;
    } cycle_row;

    typedef struct {
        logic [3:0]  kind;
        logic [41:0] packet;
        logic        expect_valid;
        logic [41:0] expect_packet;
        logic [31:0] data_high;
        int          row;
    } ring_item;

    function automatic cycle_row decode_cycle(logic [ROW_BITS-1:0] word);
        cycle_row c;
        c.measure         = word[243];
        c.rst_n           = word[242];
        c.ring_rst_n      = word[241];
        c.pick_valid      = word[236];
        c.pick_tid        = word[233:232];
        c.pick_opcode     = word[229:224];
        c.pick_rs1        = word[220:216];
        c.pick_rs2        = word[212:208];
        c.pick_rd         = word[204:200];
        c.pick_rm         = word[197:196];
        c.ld_valid        = word[192];
        c.ld_tid          = word[189:188];
        c.ld_rd           = word[184:180];
        c.ld_data         = word[179:116];
        c.cmpl_valid      = word[112];
        c.cmpl_tid        = word[109:108];
        c.cmpl_flags      = word[104:100];
        c.cmpl_fcc        = word[97:96];
        c.cmpl_unfinished = word[92];
        c.cmpl_killed     = word[88];
        c.ld_ready        = word[85:84];
        c.st_valid        = word[80];
        c.st_tid          = word[77:76];
        c.st_data         = word[75:12];
        c.mask            = word[9:0];
        return c;
    endfunction

    function automatic ring_item decode_ring(logic [ROW_BITS-1:0] word, int row);
        ring_item r;
        r.kind          = word[243:240];
        r.packet        = word[237:196];
        r.expect_valid  = word[192];
        r.expect_packet = word[189:148];
        r.data_high     = word[147:116];
        r.row           = row;
        return r;
    endfunction

    // ========================================================================
    // Opcode rules
    // ========================================================================

    // Pipe: 0 GA, 1 GM, 2 FA, 3 FM, 4 store, -1 unknown
    function automatic int pipe_of(logic [5:0] opcode);
        if (opcode >= 6'h01 && opcode <= 6'h08) return 0;
        if (opcode >= 6'h10 && opcode <= 6'h17) return 0;
        if (opcode == 6'h0F)                    return 4;
        if (opcode == 6'h20 || opcode == 6'h21) return 1;
        if (opcode == 6'h28 || opcode == 6'h29) return 3;
        if (opcode >= 6'h30 && opcode <= 6'h3B) return 2;
        return -1;
    endfunction

    function automatic bit writes_register(logic [5:0] opcode);
        int pipe = pipe_of(opcode);
        return pipe >= 0 && pipe <= 3 && opcode != 6'h34 && opcode != 6'h35;
    endfunction

    function automatic int use_latency(logic [5:0] opcode);
        case (pipe_of(opcode))
            0:       return 1;
            1, 2:    return 3;
            3:       return 4;
            default: return 0;
        endcase
    endfunction

    // Sources read, as {rd, rs2, rs1}
    function automatic logic [2:0] sources_of(logic [5:0] opcode);
        int pipe = pipe_of(opcode);
        if (pipe < 0)                           return 3'b000;
        if (opcode == 6'h0F)                    return 3'b100;
        if (opcode == 6'h21)                    return 3'b111;
        if (opcode >= 6'h36 && opcode <= 6'h3B) return 3'b010;
        return 3'b011;
    endfunction

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    wire  [7:0]  scan_out;
    logic        pick_valid = 1'b0;
    logic [1:0]  pick_tid = '0;
    logic [5:0]  pick_opcode = '0;
    logic [4:0]  pick_rs1 = '0;
    logic [4:0]  pick_rs2 = '0;
    logic [4:0]  pick_rd = '0;
    logic [1:0]  pick_rm = '0;
    wire         cmpl_valid;
    wire  [1:0]  cmpl_tid;
    wire  [4:0]  cmpl_flags;
    wire  [1:0]  cmpl_fcc;
    wire         cmpl_unfinished;
    wire         cmpl_killed;
    logic        lsu_ld_valid = 1'b0;
    logic [1:0]  lsu_ld_tid = '0;
    logic [4:0]  lsu_ld_rd = '0;
    logic [63:0] lsu_ld_data = '0;
    wire  [1:0]  lsu_ld_ready;
    wire         lsu_st_valid;
    wire  [1:0]  lsu_st_tid;
    wire  [63:0] lsu_st_data;
    logic        ring_in_valid = 1'b0;
    logic [41:0] ring_in_data = '0;
    wire         ring_out_valid;
    wire  [41:0] ring_out_data;

    fgu dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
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
    // Clocks, vectors and watchdog
    // ========================================================================

    logic [ROW_BITS-1:0] image [IMAGE_WORDS];
    string               test_name;
    real                 period_ns;
    int                  row_count;
    int                  row;
    ring_item            ring_queue[$];

    task automatic fail(string reason);
        $display("BENCH FAIL %s", reason);
        $error("%s", reason);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            fail("no +test=NAME given");
        $readmemh({"tests/cases/", test_name, ".hex"}, image);
        row_count = 0;
        for (int i = 0; i < IMAGE_WORDS; i++) begin
            if (image[i][247:244] == ROW_END)
                break;
            if (image[i][247:244] == ROW_CYCLE)
                row_count++;
            else if (image[i][247:244] != ROW_RING)
                fail($sformatf("vector word %0d of %s has no row kind", i, test_name));
        end
        if (row_count == 0)
            fail($sformatf("no vectors for test %s", test_name));
    end

    initial begin
        #1;
        #((row_count + 400) * period_ns + 50.0 * RING_PERIOD_NS);
        fail($sformatf("watchdog at row %0d", row));
    end

    // ========================================================================
    // Pick-unit and load-store rules
    // ========================================================================

    typedef struct {
        int producer;
        int consumer;
        bit from_load;
    } violation;

    int        writer_row     [4][32];
    int        writer_latency [4][32];
    int        load_row       [4][32];
    int        bank_run       [2];
    violation  violations[$];
    logic [2:0] completion_status [16];
    bit        reset_history [3];
    bit        load_waiting;
    int        load_wait;
    cycle_row  previous;

    function automatic bit in_reset(bit now);
        return !now || !reset_history[0] || !reset_history[1];
    endfunction

    task automatic clear_rules();
        for (int t = 0; t < 4; t++) begin
            for (int r = 0; r < 32; r++) begin
                writer_row[t][r]     = -100;
                writer_latency[t][r] = 0;
            end
        end
        bank_run[0] = 0;
        bank_run[1] = 0;
    endtask

    // A latency or load rule broken against a producer that completes normally
    // is a vector fault. Killed and unfinished producers write nothing, so a
    // restarted thread may use their registers at any distance.
    task automatic settle_violations(int n, cycle_row c);
        for (int i = violations.size() - 1; i >= 0; i--) begin
            violation v = violations[i];
            int check_row = (v.from_load ? v.producer : v.consumer) + 8;
            logic [2:0] producer_status;
            if (check_row != n)
                continue;
            producer_status = v.producer + 8 == n ? {c.cmpl_valid, c.cmpl_killed, c.cmpl_unfinished}
                                                  : completion_status[(v.producer + 8) % 16];
            assert (!(producer_status == 3'b100 && (v.from_load || (c.cmpl_valid && !c.cmpl_killed))))
            else begin
                if (v.from_load)
                    fail($sformatf("row %0d loads a register written at row %0d", v.consumer, v.producer));
                else
                    fail($sformatf("row %0d issues inside the use latency of row %0d", v.consumer, v.producer));
            end
            violations.delete(i);
        end
    endtask

    task automatic check_rules(int n, cycle_row c, bit reset);
        bit accepted;

        if (reset) begin
            clear_rules();
            violations.delete();
        end else begin
            // Load port: held until accepted, within the bound
            if (load_waiting) begin
                assert (c.ld_valid && c.ld_tid == previous.ld_tid && c.ld_rd == previous.ld_rd &&
                        c.ld_data == previous.ld_data)
                else fail($sformatf("row %0d drops or changes a load that was not accepted", n));
            end
            accepted = c.ld_valid && c.ld_ready[c.ld_tid[1]];
            if (c.ld_valid && !accepted) begin
                load_wait++;
                assert (load_wait <= LOAD_BOUND)
                else fail($sformatf("row %0d: a load has waited more than %0d cycles", n, LOAD_BOUND));
            end else begin
                load_wait = 0;
            end
            if (accepted) begin
                int t = c.ld_tid;
                int r = c.ld_rd;
                if (n - writer_row[t][r] <= 8)
                    violations.push_back('{writer_row[t][r], n, 1'b1});
                load_row[t][r] = n;
            end
            load_waiting = c.ld_valid && !accepted;

            // Issue port: latency, load and bank rules
            for (int p = 0; p < 2; p++) begin
                if (c.pick_valid && writes_register(c.pick_opcode) && c.pick_tid[1] == p)
                    bank_run[p]++;
                else
                    bank_run[p] = 0;
                assert (bank_run[p] <= BANK_RUN_LIMIT)
                else fail($sformatf("row %0d: bank %0d has no free write cycle in 16", n, p));
            end
            if (c.pick_valid) begin
                int t = c.pick_tid;
                logic [2:0] reads = sources_of(c.pick_opcode);
                int source [3];
                source[0] = c.pick_rs1;
                source[1] = c.pick_rs2;
                source[2] = c.pick_rd;
                for (int s = 0; s < 3; s++) begin
                    if (reads[s] && n - writer_row[t][source[s]] < writer_latency[t][source[s]])
                        violations.push_back('{writer_row[t][source[s]], n, 1'b0});
                end
                if (writes_register(c.pick_opcode)) begin
                    assert (n - load_row[t][c.pick_rd] > 1)
                    else fail($sformatf("row %0d writes t%0d r%0d while its load is in flight", n, t, c.pick_rd));
                    writer_row[t][c.pick_rd]     = n;
                    writer_latency[t][c.pick_rd] = use_latency(c.pick_opcode);
                end
            end
        end
        if (reset)
            load_wait = 0;
        load_waiting = load_waiting && !reset;
        completion_status[n % 16] = {c.cmpl_valid, c.cmpl_killed, c.cmpl_unfinished};
        settle_violations(n, c);
        reset_history[1] = reset_history[0];
        reset_history[0] = c.rst_n;
        previous = c;
    endtask

    // ========================================================================
    // Output check
    // ========================================================================

    task automatic check_field(int n, string name, logic [63:0] expected, logic [63:0] actual, bit masked);
        if (!masked && expected !== actual)
            fail($sformatf("row %0d (%0.1f ns) %s expected %h got %h", n, $realtime, name, expected, actual));
    endtask

    task automatic check_outputs(int n, cycle_row c);
        check_field(n, "cmpl_valid",      64'(c.cmpl_valid),      64'(cmpl_valid),      c.mask[0]);
        check_field(n, "cmpl_tid",        64'(c.cmpl_tid),        64'(cmpl_tid),        c.mask[1]);
        check_field(n, "cmpl_flags",      64'(c.cmpl_flags),      64'(cmpl_flags),      c.mask[2]);
        check_field(n, "cmpl_fcc",        64'(c.cmpl_fcc),        64'(cmpl_fcc),        c.mask[3]);
        check_field(n, "cmpl_unfinished", 64'(c.cmpl_unfinished), 64'(cmpl_unfinished), c.mask[4]);
        check_field(n, "cmpl_killed",     64'(c.cmpl_killed),     64'(cmpl_killed),     c.mask[5]);
        check_field(n, "lsu_ld_ready",    64'(c.ld_ready),        64'(lsu_ld_ready),    c.mask[6]);
        check_field(n, "lsu_st_valid",    64'(c.st_valid),        64'(lsu_st_valid),    c.mask[7]);
        check_field(n, "lsu_st_tid",      64'(c.st_tid),          64'(lsu_st_tid),      c.mask[8]);
        check_field(n, "lsu_st_data",     c.st_data,              lsu_st_data,          c.mask[9]);
    endtask

    // ========================================================================
    // Port figures
    // ========================================================================

    int issue_rows[$];
    int measured_rows;
    int measured_completions;
    int longest_latency;
    real measure_from_ns;
    real measure_to_ns;

    task automatic measure(int n, cycle_row c, bit reset);
        if (reset) begin
            issue_rows.delete();
            return;
        end
        if (cmpl_valid) begin
            if (issue_rows.size() == 0)
                fail($sformatf("row %0d: completion without an issue", n));
            if (c.measure && n - issue_rows[0] > longest_latency)
                longest_latency = n - issue_rows[0];
            void'(issue_rows.pop_front());
        end
        if (c.measure) begin
            if (measured_rows == 0)
                measure_from_ns = $realtime;
            measure_to_ns = $realtime;
            measured_rows++;
            measured_completions += cmpl_valid;
        end
        if (c.pick_valid)
            issue_rows.push_back(n);
    endtask

    // ========================================================================
    // Core clock domain
    // ========================================================================

    // Rows start at rising clk edges. Inputs before the first edge hold
    // both resets low.
    initial begin : core_side
        int index;
        cycle_row c;
        bit reset;

        index = 0;
        clear_rules();
        for (int t = 0; t < 4; t++)
            for (int r = 0; r < 32; r++)
                load_row[t][r] = -100;
        reset_history = '{0, 0, 0};
        load_waiting = 0;
        load_wait = 0;
        measured_rows = 0;
        measured_completions = 0;
        longest_latency = 0;
        row = 0;
        @(posedge clk);

        forever begin
            #(0.2 * period_ns);

            // Ring packets listed before this row
            while (image[index][247:244] == ROW_RING) begin
                ring_queue.push_back(decode_ring(image[index], row));
                index++;
            end
            if (image[index][247:244] == ROW_END)
                break;
            c = decode_cycle(image[index]);
            index++;

            rst_n        = c.rst_n;
            ring_rst_n   = c.ring_rst_n;
            pick_valid   = c.pick_valid;
            pick_tid     = c.pick_tid;
            pick_opcode  = c.pick_opcode;
            pick_rs1     = c.pick_rs1;
            pick_rs2     = c.pick_rs2;
            pick_rd      = c.pick_rd;
            pick_rm      = c.pick_rm;
            lsu_ld_valid = c.ld_valid;
            lsu_ld_tid   = c.ld_tid;
            lsu_ld_rd    = c.ld_rd;
            lsu_ld_data  = c.ld_data;
            reset = in_reset(c.rst_n);
            check_rules(row, c, reset);

            #(0.6 * period_ns);
            check_outputs(row, c);
            measure(row, c, reset);

            @(posedge clk);
            row++;
        end

        pick_valid = 1'b0;
        lsu_ld_valid = 1'b0;
        while (ring_queue.size() != 0)
            @(posedge clk);
        repeat (3) @(negedge ring_clk);

        if (measured_rows > 0) begin
            $display("FIGURE ops_per_kcycle %0d", (measured_completions * 1000) / measured_rows);
            $display("FIGURE issue_to_completion_cycles %0d", longest_latency);
            $display("FIGURE steady_from_ns %0d", int'(measure_from_ns));
            $display("FIGURE steady_to_ns %0d", int'(measure_to_ns));
        end
        $display("test=%s: %0d cycles and %0d ring responses checked", test_name, row, ring_checked);
        $display("BENCH PASS");
        $finish;
    end

    // ========================================================================
    // Ring clock domain
    // ========================================================================

    // Edges since ring_rst_n was first sampled high: 0 after R0, 1 after R1.
    // The node serves packets presented in the cycle that ends at R2 or later.
    int       since_release = -1;
    bit       ring_acted = 0;
    bit       ring_sent = 0;
    ring_item ring_last;
    int       ring_checked = 0;

    task automatic check_ring();
        logic        expect_valid = 1'b0;
        logic [41:0] expect_data = '0;
        logic [31:0] data_high = '0;
        bit          gated = !ring_rst_n || since_release < 2;

        if (ring_sent && ring_last.expect_valid && !gated) begin
            expect_valid = 1'b1;
            expect_data  = ring_last.expect_packet;
            data_high    = ring_last.data_high;
        end
        if (ring_sent && ring_last.expect_valid && gated)
            fail($sformatf("ring packet of row %0d sent into a ring reset", ring_last.row));
        if (ring_out_valid !== expect_valid)
            fail($sformatf("ring response of row %0d: ring_out_valid expected %b got %b",
                           ring_last.row, expect_valid, ring_out_valid));
        if (!expect_valid && ring_out_data !== '0)
            fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
        if (expect_valid) begin
            if (ring_out_data[41:32] !== expect_data[41:32] || ring_out_data[31:0] < expect_data[31:0] ||
                ring_out_data[31:0] > data_high)
                fail($sformatf("ring response of row %0d: expected %h (data up to %h) got %h",
                               ring_last.row, expect_data, data_high, ring_out_data));
            ring_checked++;
        end
    endtask

    initial begin : ring_side
        ring_item head;

        forever begin
            @(posedge ring_clk);
            if (!ring_rst_n) begin
                since_release = -1;
                ring_acted = 1;
            end else if (since_release < 8) begin
                since_release++;
            end

            @(negedge ring_clk);
            if (ring_acted)
                check_ring();

            ring_sent = 0;
            if (ring_queue.size() != 0) begin
                head = ring_queue[0];
                case (head.kind)
                    RING_PROBE: begin
                        if (since_release > 0 && ring_rst_n)
                            fail($sformatf("ring packet of row %0d missed the last reset cycle", head.row));
                        ring_sent = since_release == 0 && ring_rst_n;
                    end
                    RING_FIRST: begin
                        if (since_release > 1 && ring_rst_n)
                            fail($sformatf("ring packet of row %0d missed the first cycle after reset", head.row));
                        ring_sent = since_release == 1 && ring_rst_n;
                    end
                    default: ring_sent = since_release >= 1 && ring_rst_n;
                endcase
            end
            if (ring_sent) begin
                ring_last = ring_queue.pop_front();
                ring_in_valid = 1'b1;
                ring_in_data = ring_last.packet;
            end else begin
                ring_in_valid = 1'b0;
            end
        end
    end

endmodule

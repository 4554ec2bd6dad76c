// ============================================================================
// fgu_whitebox_tb.sv   Counter carries and clock-gate enables, RTL in Icarus
// ============================================================================

`timescale 1ns / 1ps

module fgu_whitebox_tb;

    localparam real CLK_PERIOD_NS  = 1.176;
    localparam real RING_HALF_NS   = 5.0;
    localparam int  LOADS_A_ROUND  = 8;

    // Opcodes
    localparam logic [5:0] FAND       = 6'h05;
    localparam logic [5:0] STORE      = 6'h0F;
    localparam logic [5:0] FALIGNDATA = 6'h13;
    localparam logic [5:0] FMUL8X16   = 6'h20;
    localparam logic [5:0] PDIST      = 6'h21;
    localparam logic [5:0] FMULD      = 6'h29;
    localparam logic [5:0] FADDD      = 6'h31;
    localparam logic [5:0] FCMPD      = 6'h35;
    localparam logic [5:0] FDTOS      = 6'h37;
    localparam logic [5:0] UNKNOWN    = 6'h3F;

    // Pipe masks, bit 0 GA to bit 4 store
    localparam logic [4:0] GA  = 5'b00001;
    localparam logic [4:0] GM  = 5'b00010;
    localparam logic [4:0] FA  = 5'b00100;
    localparam logic [4:0] FM  = 5'b01000;
    localparam logic [4:0] ST  = 5'b10000;
    localparam logic [4:0] ANY = 5'b11111;

    // Ring addresses
    localparam logic [3:0] CTRL  = 4'd0;
    localparam logic [3:0] EVSEL = 4'd1;
    localparam logic [3:0] CNTEN = 4'd2;

    // ========================================================================
    // Clocks and ports
    // ========================================================================

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    always #(RING_HALF_NS) ring_clk = ~ring_clk;

    logic        pick_valid   = 1'b0;
    logic [1:0]  pick_tid     = 2'd0;
    logic [5:0]  pick_opcode  = 6'd0;
    logic [4:0]  pick_rs1     = 5'd0;
    logic [4:0]  pick_rs2     = 5'd0;
    logic [4:0]  pick_rd      = 5'd0;
    logic        lsu_ld_valid = 1'b0;
    logic [1:0]  lsu_ld_tid   = 2'd0;
    logic [4:0]  lsu_ld_rd    = 5'd0;
    logic [63:0] lsu_ld_data  = 64'd0;
    logic        ring_in_valid = 1'b0;
    logic [41:0] ring_in_data  = 42'd0;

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
    wire [7:0]  scan_out;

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
        .pick_rm         (2'd0),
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

    string test_name;
    int    cycles      = 0;
    int    gate_checks = 0;
    int    ring_checks = 0;

    task automatic fail(string reason);
        $display("FAIL whitebox: %s at %0.3f ns", reason, $realtime);
        $fatal(1, "FAIL whitebox");
    endtask

    // ========================================================================
    // Opcode rules
    // ========================================================================

    function automatic logic [4:0] pipe_of(logic [5:0] opcode);
        if (opcode >= 6'h01 && opcode <= 6'h08) return GA;
        if (opcode >= 6'h10 && opcode <= 6'h17) return GA;
        if (opcode == STORE)                    return ST;
        if (opcode == 6'h20 || opcode == 6'h21) return GM;
        if (opcode == 6'h28 || opcode == 6'h29) return FM;
        if (opcode >= 6'h30 && opcode <= 6'h3B) return FA;
        return 5'b00000;
    endfunction

    function automatic bit writes_register(logic [5:0] opcode);
        return (pipe_of(opcode) & ~ST) != 0 && opcode != 6'h34 && opcode != FCMPD;
    endfunction

    // Copies read, as {C (rd), B (rs2), A (rs1)}
    function automatic logic [2:0] copies_read(logic [5:0] opcode);
        if (pipe_of(opcode) == 0)               return 3'b000;
        if (opcode == STORE)                    return 3'b100;
        if (opcode == PDIST)                    return 3'b111;
        if (opcode >= 6'h36 && opcode <= 6'h3B) return 3'b010;
        return 3'b011;
    endfunction

    // ========================================================================
    // Port history by age
    // ========================================================================

    // Age 0 is the cycle on the pick ports. An operation runs in its pipe
    // when its opcode is known and the pipe is not disabled as set from the
    // ring. Killed operations keep their valid bits, so they still run.
    logic [4:0] run_pipe [0:8];
    logic       issued   [0:8];
    logic [1:0] tid_at   [0:8];
    logic [5:0] op_at    [0:8];
    logic       load_at  [0:1];
    logic [1:0] load_tid [0:1];

    logic [3:0] pipe_disable_set = 4'd0;
    logic       override_set     = 1'b0;
    logic       config_moving    = 1'b0;
    logic       gate_checking    = 1'b0;

    function automatic logic runs_at(int age, logic [4:0] pipes);
        return (run_pipe[age] & pipes) != 0;
    endfunction

    function automatic logic reads_copy(int copy, int bank);
        logic [2:0] copies = copies_read(op_at[1]);
        return runs_at(1, ANY) && tid_at[1][1] == bank && copies[copy];
    endfunction

    function automatic logic writes_bank(int bank);
        logic from_w1   = runs_at(7, ANY) && writes_register(op_at[7]) && tid_at[7][1] == bank;
        logic from_load = load_at[1] && load_tid[1][1] == bank;
        return from_w1 || from_load;
    endfunction

    task automatic record_ports();
        logic [4:0] pipe = pipe_of(pick_opcode);

        for (int age = 8; age > 0; age--) begin
            run_pipe[age] = run_pipe[age-1];
            issued[age]   = issued[age-1];
            tid_at[age]   = tid_at[age-1];
            op_at[age]    = op_at[age-1];
        end
        issued[0]   = pick_valid;
        tid_at[0]   = pick_tid;
        op_at[0]    = pick_opcode;
        run_pipe[0] = pick_valid && (pipe & {1'b0, pipe_disable_set}) == 0 ? pipe : 5'b00000;

        load_at[1]  = load_at[0];
        load_tid[1] = load_tid[0];
        load_at[0]  = lsu_ld_valid && lsu_ld_ready[lsu_ld_tid[1]];
        load_tid[0] = lsu_ld_tid;
    endtask

    task automatic clear_history();
        for (int age = 0; age <= 8; age++) begin
            run_pipe[age] = 5'b00000;
            issued[age]   = 1'b0;
            tid_at[age]   = 2'd0;
            op_at[age]    = 6'd0;
        end
        load_at[0]  = 1'b0;
        load_at[1]  = 1'b0;
        load_tid[0] = 2'd0;
        load_tid[1] = 2'd0;
    endtask

    // ========================================================================
    // Clock-gate enables
    // ========================================================================

    // A pipe gate must be open exactly when a valid operation of its pipe
    // enters the stage that it clocks, or when the override is set. The
    // macro gates follow the read and write enables alone, so they may only
    // open for an operation or a load that uses that copy or bank.
    string gate_name   [0:31];
    int    gate_opened [0:31];
    int    gate_index;

    task automatic seen(string name, logic enable);
        gate_checks++;
        gate_name[gate_index] = name;
        gate_opened[gate_index] += enable === 1'b1;
        gate_index++;
    endtask

    // Either override setting may hold while CTRL crosses to clk
    task automatic pipe_gate(string name, logic enable, logic expected);
        seen(name, enable);
        if (!config_moving && enable !== (expected | override_set))
            fail($sformatf("%s enable is %b, the rule gives %b (override %b)", name, enable, expected, override_set));
    endtask

    task automatic macro_gate(string name, logic enable, logic allowed);
        seen(name, enable);
        if (enable === 1'bx || enable === 1'bz || (enable && !allowed))
            fail($sformatf("%s enable is %b with no access to it", name, enable));
    endtask

    task automatic check_gates();
        gate_index = 0;

        // Operand registers, R stage
        pipe_gate("u_bypass.u_gate_ga",    dut.u_bypass.u_gate_ga.u_icg.ENA,    runs_at(2, GA));
        pipe_gate("u_bypass.u_gate_gm",    dut.u_bypass.u_gate_gm.u_icg.ENA,    runs_at(2, GM));
        pipe_gate("u_bypass.u_gate_fa",    dut.u_bypass.u_gate_fa.u_icg.ENA,    runs_at(2, FA));
        pipe_gate("u_bypass.u_gate_fm",    dut.u_bypass.u_gate_fm.u_icg.ENA,    runs_at(2, FM));
        pipe_gate("u_bypass.u_gate_st",    dut.u_bypass.u_gate_st.u_icg.ENA,    runs_at(2, ST));

        // Execution stages
        pipe_gate("u_gmul.u_gate_x2",      dut.u_gmul.u_gate_x2.u_icg.ENA,      runs_at(3, GM));
        pipe_gate("u_gmul.u_gate_x3",      dut.u_gmul.u_gate_x3.u_icg.ENA,      runs_at(4, GM));
        pipe_gate("u_fadd.u_x2_gate",      dut.u_fadd.u_x2_gate.u_icg.ENA,      runs_at(3, FA));
        pipe_gate("u_fadd.u_x3_gate",      dut.u_fadd.u_x3_gate.u_icg.ENA,      runs_at(4, FA));
        pipe_gate("u_fmul.u_x2_gate",      dut.u_fmul.u_x2_gate.u_icg.ENA,      runs_at(3, FM));
        pipe_gate("u_fmul.u_x3_gate",      dut.u_fmul.u_x3_gate.u_icg.ENA,      runs_at(4, FM));
        pipe_gate("u_fmul.u_x4_gate",      dut.u_fmul.u_x4_gate.u_icg.ENA,      runs_at(5, FM));

        // Load path and hold registers
        pipe_gate("u_regfile.u_gate_lw1",  dut.u_regfile.u_gate_lw1.u_icg.ENA,  load_at[0]);
        pipe_gate("u_regfile.u_gate_lw2",  dut.u_regfile.u_gate_lw2.u_icg.ENA,  load_at[1]);
        pipe_gate("u_regfile.u_gate_h4",   dut.u_regfile.u_gate_h4.u_icg.ENA,   runs_at(3, GA | ST));
        pipe_gate("u_regfile.u_gate_h5",   dut.u_regfile.u_gate_h5.u_icg.ENA,   runs_at(4, GA | ST));
        pipe_gate("u_regfile.u_gate_h6",   dut.u_regfile.u_gate_h6.u_icg.ENA,   runs_at(5, GA | ST | GM | FA));
        pipe_gate("u_regfile.u_gate_w1",   dut.u_regfile.u_gate_w1.u_icg.ENA,   runs_at(6, ANY));
        pipe_gate("u_regfile.u_gate_w2",   dut.u_regfile.u_gate_w2.u_icg.ENA,   runs_at(7, ANY));
        pipe_gate("u_complete.u_gate_st",  dut.u_complete.u_gate_st.u_icg.ENA,  runs_at(7, ST));

        // Register macros
        macro_gate("u_sram_a0 read",  dut.u_regfile.u_sram_a0.u_read_gate.u_icg.ENA,  reads_copy(0, 0));
        macro_gate("u_sram_a1 read",  dut.u_regfile.u_sram_a1.u_read_gate.u_icg.ENA,  reads_copy(0, 1));
        macro_gate("u_sram_b0 read",  dut.u_regfile.u_sram_b0.u_read_gate.u_icg.ENA,  reads_copy(1, 0));
        macro_gate("u_sram_b1 read",  dut.u_regfile.u_sram_b1.u_read_gate.u_icg.ENA,  reads_copy(1, 1));
        macro_gate("u_sram_c0 read",  dut.u_regfile.u_sram_c0.u_read_gate.u_icg.ENA,  reads_copy(2, 0));
        macro_gate("u_sram_c1 read",  dut.u_regfile.u_sram_c1.u_read_gate.u_icg.ENA,  reads_copy(2, 1));
        macro_gate("u_sram_a0 write", dut.u_regfile.u_sram_a0.u_write_gate.u_icg.ENA, writes_bank(0));
        macro_gate("u_sram_a1 write", dut.u_regfile.u_sram_a1.u_write_gate.u_icg.ENA, writes_bank(1));
        macro_gate("u_sram_b0 write", dut.u_regfile.u_sram_b0.u_write_gate.u_icg.ENA, writes_bank(0));
        macro_gate("u_sram_b1 write", dut.u_regfile.u_sram_b1.u_write_gate.u_icg.ENA, writes_bank(1));
        macro_gate("u_sram_c0 write", dut.u_regfile.u_sram_c0.u_write_gate.u_icg.ENA, writes_bank(0));
        macro_gate("u_sram_c1 write", dut.u_regfile.u_sram_c1.u_write_gate.u_icg.ENA, writes_bank(1));

        // Every accepted operation completes at age 8
        if (cmpl_valid !== issued[8])
            fail($sformatf("cmpl_valid is %b, an operation of age 8 is %0s", cmpl_valid, issued[8] ? "present" : "absent"));
    endtask

    // Inputs change 20% into a cycle, and the enables are judged 80% into it
    initial begin : gate_monitor
        clear_history();
        forever begin
            @(posedge clk);
            cycles++;
            #(0.8 * CLK_PERIOD_NS);
            record_ports();
            if (gate_checking)
                check_gates();
        end
    end

    // ========================================================================
    // Port drivers
    // ========================================================================

    // A load is only presented while its pair is ready, so it is never held.
    // A store reads register 3, which every thread loads first.
    int loads_dropped = 0;

    task automatic drive(bit valid, logic [1:0] tid, logic [5:0] opcode, logic [4:0] rs1, logic [4:0] rs2,
                         logic [4:0] rd, bit load, logic [1:0] load_thread, logic [4:0] load_rd, logic [63:0] data);
        @(posedge clk);
        #(0.2 * CLK_PERIOD_NS);
        pick_valid   = valid;
        pick_tid     = tid;
        pick_opcode  = opcode;
        pick_rs1     = rs1;
        pick_rs2     = rs2;
        pick_rd      = opcode == STORE ? 5'd3 : rd;
        lsu_ld_valid = load && lsu_ld_ready[load_thread[1]];
        lsu_ld_tid   = load_thread;
        lsu_ld_rd    = load_rd;
        lsu_ld_data  = data;
        loads_dropped += load && !lsu_ld_ready[load_thread[1]];
    endtask

    task automatic idle(int cycles);
        repeat (cycles)
            drive(0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    endtask

    task automatic issue(logic [1:0] tid, logic [5:0] opcode, logic [4:0] rs1, logic [4:0] rs2, logic [4:0] rd);
        drive(1, tid, opcode, rs1, rs2, rd, 0, 0, 0, 0);
    endtask

    task automatic load(logic [1:0] tid, logic [4:0] rd, logic [63:0] data);
        drive(0, 0, 0, 0, 0, 0, 1, tid, rd, data);
    endtask

    // ========================================================================
    // Ring access
    // ========================================================================

    // Packets go out on consecutive ring cycles, each response one cycle later
    logic [41:0] ring_packet   [0:15];
    logic [31:0] ring_expected [0:15];
    int          ring_count;

    function automatic logic [41:0] request(bit write, logic [3:0] addr, logic [31:0] data);
        return {1'b0, write, 4'd2, addr, data};
    endfunction

    task automatic ring_add(bit write, logic [3:0] addr, logic [31:0] data, logic [31:0] expected);
        ring_packet[ring_count]   = request(write, addr, data);
        ring_expected[ring_count] = expected;
        ring_count++;
    endtask

    task automatic ring_run(string what);
        for (int index = 0; index <= ring_count; index++) begin
            @(negedge ring_clk);
            if (index > 0) begin
                ring_checks++;
                if (ring_out_valid !== 1'b1 || ring_out_data[41:32] !== {1'b1, ring_packet[index-1][40:32]})
                    fail($sformatf("%s: no response to packet %h, got %b %h", what, ring_packet[index-1],
                                   ring_out_valid, ring_out_data));
                if (ring_out_data[31:0] !== ring_expected[index-1])
                    fail($sformatf("%s: address %0d read %h, expected %h", what, ring_packet[index-1][35:32],
                                   ring_out_data[31:0], ring_expected[index-1]));
            end
            ring_in_valid = index < ring_count;
            ring_in_data  = index < ring_count ? ring_packet[index] : 42'd0;
        end
        ring_count = 0;
    endtask

    task automatic ring_write(logic [3:0] addr, logic [31:0] data, string what);
        ring_add(1, addr, data, data);
        ring_run(what);
    endtask

    // The written bits reach clk within 3 cycles, well inside two ring cycles
    task automatic write_ctrl(logic [5:0] value);
        config_moving = 1'b1;
        ring_write(CTRL, {26'd0, value}, "CTRL write");
        repeat (2)
            @(negedge ring_clk);
        pipe_disable_set = value[3:0];
        override_set     = value[4];
        @(posedge clk);
        config_moving = 1'b0;
    endtask

    // ========================================================================
    // Counters
    // ========================================================================

    logic [47:0] count_expected [0:3];

    // Counter values are placed directly into the registers, at mid-cycle
    // and with no event pending, so the next edge keeps them.
    task automatic preload(logic [47:0] value0, logic [47:0] value1, logic [47:0] value2, logic [47:0] value3);
        @(posedge clk);
        #(0.5 * CLK_PERIOD_NS);
        dut.u_counters.g_counter[0].counter_value = value0;
        dut.u_counters.g_counter[1].counter_value = value1;
        dut.u_counters.g_counter[2].counter_value = value2;
        dut.u_counters.g_counter[3].counter_value = value3;
        count_expected[0] = value0;
        count_expected[1] = value1;
        count_expected[2] = value2;
        count_expected[3] = value3;
    endtask

    // Every counter counts accepted loads
    task automatic count_loads(int count);
        loads_dropped = 0;
        for (int index = 0; index < count; index++)
            load(0, 5'd30, 64'(index));
        idle(2);
        if (loads_dropped != 0)
            fail("a counted load found its pair not ready");
        for (int counter = 0; counter < 4; counter++)
            count_expected[counter] = count_expected[counter] + 48'(count);
    endtask

    // A snapshot is loaded every 64 cycles and copied within three ring
    // cycles, so after this wait the copy holds the last count.
    task automatic settle_snapshot();
        idle(68);
        repeat (4)
            @(negedge ring_clk);
    endtask

    task automatic read_low(int counter);
        ring_add(0, 4'(4 + 2 * counter), 32'd0, count_expected[counter][31:0]);
    endtask

    task automatic read_high(int counter, logic [15:0] held);
        ring_add(0, 4'(5 + 2 * counter), 32'd0, {16'd0, held});
    endtask

    task automatic read_counts(string what);
        for (int counter = 0; counter < 4; counter++) begin
            read_low(counter);
            read_high(counter, count_expected[counter][47:32]);
        end
        ring_run(what);
    endtask

    logic [15:0] held [0:3];

    task automatic counter_test();
        logic [47:0] base;

        ring_write(EVSEL, 32'h9999, "EVSEL write");
        ring_write(CNTEN, 32'hF, "CNTEN write");
        repeat (2)
            @(negedge ring_clk);

        // Carry into each bit from 13 to 47, and the wrap at 2^48. The four
        // counters start 1, 3, 5 and 7 below the boundary.
        for (int bit_index = 13; bit_index <= 48; bit_index++) begin
            base = 48'((49'd1 << bit_index) - 49'd1);
            preload(base, base - 48'd2, base - 48'd4, base - 48'd6);
            count_loads(LOADS_A_ROUND);
            settle_snapshot();
            read_counts($sformatf("carry into bit %0d", bit_index));
        end

        // Held high half: a low read before the high half changes, and the
        // high read after it, must return the high half of the first copy.
        preload({16'h1234, 32'hFFFF_FFFC}, {16'h5678, 32'hFFFF_FFFD}, {16'h9ABC, 32'hFFFF_FFFE}, {16'hDEF0, 32'hFFFF_FFFF});
        settle_snapshot();
        for (int counter = 0; counter < 4; counter++) begin
            held[counter] = count_expected[counter][47:32];
            read_low(counter);
        end
        ring_run("low halves before the carry into bit 32");
        count_loads(LOADS_A_ROUND);
        settle_snapshot();
        for (int counter = 0; counter < 4; counter++)
            read_high(counter, held[counter]);
        ring_run("high halves held across the carry into bit 32");
        read_counts("whole counts after the carry into bit 32");
    endtask

    // ========================================================================
    // Clock-gate sequence
    // ========================================================================

    function automatic logic [5:0] mix(int index);
        case (index % 8)
            0:       return FAND;
            1:       return FMUL8X16;
            2:       return FADDD;
            3:       return FMULD;
            4:       return STORE;
            5:       return FALIGNDATA;
            6:       return FCMPD;
            default: return FDTOS;
        endcase
    endfunction

    task automatic gate_test();
        int thread;

        // Operands 1.5 and 2.25 in registers 1 to 3 of every thread, and
        // PDIST accumulators in register 16
        for (int tid = 0; tid < 4; tid++) begin
            load(2'(tid), 5'd1, 64'h3FF8_0000_0000_0000);
            load(2'(tid), 5'd2, 64'h4002_0000_0000_0000);
            load(2'(tid), 5'd3, 64'h0123_4567_89AB_CDEF);
            load(2'(tid), 5'd16, 64'd0);
        end
        idle(12);

        // Idle pipes with loads only
        gate_checking = 1'b1;
        idle(10);
        for (int index = 0; index < 8; index++) begin
            load(2'(index), 5'(20 + index), 64'(index));
            idle(index % 3);
        end
        idle(10);

        // One operation at a time, so every stage is seen open and closed
        for (int index = 0; index < 8; index++) begin
            issue(2'(index), mix(index), 5'd1, 5'd2, 5'(4 + index));
            idle(12);
        end
        issue(2'd1, PDIST, 5'd1, 5'd2, 5'd16);
        idle(12);
        issue(2'd2, PDIST, 5'd1, 5'd2, 5'd16);
        idle(12);
        issue(2'd3, STORE, 5'd0, 5'd0, 5'd3);
        idle(12);

        // One operation a cycle with loads between, banks in turn
        for (int index = 0; index < 48; index++) begin
            thread = (index % 2) * 2 + (index / 2) % 2;
            drive(1, 2'(thread), mix(index * 3), 5'd1, 5'd2, 5'(4 + index % 12),
                  index % 3 == 0, 2'(index % 4), 5'(20 + index % 8), 64'(index));
        end
        idle(12);

        // Operations killed behind an unknown opcode keep their pipes running
        issue(2'd1, UNKNOWN, 5'd1, 5'd2, 5'd4);
        issue(2'd1, FADDD, 5'd1, 5'd2, 5'd5);
        issue(2'd0, FMULD, 5'd1, 5'd2, 5'd5);
        issue(2'd1, FMUL8X16, 5'd1, 5'd2, 5'd6);
        issue(2'd1, STORE, 5'd1, 5'd2, 5'd3);
        issue(2'd1, FAND, 5'd1, 5'd2, 5'd7);
        idle(14);

        // A disabled pipe gets no valid operation
        write_ctrl(6'h08);
        issue(2'd2, FMULD, 5'd1, 5'd2, 5'd8);
        issue(2'd0, FADDD, 5'd1, 5'd2, 5'd8);
        idle(14);
        write_ctrl(6'h07);
        for (int index = 0; index < 8; index++)
            issue(2'(index), mix(index), 5'd1, 5'd2, 5'd9);
        idle(14);
        write_ctrl(6'h00);

        // Override holds the pipe gates open, not the macro gates
        write_ctrl(6'h10);
        idle(6);
        for (int index = 0; index < 8; index++)
            drive(1, 2'(index), mix(index), 5'd1, 5'd2, 5'd10, index % 2 == 0, 2'(index), 5'd21, 64'(index));
        idle(12);
        write_ctrl(6'h00);
        idle(12);
        gate_checking = 1'b0;

        // Every gate must have been seen open
        for (int gate = 0; gate < 32; gate++)
            if (gate_opened[gate] == 0)
                fail($sformatf("%s never opened, so its rule went untested", gate_name[gate]));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "all";
        ring_count = 0;

        // Both resets from power-up
        #40;
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(negedge ring_clk);
        idle(4);

        if (test_name == "counters" || test_name == "all")
            counter_test();
        if (test_name == "gates" || test_name == "all")
            gate_test();
        if (ring_checks == 0 && gate_checks == 0)
            fail($sformatf("test=%s checked nothing", test_name));

        $display("test=%s: %0d cycles, %0d gate enables and %0d ring responses checked", test_name, cycles, gate_checks,
                 ring_checks);
        $display("PASS whitebox");
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        fail("watchdog");
    end

endmodule

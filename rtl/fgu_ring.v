// ============================================================================
// fgu_ring.v   Configuration ring node and counter read registers
// ============================================================================

module fgu_ring #(
    parameter [3:0] RING_NODE = 4'd2
) (
    input          ring_clk,
    input          ring_rst,
    input          ring_in_valid,
    input  [41:0]  ring_in_data,
    output         ring_out_valid,
    output [41:0]  ring_out_data,
    output [5:0]   cfg_ctrl,
    output [15:0]  cfg_evsel,
    output [3:0]   cfg_cnten,
    input  [191:0] snap_count,
    input          snap_toggle
);

    // ========================================================================
    // Packet decode
    // ========================================================================

    wire        packet_rsp   = ring_in_data[41];
    wire        packet_wr    = ring_in_data[40];
    wire [3:0]  packet_node  = ring_in_data[39:36];
    wire [3:0]  packet_addr  = ring_in_data[35:32];
    wire [31:0] packet_data  = ring_in_data[31:0];

    wire accept   = ring_in_valid & ~ring_rst;
    wire serve    = accept & ~packet_rsp & (packet_node == RING_NODE);
    wire write_en = serve & packet_wr;
    wire read_en  = serve & ~packet_wr;

    // ========================================================================
    // Configuration registers
    // ========================================================================

    reg [5:0]  ring_ctrl;
    reg [15:0] ring_evsel;
    reg [3:0]  ring_cnten;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_ctrl  <= 6'd0;
            ring_evsel <= 16'd0;
            ring_cnten <= 4'd0;
        end else if (write_en) begin
            if (packet_addr == 4'd0)
                ring_ctrl <= packet_data[5:0];
            if (packet_addr == 4'd1)
                ring_evsel <= packet_data[15:0];
            if (packet_addr == 4'd2)
                ring_cnten <= packet_data[3:0];
        end
    end

    assign cfg_ctrl  = ring_ctrl;
    assign cfg_evsel = ring_evsel;
    assign cfg_cnten = ring_cnten;

    // ========================================================================
    // Counter snapshot
    // ========================================================================

    wire toggle_sync;

    fgu_sync #(.WIDTH(1), .CLEAR(0)) u_toggle_sync (
        .clk     (ring_clk),
        .clear_n (1'b1),
        .d       (snap_toggle),
        .q       (toggle_sync)
    );

    // The edge detector loads the synchronizer output in reset as well, so a
    // reset of either domain cannot leave a false edge behind.
    reg toggle_seen;

    always @(posedge ring_clk) begin
        toggle_seen <= toggle_sync;
    end

    // snap_count has been stable for two ring cycles when the edge is seen.
    // The copy is not reset.
    reg [191:0] ring_snapshot;

    always @(posedge ring_clk) begin
        if (toggle_sync != toggle_seen)
            ring_snapshot <= snap_count;
    end

    // High halves held at the low-half read
    reg [15:0] ring_high_hold [0:3];

    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : g_hold
            always @(posedge ring_clk) begin
                if (ring_rst)
                    ring_high_hold[counter] <= 16'd0;
                else if (read_en && packet_addr == 4 + 2 * counter)
                    ring_high_hold[counter] <= ring_snapshot[48*counter+47:48*counter+32];
            end
        end
    endgenerate

    // ========================================================================
    // Read mux and response
    // ========================================================================

    reg [31:0] read_data;

    always @(*) begin
        case (packet_addr)
            4'd0:    read_data = {26'd0, ring_ctrl};
            4'd1:    read_data = {16'd0, ring_evsel};
            4'd2:    read_data = {28'd0, ring_cnten};
            4'd4:    read_data = ring_snapshot[31:0];
            4'd5:    read_data = {16'd0, ring_high_hold[0]};
            4'd6:    read_data = ring_snapshot[79:48];
            4'd7:    read_data = {16'd0, ring_high_hold[1]};
            4'd8:    read_data = ring_snapshot[127:96];
            4'd9:    read_data = {16'd0, ring_high_hold[2]};
            4'd10:   read_data = ring_snapshot[175:144];
            4'd11:   read_data = {16'd0, ring_high_hold[3]};
            default: read_data = 32'd0;
        endcase
    end

    wire [41:0] response = {1'b1, packet_wr, packet_node, packet_addr, packet_wr ? packet_data : read_data};

    reg        ring_out_valid_r;
    reg [41:0] ring_out_data_r;

    always @(posedge ring_clk) begin
        ring_out_valid_r <= accept;
        if (!accept)
            ring_out_data_r <= 42'd0;
        else if (serve)
            ring_out_data_r <= response;
        else
            ring_out_data_r <= ring_in_data;
    end

    // The output flops were loaded before the synchronized reset rose, so the
    // reset gates them directly in the first cycle of reset.
    assign ring_out_valid = ring_out_valid_r & ~ring_rst;
    assign ring_out_data  = ring_out_data_r & {42{~ring_rst}};

endmodule

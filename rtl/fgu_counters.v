// ============================================================================
// fgu_counters.v   Event counters, configuration synchronizers, snapshot
// ============================================================================

module fgu_counters (
    input          clk,
    input          rst,
    input  [5:0]   cfg_ctrl,
    input  [15:0]  cfg_evsel,
    input  [3:0]   cfg_cnten,
    input  [15:0]  events,
    output [3:0]   pipe_disable,
    output         gate_override,
    output [191:0] snap_count,
    output         snap_toggle
);

    // ========================================================================
    // Configuration synchronizers
    // ========================================================================

    // Each bit has its own synchronizer with no reset, so a core reset keeps
    // the configuration. Bits of one field can land a cycle apart.
    wire [25:0] cfg_raw = {cfg_cnten, cfg_evsel, cfg_ctrl};
    wire [25:0] cfg_sync;

    genvar index;
    generate
        for (index = 0; index < 26; index = index + 1) begin : g_cfg_sync
            fgu_sync #(.WIDTH(1), .CLEAR(0)) u_sync (
                .clk     (clk),
                .clear_n (1'b1),
                .d       (cfg_raw[index]),
                .q       (cfg_sync[index])
            );
        end
    endgenerate

    wire [5:0]  ctrl_sync  = cfg_sync[5:0];
    wire [15:0] evsel_sync = cfg_sync[21:6];
    wire [3:0]  cnten_sync = cfg_sync[25:22];

    assign pipe_disable  = ctrl_sync[3:0];
    assign gate_override = ctrl_sync[4];

    wire counter_clear = ctrl_sync[5];

    // ========================================================================
    // Event counters
    // ========================================================================

    // Events are registered first, because some come from port inputs late in
    // the cycle. Every count lags its event by one cycle. The register clears
    // in core reset, so no event from a reset cycle is counted.
    reg [15:0] event_r;

    always @(posedge clk) begin
        if (rst)
            event_r <= 16'd0;
        else
            event_r <= events;
    end

    wire [191:0] count_all;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_counter
            reg  [47:0] counter_value;
            wire [47:0] counter_next;

            wire count_event = cnten_sync[index] & event_r[evsel_sync[4*index+3:4*index]];

            fgu_prefix_adder #(.WIDTH(48)) u_increment (
                .a         (counter_value),
                .b         (48'd0),
                .carry_in  (1'b1),
                .sum       (counter_next),
                .carry_out ()
            );

            always @(posedge clk) begin
                if (rst || counter_clear)
                    counter_value <= 48'd0;
                else if (count_event)
                    counter_value <= counter_next;
            end

            assign count_all[48*index+47:48*index] = counter_value;
        end
    endgenerate

    // ========================================================================
    // Snapshot
    // ========================================================================

    reg [6:0] snapshot_timer;

    always @(posedge clk) begin
        if (rst)
            snapshot_timer <= 7'd0;
        else
            snapshot_timer <= snapshot_timer + 7'd1;
    end

    // No load in core reset. A timer restart can still flip bit 6, and the
    // ring then copies the unchanged snapshot once more. A load here could
    // change snap_count while the ring copies it after the previous edge.
    wire snapshot_load = ~rst & (snapshot_timer[5:0] == 6'h3f);

    reg [191:0] snapshot_count;

    always @(posedge clk) begin
        if (snapshot_load)
            snapshot_count <= count_all;
    end

    assign snap_count  = snapshot_count;
    assign snap_toggle = snapshot_timer[6];

endmodule

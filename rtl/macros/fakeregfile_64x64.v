// ============================================================================
// fakeregfile_64x64.v   Behavioural model of the 64x64 register macro
// ============================================================================

// Pins follow the macro's LEF and Liberty views. Both clocks sample with
// nonblocking assignments, so a read at the same edge as a write returns the
// old word.
module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule

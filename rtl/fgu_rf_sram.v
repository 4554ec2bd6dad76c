// ============================================================================
// fgu_rf_sram.v   Register macro wrapper with gated read and write clocks
// ============================================================================

module fgu_rf_sram (
    input         clk,
    input         test_enable,
    input         read_enable,
    input  [5:0]  read_address,
    output [63:0] read_data,
    input         write_enable,
    input  [5:0]  write_address,
    input  [63:0] write_data
);

    wire read_clk;
    wire write_clk;

    fgu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    fgu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule

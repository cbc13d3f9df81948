// ----------------------------------------------------------------------------
// reset_control.v
// Reset synchronizers and domain reset registers
// ----------------------------------------------------------------------------

module reset_control (
    input  wire clk,
    input  wire rst_n,
    input  wire axi_clk,
    input  wire axi_rst_n,
    input  wire test_mode,
    output reg  core_reset,
    output reg  core_reset_first,
    output wire core_reset_any,
    output reg  tile_reset,
    output reg  axi_reset
);

    wire core_reset_n_sync;
    wire axi_reset_n_sync;
    reg  axi_reset_first;

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    reset_sync u_core_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n_sync)
    );

    always @(posedge clk) begin
        core_reset_first <= ~core_reset_n_sync;
        core_reset       <= core_reset_first;
        tile_reset       <= core_reset;
    end

    // The AXI block and the status ready also take the first register, so
    // that no port accepts a transfer from the edge at which the domain's
    // reset rises.
    assign core_reset_any = core_reset_first | core_reset;

    // ------------------------------------------------------------------------
    // AXI domain
    // ------------------------------------------------------------------------

    reset_sync u_axi_sync (
        .clk         (axi_clk),
        .reset_n_in  (axi_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (axi_reset_n_sync)
    );

    always @(posedge axi_clk) begin
        axi_reset_first <= ~axi_reset_n_sync;
        axi_reset       <= axi_reset_first;
    end

endmodule

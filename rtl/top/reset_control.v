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
    output wire core_reset_any,
    output reg  ready_block,
    output reg  tile_reset,
    output reg  axi_reset
);

    wire core_reset_n_sync;
    wire axi_reset_n_sync;
    reg  core_reset_first;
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

    // The AXI ready outputs are gated by a register of the AXI domain that
    // takes the same synchronizer output as the first register. It rises at
    // the first axi_clk edge at or after the edge at which the first
    // register rises, so no address handshake is taken after the edge at
    // which the domain's reset rises, and its path to the ports is an AXI
    // path of a whole axi_clk cycle. A core_clk register in its place would
    // reach the ports in one clk cycle from a clk edge in mid axi_clk cycle,
    // across the two clock trees, whose skew and derates leave no room for
    // that path.
    always @(posedge axi_clk) begin
        ready_block <= ~core_reset_n_sync;
    end

    // The status ready and the AXI block's ready registers also take the
    // first register, so that status_ready is low from the cycle in which
    // the domain's reset rises.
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

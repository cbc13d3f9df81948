// ----------------------------------------------------------------------------
// reset_sync.v
// Reset synchronizer with test mode bypass
// ----------------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage_one;
    reg stage_two;

    // Asynchronous assertion, release after two edges
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_one <= 1'b0;
            stage_two <= 1'b0;
        end else begin
            stage_one <= 1'b1;
            stage_two <= stage_one;
        end
    end

    // Test mode passes the raw reset, so that the tester controls it directly
    assign reset_n_out = test_mode ? reset_n_in : stage_two;

endmodule

// ----------------------------------------------------------------------------
// spine_column.v
// Column register of two tiles' lane groups
// ----------------------------------------------------------------------------

module spine_column (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         capture,
    input  wire [159:0] lanes_in,
    output reg  [159:0] lanes_out
);

    wire column_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (capture | reset),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        if (reset) begin
            lanes_out <= 160'd0;
        end else begin
            lanes_out <= lanes_in;
        end
    end

endmodule

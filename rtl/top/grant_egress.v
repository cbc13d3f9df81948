// ----------------------------------------------------------------------------
// grant_egress.v
// East grant output registers
// ----------------------------------------------------------------------------

module grant_egress (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         grant_any,
    input  wire [575:0] grant_lanes,

    output reg  [63:0]  grant_valid,
    output reg  [127:0] grant_class,
    output reg  [383:0] grant_input
);

    wire [63:0]  next_valid;
    wire [127:0] next_class;
    wire [383:0] next_input;
    reg          grant_shown;

    genvar o;

    // Lane fields: bit 8 valid, bits 7:6 class, bits 5:0 input
    generate
        for (o = 0; o < 64; o = o + 1) begin : lane
            assign next_valid[o]        = grant_lanes[9*o+8];
            assign next_class[2*o +: 2] = grant_lanes[9*o+6 +: 2];
            assign next_input[6*o +: 6] = grant_lanes[9*o +: 6];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Valid bits, shown for one cycle
    // ------------------------------------------------------------------------

    wire valid_clk;

    clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (reset | grant_any | grant_shown),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk) begin
        if (reset) begin
            grant_valid <= 64'd0;
            grant_shown <= 1'b0;
        end else begin
            grant_valid <= next_valid & {64{grant_any}};
            grant_shown <= grant_any;
        end
    end

    // ------------------------------------------------------------------------
    // Class and input, loaded only with a grant beat
    // ------------------------------------------------------------------------

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (reset | grant_any),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (reset) begin
            grant_class <= 128'd0;
            grant_input <= 384'd0;
        end else begin
            grant_class <= next_class;
            grant_input <= next_input;
        end
    end

endmodule

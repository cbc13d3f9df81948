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

    genvar o;
    genvar g;

    // Lane fields: bit 8 valid, bits 7:6 class, bits 5:0 input
    generate
        for (o = 0; o < 64; o = o + 1) begin : lane
            assign next_valid[o]        = grant_lanes[9*o+8];
            assign next_class[2*o +: 2] = grant_lanes[9*o+6 +: 2];
            assign next_input[6*o +: 6] = grant_lanes[9*o +: 6];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Registers by source tile
    // ------------------------------------------------------------------------

    // Each group of eight outputs has its own gates. A group loads the grant
    // beat when it holds a grant, and once more after that, which loads
    // zeros, so the fields of outputs without a grant read zero in every
    // grant cycle. A group whose outputs grant nothing is not clocked. The
    // group gates hang on one root gate, shut in every cycle without a grant
    // beat or a valid bit to clear.
    wire [7:0] shown;
    wire       root_clk;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (reset | grant_any | (|shown)),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            wire group_grant;
            wire valid_clk;
            wire data_clk;
            reg  valid_shown;
            reg  data_live;

            assign group_grant = grant_any & (|next_valid[8*g +: 8]);

            assign shown[g] = valid_shown;

            clock_gate u_valid_gate (
                .clk         (root_clk),
                .enable      (reset | group_grant | valid_shown),
                .test_enable (scan_en),
                .gated_clk   (valid_clk)
            );

            always @(posedge valid_clk) begin
                if (reset) begin
                    grant_valid[8*g +: 8] <= 8'd0;
                    valid_shown           <= 1'b0;
                end else begin
                    grant_valid[8*g +: 8] <= next_valid[8*g +: 8] & {8{grant_any}};
                    valid_shown           <= group_grant;
                end
            end

            clock_gate u_data_gate (
                .clk         (root_clk),
                .enable      (reset | group_grant | (grant_any & data_live)),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                if (reset) begin
                    grant_class[16*g +: 16] <= 16'd0;
                    grant_input[48*g +: 48] <= 48'd0;
                    data_live               <= 1'b0;
                end else begin
                    grant_class[16*g +: 16] <= next_class[16*g +: 16];
                    grant_input[48*g +: 48] <= next_input[48*g +: 48];
                    data_live               <= group_grant;
                end
            end
        end
    endgenerate

endmodule

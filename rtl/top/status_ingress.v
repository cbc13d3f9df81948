// ----------------------------------------------------------------------------
// status_ingress.v
// West status registers and the ready output
// ----------------------------------------------------------------------------

module status_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_any,
    input  wire         scan_en,
    input  wire         slot_start,

    input  wire [63:0]  status_valid,
    input  wire [127:0] status_class,
    input  wire [383:0] status_voq,
    input  wire [63:0]  status_set,
    input  wire [63:0]  status_last,
    output reg          status_ready,

    output reg  [63:0]  update_valid,
    output wire [127:0] update_class,
    output wire [383:0] update_voq,
    output wire [63:0]  update_set,
    output wire [63:0]  update_last
);

    genvar p;
    genvar g;

    // ------------------------------------------------------------------------
    // Ready and valid bits
    // ------------------------------------------------------------------------

    // Ready from the first slot start after reset. It falls one edge after
    // the first reset register rises, so that it is low from the first
    // cycle in which the domain's reset is asserted.
    always @(posedge clk) begin
        if (reset_any) begin
            status_ready <= 1'b0;
        end else if (slot_start) begin
            status_ready <= 1'b1;
        end
    end

    // The valid bits and the port gates below hang on one gate for each
    // group of eight ports, open while a valid bit arrives or is held, so an
    // idle group clocks nothing behind it.
    wire [7:0] group_clk;

    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            wire group_enable;

            assign group_enable = reset | (|status_valid[8*g +: 8]) | (|update_valid[8*g +: 8]);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clk[g])
            );

            always @(posedge group_clk[g]) begin
                if (reset) begin
                    update_valid[8*g +: 8] <= 8'd0;
                end else begin
                    update_valid[8*g +: 8] <= status_valid[8*g +: 8] & {8{status_ready}};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Data bits, gated by each port's valid bit
    // ------------------------------------------------------------------------

    generate
        for (p = 0; p < 64; p = p + 1) begin : port
            wire       data_enable;
            wire       data_clk;
            reg  [1:0] data_class;
            reg  [5:0] data_voq;
            reg        data_set;
            reg        data_last;

            assign data_enable = reset | (status_valid[p] & status_ready);

            clock_gate u_gate (
                .clk         (group_clk[p/8]),
                .enable      (data_enable),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                if (reset) begin
                    data_class <= 2'd0;
                    data_voq   <= 6'd0;
                    data_set   <= 1'b0;
                    data_last  <= 1'b0;
                end else begin
                    data_class <= status_class[2*p +: 2];
                    data_voq   <= status_voq[6*p +: 6];
                    data_set   <= status_set[p];
                    data_last  <= status_last[p];
                end
            end

            assign update_class[2*p +: 2] = data_class;
            assign update_voq[6*p +: 6]   = data_voq;
            assign update_set[p]          = data_set;
            assign update_last[p]         = data_last;
        end
    endgenerate

endmodule

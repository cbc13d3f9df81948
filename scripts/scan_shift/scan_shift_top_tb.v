// ----------------------------------------------------------------------------
// scan_shift_top_tb.v
// Shift-mode bench of the top netlist with its tiles
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_top_tb;

    localparam CHAINS = 180;
    localparam CYCLES = 528;
    localparam PERIOD = 10.0;

    reg                clk;
    reg  [CHAINS-1:0]  scan_in;
    wire [CHAINS-1:0]  scan_out;

    wire               status_ready;
    wire [63:0]        grant_valid;
    wire [127:0]       grant_class;
    wire [383:0]       grant_input;
    wire               s_axi_awready;
    wire               s_axi_wready;
    wire               s_axi_bvalid;
    wire [1:0]         s_axi_bresp;
    wire               s_axi_arready;
    wire               s_axi_rvalid;
    wire [31:0]        s_axi_rdata;
    wire [1:0]         s_axi_rresp;

    // ------------------------------------------------------------------------
    // Netlist
    // ------------------------------------------------------------------------

    // Both clocks run at the shift period. test_mode passes the inactive
    // reset inputs straight through the synchronizers.
    sched_top dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .axi_clk       (clk),
        .axi_rst_n     (1'b1),
        .status_valid  (64'd0),
        .status_class  (128'd0),
        .status_voq    (384'd0),
        .status_set    (64'd0),
        .status_last   (64'd0),
        .status_ready  (status_ready),
        .grant_valid   (grant_valid),
        .grant_class   (grant_class),
        .grant_input   (grant_input),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    reg [31:0] pattern [0:CHAINS-1];
    integer    chain;
    integer    edge_count;

    // Each chain takes bit 0 of its own 32-bit Galois LFSR, seeded apart, so
    // that no two chains carry the same sequence
    task advance;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain] = pattern[chain][0] ? (pattern[chain] >> 1) ^ 32'h80200003
                                                   : (pattern[chain] >> 1);
                scan_in[chain] = pattern[chain][0];
            end
        end
    endtask

    initial begin
        clk = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            pattern[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
        end
        advance;

        // Bit k of each line is the value at scan_in before edge k, and at
        // scan_out after it
        $display("SHIFT chains %0d cycles %0d period_ns %0.1f", CHAINS, CYCLES, PERIOD);
        for (edge_count = 1; edge_count <= CYCLES; edge_count = edge_count + 1) begin
            #(PERIOD / 2) clk = 1'b1;
            $display("IN  %0d %b", edge_count, scan_in);
            #(PERIOD / 2) clk = 1'b0;
            $display("OUT %0d %b", edge_count, scan_out);
            advance;
        end
        $display("SHIFT done");
        $finish;
    end

endmodule

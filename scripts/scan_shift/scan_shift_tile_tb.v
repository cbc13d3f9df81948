// ----------------------------------------------------------------------------
// scan_shift_tile_tb.v
// Shift-mode bench of the tile netlist
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tile_tb;

    localparam CHAINS = 20;
    localparam CYCLES = 528;
    localparam PERIOD = 10.0;

    reg                clk;
    reg  [CHAINS-1:0]  scan_in;
    wire [CHAINS-1:0]  scan_out;
    wire [79:0]        spine_out;

    // ------------------------------------------------------------------------
    // Netlist
    // ------------------------------------------------------------------------

    sched_tile dut (
        .clk               (clk),
        .reset             (1'b0),
        .tile_id           (3'd0),
        .slot_start        (1'b0),
        .status_valid      (8'd0),
        .status_class      (16'd0),
        .status_voq        (48'd0),
        .status_set        (8'd0),
        .status_last       (8'd0),
        .spine_in          (640'd0),
        .spine_request_hit (1'b0),
        .spine_grant_any   (1'b0),
        .spine_out         (spine_out),
        .visit_valid       (1'b0),
        .visit_output      (6'd0),
        .age_valid         (1'b0),
        .age_class         (2'd0),
        .age_output        (6'd0),
        .age_mask          (64'd0),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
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

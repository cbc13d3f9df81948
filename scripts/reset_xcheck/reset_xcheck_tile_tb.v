// ----------------------------------------------------------------------------
// reset_xcheck_tile_tb.v
// Known outputs of the tile after reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_xcheck_tile_tb #(
    parameter CLASSES      = 0,
    parameter RESET_CYCLES = 10,
    parameter CHECK_CYCLES = 200
);

    localparam CORE_PERIOD = 952;
    localparam SLOT_CYCLES = 10;

    reg          clk;
    reg          reset;
    reg          slot_start;

    wire [79:0]  spine_out;
    wire [19:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // CLASSES = 0 takes a netlist, which has no parameter
    generate
        if (CLASSES == 0) begin : netlist
            sched_tile dut (
                .clk               (clk),
                .reset             (reset),
                .tile_id           (3'd0),
                .slot_start        (slot_start),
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
                .scan_en           (1'b0),
                .scan_in           (20'd0),
                .scan_out          (scan_out)
            );
        end else begin : rtl
            sched_tile #(
                .CLASSES (CLASSES)
            ) dut (
                .clk               (clk),
                .reset             (reset),
                .tile_id           (3'd0),
                .slot_start        (slot_start),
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
                .scan_en           (1'b0),
                .scan_in           (20'd0),
                .scan_out          (scan_out)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clock, reset and slots
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #(CORE_PERIOD / 2) clk = ~clk;
        end
    end

    // The tile's reset is a registered, synchronous input: it changes just
    // after a rising edge, and slots start three cycles after its release
    initial begin
        reset      = 1'b1;
        slot_start = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #1 reset = 1'b0;
        repeat (2) @(posedge clk);
        forever begin
            #1 slot_start = 1'b1;
            @(posedge clk);
            #1 slot_start = 1'b0;
            repeat (SLOT_CYCLES - 1) @(posedge clk);
        end
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    // Every lane bit of spine_out is checked. scan_out shows the last flop
    // of each chain, which need not be reset, and is left out.
    integer cycle;
    integer lane;
    integer first [0:7];
    integer count [0:7];
    integer failures;

    initial begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            first[lane] = -1;
            count[lane] = 0;
        end

        for (cycle = 1; cycle <= RESET_CYCLES + CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > RESET_CYCLES) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (^spine_out[10*lane +: 10] === 1'bx) begin
                        if (first[lane] < 0) begin
                            first[lane] = cycle;
                        end
                        count[lane] = count[lane] + 1;
                    end
                end
            end
        end

        // Report
        failures = 0;
        $display("RESET XCHECK tile reset %0d cycles, %0d cycles checked after it", RESET_CYCLES, CHECK_CYCLES);
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (count[lane] != 0) begin
                failures = failures + 1;
                $display("  spine_out lane %0d: unknown in %0d cycles, first in cycle %0d FAIL",
                         lane, count[lane], first[lane]);
            end else begin
                $display("  spine_out lane %0d: known in every cycle", lane);
            end
        end
        if (failures != 0) begin
            $display("RESET XCHECK FAIL: %0d of 8 lanes unknown after reset", failures);
            $error("outputs unknown after reset");
        end else begin
            $display("RESET XCHECK PASS: 8 lanes known in every cycle after reset");
        end
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// reset_xcheck_top_tb.v
// Known control outputs of the top after reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_xcheck_top_tb #(
    parameter CLASSES           = 0,
    parameter CORE_RESET_CYCLES = 12,
    parameter AXI_RESET_CYCLES  = 8,
    parameter CHECK_CYCLES      = 200
);

    localparam CORE_PERIOD = 952;
    localparam AXI_PERIOD  = 2 * CORE_PERIOD;

    reg          clk;
    reg          axi_clk;
    reg          rst_n;
    reg          axi_rst_n;

    wire         status_ready;
    wire [63:0]  grant_valid;
    wire [127:0] grant_class;
    wire [383:0] grant_input;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire [179:0] scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // CLASSES = 0 takes a netlist, which has no parameter
    generate
        if (CLASSES == 0) begin : netlist
            sched_top dut (
                .clk           (clk),
                .rst_n         (rst_n),
                .axi_clk       (axi_clk),
                .axi_rst_n     (axi_rst_n),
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
                .scan_en       (1'b0),
                .test_mode     (1'b0),
                .scan_in       (180'd0),
                .scan_out      (scan_out)
            );
        end else begin : rtl
            sched_top #(
                .CLASSES (CLASSES)
            ) dut (
                .clk           (clk),
                .rst_n         (rst_n),
                .axi_clk       (axi_clk),
                .axi_rst_n     (axi_rst_n),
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
                .scan_en       (1'b0),
                .test_mode     (1'b0),
                .scan_in       (180'd0),
                .scan_out      (scan_out)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // Both clocks start low and rise together at every second core edge
    initial begin
        clk     = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(CORE_PERIOD / 2) clk = ~clk;
            if (clk) begin
                axi_clk = ~axi_clk;
            end
        end
    end

    // Each reset is low from power-up for exactly its length, so it rises
    // with a falling core edge
    initial begin
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CORE_PERIOD) rst_n = 1'b1;
    end

    initial begin
        axi_rst_n = 1'b0;
        #(AXI_RESET_CYCLES * AXI_PERIOD) axi_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    localparam OUTPUTS   = 7;
    localparam CHECK_END = (CORE_RESET_CYCLES > 2 * AXI_RESET_CYCLES ? CORE_RESET_CYCLES : 2 * AXI_RESET_CYCLES)
                           + CHECK_CYCLES;

    reg [8*16-1:0]    names [0:OUTPUTS-1];
    reg [OUTPUTS-1:0] unknown;
    reg [OUTPUTS-1:0] seen;
    reg [OUTPUTS-1:0] checked;
    integer           first [0:OUTPUTS-1];
    integer           count [0:OUTPUTS-1];
    integer           cycle;
    integer           ready_cycle;
    integer           output_index;
    integer           failures;

    initial begin
        names[0] = "status_ready";
        names[1] = "grant_valid";
        names[2] = "s_axi_awready";
        names[3] = "s_axi_wready";
        names[4] = "s_axi_arready";
        names[5] = "s_axi_bvalid";
        names[6] = "s_axi_rvalid";
        seen        = {OUTPUTS{1'b0}};
        ready_cycle = -1;
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
            first[output_index] = -1;
            count[output_index] = 0;
        end

        // Core outputs are checked from the release of the core reset, the
        // AXI outputs from the release of the AXI reset, a quarter period
        // after each falling core edge, clear of the reset edges
        for (cycle = 1; cycle <= CHECK_END; cycle = cycle + 1) begin
            @(negedge clk);
            #(CORE_PERIOD / 4);
            unknown[0] = ^status_ready === 1'bx;
            unknown[1] = ^grant_valid === 1'bx;
            unknown[2] = ^s_axi_awready === 1'bx;
            unknown[3] = ^s_axi_wready === 1'bx;
            unknown[4] = ^s_axi_arready === 1'bx;
            unknown[5] = ^s_axi_bvalid === 1'bx;
            unknown[6] = ^s_axi_rvalid === 1'bx;
            checked = {{5{axi_rst_n === 1'b1}}, {2{rst_n === 1'b1}}};
            for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
                if (checked[output_index] && unknown[output_index]) begin
                    if (first[output_index] < 0) begin
                        first[output_index] = cycle;
                    end
                    count[output_index] = count[output_index] + 1;
                end
                seen[output_index] = seen[output_index] | checked[output_index];
            end
            if (ready_cycle < 0 && status_ready === 1'b1) begin
                ready_cycle = cycle;
            end
        end

        // Report
        failures = 0;
        $display("RESET XCHECK core reset %0d cycles, AXI reset %0d cycles, %0d cycles checked after both",
                 CORE_RESET_CYCLES, AXI_RESET_CYCLES, CHECK_CYCLES);
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
            if (!seen[output_index]) begin
                failures = failures + 1;
                $display("  %0s: never checked, since its reset did not end FAIL", names[output_index]);
            end else if (count[output_index] != 0) begin
                failures = failures + 1;
                $display("  %0s: unknown in %0d cycles, first in cycle %0d FAIL",
                         names[output_index], count[output_index], first[output_index]);
            end else begin
                $display("  %0s: known in every cycle", names[output_index]);
            end
        end
        $display("  status_ready first high in cycle %0d (core reset released after cycle %0d)",
                 ready_cycle, CORE_RESET_CYCLES);
        if (failures != 0) begin
            $display("RESET XCHECK FAIL: %0d of %0d outputs unknown after reset", failures, OUTPUTS);
            $error("outputs unknown after reset");
        end else begin
            $display("RESET XCHECK PASS: %0d outputs known in every cycle after reset", OUTPUTS);
        end
        $finish;
    end

endmodule

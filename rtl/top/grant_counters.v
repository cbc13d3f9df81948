// ----------------------------------------------------------------------------
// grant_counters.v
// Per-output grant counters and their read select
// ----------------------------------------------------------------------------

module grant_counters (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        grant_any,
    input  wire [63:0] grant_valid,
    input  wire        clear_command,
    input  wire [5:0]  read_index,
    output wire [31:0] read_count
);

    wire          root_clk;
    wire          clear_start;
    reg           clear_seen;
    wire [2047:0] counts;

    genvar o;

    // ------------------------------------------------------------------------
    // Root gate and clear command
    // ------------------------------------------------------------------------

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (reset | grant_any | clear_command | clear_seen),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // The command lasts two core cycles and acts on its rising edge
    always @(posedge root_clk) begin
        if (reset) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= clear_command;
        end
    end

    assign clear_start = clear_command & ~clear_seen;

    // ------------------------------------------------------------------------
    // Counters, each behind its own gate
    // ------------------------------------------------------------------------

    generate
        for (o = 0; o < 64; o = o + 1) begin : counter
            wire        count_clk;
            reg  [31:0] count;

            clock_gate u_gate (
                .clk         (root_clk),
                .enable      (reset | clear_start | (grant_any & grant_valid[o])),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            // A clear wins over an increment in the same cycle
            always @(posedge count_clk) begin
                if (reset | clear_start) begin
                    count <= 32'd0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counts[32*o +: 32] = count;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read select
    // ------------------------------------------------------------------------

    assign read_count = counts[32*read_index +: 32];

endmodule

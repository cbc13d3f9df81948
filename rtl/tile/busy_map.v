// ----------------------------------------------------------------------------
// busy_map.v
// Grant copy and busy outputs from the hold beat
// ----------------------------------------------------------------------------

module busy_map (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire [2:0]    tile_id,
    input  wire [8:0]    phase,
    input  wire [639:0]  spine_in,
    input  wire          spine_grant_any,

    output wire [575:0]  grant_copy,
    output reg  [63:0]   busy,
    output wire [7:0]    local_busy,
    output wire [71:0]   local_copy,
    output wire          busy_local_any
);

    reg  [7:0]   group_live;
    wire         copy_any;
    reg          busy_enable;
    wire         busy_clk;
    wire [63:0]  hold_bits;
    wire [63:0]  busy_next;

    genvar g;
    genvar l;

    // ------------------------------------------------------------------------
    // Grant copy, t6
    // ------------------------------------------------------------------------

    // The copy is kept in eight groups, one a source tile, each with its own
    // gate. A group is loaded when its tile's beat flag shows a grant, and
    // once more with zeros after that, so that no old grant outlives its
    // slot. Groups without grants are not clocked.
    generate
        for (g = 0; g < 8; g = g + 1) begin : copy_group
            wire        group_grant;
            wire        group_clk;
            reg  [71:0] group_copy;

            assign group_grant = spine_grant_any & spine_in[80*g+9];

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((phase[6] & (group_grant | group_live[g])) | reset),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (l = 0; l < 8; l = l + 1) begin : lane
                always @(posedge group_clk) begin
                    if (reset) begin
                        group_copy[9*l +: 9] <= 9'd0;
                    end else begin
                        group_copy[9*l +: 9] <= spine_in[10*(8*g+l) +: 9] & {9{group_grant}};
                    end
                end
            end

            always @(posedge group_clk) begin
                if (reset) begin
                    group_live[g] <= 1'b0;
                end else begin
                    group_live[g] <= group_grant;
                end
            end

            assign grant_copy[72*g +: 72] = group_copy;
        end
    endgenerate

    assign copy_any   = |group_live;
    assign local_copy = grant_copy[72*tile_id +: 72];

    // ------------------------------------------------------------------------
    // Busy outputs, t9
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            busy_enable <= 1'b0;
        end else begin
            busy_enable <= phase[8] & (copy_any | (|busy));
        end
    end

    // The hold bits come straight from the spine pins and are isolated
    // outside the cycle in which busy loads, so that the other beats do not
    // toggle the 64 mux trees. The select of each mux is the copy, settled
    // since t6, so only the data legs are late.
    generate
        for (l = 0; l < 64; l = l + 1) begin : output_port
            assign hold_bits[l] = spine_in[10*l] & busy_enable;
            assign busy_next[l] = grant_copy[9*l+8] & hold_bits[grant_copy[9*l +: 6]];
        end
    endgenerate

    clock_gate u_busy_gate (
        .clk         (clk),
        .enable      (busy_enable | reset),
        .test_enable (scan_en),
        .gated_clk   (busy_clk)
    );

    // The gate opens only in t9 and in reset, so busy_next needs no phase
    always @(posedge busy_clk) begin
        if (reset) begin
            busy <= 64'd0;
        end else begin
            busy <= busy_next;
        end
    end

    assign local_busy     = busy[8*tile_id +: 8];
    assign busy_local_any = |local_busy;

endmodule

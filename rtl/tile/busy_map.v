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

    output reg  [575:0]  grant_copy,
    output reg  [63:0]   busy,
    output wire [7:0]    local_busy,
    output wire [71:0]   local_copy,
    output wire          busy_local_any
);

    reg          copy_any;
    reg          busy_enable;
    wire         copy_clk;
    wire         busy_clk;
    wire [575:0] grant_lanes;
    wire [63:0]  hold_bits;
    wire [63:0]  busy_next;

    genvar l;

    generate
        for (l = 0; l < 64; l = l + 1) begin : lane
            assign grant_lanes[9*l +: 9] = spine_in[10*l +: 9];
            assign hold_bits[l]          = spine_in[10*l];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grant copy, t6
    // ------------------------------------------------------------------------

    // A copy that holds grants is overwritten with zeros when the beat
    // carries none, so that no old grant outlives its slot.
    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      ((phase[6] & (spine_grant_any | copy_any)) | reset),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (reset) begin
            copy_any   <= 1'b0;
            grant_copy <= 576'd0;
        end else begin
            copy_any   <= spine_grant_any;
            grant_copy <= grant_lanes & {576{spine_grant_any}};
        end
    end

    assign local_copy = grant_copy[72*tile_id +: 72];

    // ------------------------------------------------------------------------
    // Busy outputs, t9
    // ------------------------------------------------------------------------

    // The hold bits come straight from the spine pins. The select of each
    // 64:1 mux is the copy, settled since t6, so only the data legs are late.
    generate
        for (l = 0; l < 64; l = l + 1) begin : output_port
            assign busy_next[l] = grant_copy[9*l+8] & hold_bits[grant_copy[9*l +: 6]];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            busy_enable <= 1'b0;
        end else begin
            busy_enable <= phase[8] & (copy_any | (|busy));
        end
    end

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

// ----------------------------------------------------------------------------
// spine_port.v
// Spine registers, tile reset and slot phase counter
// ----------------------------------------------------------------------------

module spine_port #(
    parameter CLASSES = 2
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire                   slot_start,
    input  wire [639:0]           spine_in,
    input  wire                   spine_request_hit,
    output reg  [79:0]            spine_out,

    output reg                    tile_reset,
    output reg  [8:0]             phase,
    output reg                    request_present,
    output reg  [575:0]           spine_lanes,

    input  wire [71:0]            own_requests,
    input  wire [63:0]            own_request_tiles,
    input  wire [CLASSES*64-1:0]  visit_mask,
    input  wire [71:0]            own_grants,
    input  wire [7:0]             own_holds,

    input  wire                   input_active,
    input  wire                   target_any,
    input  wire                   busy_local_any,
    input  wire                   visit_mine
);

    // ------------------------------------------------------------------------
    // Tile reset and phase
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        tile_reset <= reset;
    end

    // One-hot phase t0 to t8, all zero in t9 and while no slot runs. The
    // work of t9 and t0 is enabled in the cycle before, from t8 and from
    // slot_start, so no flag of t9 is kept.
    always @(posedge clk) begin
        if (tile_reset) begin
            phase <= 9'd0;
        end else begin
            phase[0]   <= slot_start;
            phase[8:1] <= phase[7:0] & {8{~slot_start}};
        end
    end

    // High in t3 when the spine input register took a request beat
    always @(posedge clk) begin
        if (tile_reset) begin
            request_present <= 1'b0;
        end else begin
            request_present <= phase[2] & spine_request_hit;
        end
    end

    // ------------------------------------------------------------------------
    // Spine input register
    // ------------------------------------------------------------------------

    wire    in_enable;
    wire    in_clk;
    integer lane;

    assign in_enable = (phase[2] & spine_request_hit) | tile_reset;

    clock_gate u_in_gate (
        .clk         (clk),
        .enable      (in_enable),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    // Bit 9 of each lane is not kept. The content is read only while
    // request_present is set, so it needs no reset.
    always @(posedge in_clk) begin
        for (lane = 0; lane < 64; lane = lane + 1) begin
            spine_lanes[9*lane +: 9] <= spine_in[10*lane +: 9];
        end
    end

    // ------------------------------------------------------------------------
    // Spine output register
    // ------------------------------------------------------------------------

    wire [79:0] request_beat;
    wire [79:0] grant_beat;
    wire [79:0] hold_beat;
    reg  [79:0] mask_beat;
    wire [79:0] out_next;
    wire [7:0]  grant_valids;
    wire        out_nonzero;
    wire        out_enable_next;
    reg         out_enable;
    wire        out_clk;

    genvar  m;
    genvar  i;
    integer c;

    // Beat layouts
    generate
        for (m = 0; m < 8; m = m + 1) begin : out_lane
            wire [7:0] tile_column;
            for (i = 0; i < 8; i = i + 1) begin : source
                assign tile_column[i] = own_request_tiles[8*i+m];
            end

            assign grant_valids[m] = own_grants[9*m+8];

            assign request_beat[10*m+9]     = |tile_column;
            assign request_beat[10*m +: 9]  = own_requests[9*m +: 9];
            assign grant_beat[10*m +: 9]    = own_grants[9*m +: 9];
            assign hold_beat[10*m]          = own_holds[m];
            assign hold_beat[10*m+9:10*m+1] = 9'd0;

            if (m == 0) begin : any_flag
                assign grant_beat[9] = |grant_valids;
            end else begin : no_flag
                assign grant_beat[10*m+9] = 1'b0;
            end
        end
    endgenerate

    // Refusal mask of class c, loaded at the end of t(1+c)
    always @(*) begin
        mask_beat = 80'd0;
        for (c = 0; c < CLASSES; c = c + 1) begin
            mask_beat = mask_beat | ({80{phase[1+c]}} & {16'd0, visit_mask[64*c +: 64]});
        end
    end

    assign out_next = ({80{phase[0]}} & request_beat) |
                      ({80{phase[4]}} & grant_beat)   |
                      ({80{phase[7]}} & hold_beat)    |
                      mask_beat;

    // Load enable, one cycle ahead of t0, t1 to t3, t4 and t7. The t4 term
    // also opens for a visit, because a mask loaded at the end of t3 is not
    // yet in the register when the t4 enable is decided.
    assign out_nonzero = |spine_out;

    assign out_enable_next = (slot_start & (input_active | out_nonzero))                                |
                             (visit_mine & (|phase[CLASSES-1:0]))                                        |
                             (phase[3] & (request_present | busy_local_any | out_nonzero | visit_mine)) |
                             (phase[6] & (target_any | out_nonzero));

    always @(posedge clk) begin
        if (tile_reset) begin
            out_enable <= 1'b0;
        end else begin
            out_enable <= out_enable_next;
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_enable | tile_reset),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (tile_reset) begin
            spine_out <= 80'd0;
        end else begin
            spine_out <= out_next;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// spine.v
// Spine column registers, beat flags and slot phase
// ----------------------------------------------------------------------------

module spine #(
    parameter CLASSES = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [639:0] tile_lanes,
    input  wire         visit_valid,
    input  wire [1:0]   visit_column,

    output wire [639:0] spine_bus,
    output reg  [7:0]   request_hit,
    output reg          grant_any,
    output reg  [3:0]   phase,
    output reg          slot_start
);

    localparam [3:0] LAST_MASK_PHASE = CLASSES[3:0] + 4'd1;

    genvar k;
    genvar m;

    // ------------------------------------------------------------------------
    // Slot phase
    // ------------------------------------------------------------------------

    // Reset to t7: the tiles leave reset two cycles after the top, and the
    // slot_start of slot 0 must reach them after that.
    always @(posedge clk) begin
        if (reset) begin
            phase <= 4'd7;
        end else if (phase == 4'd9) begin
            phase <= 4'd0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_start <= 1'b0;
        end else begin
            slot_start <= (phase == 4'd8);
        end
    end

    wire in_t1 = (phase == 4'd1);
    wire in_t5 = (phase == 4'd5);
    wire in_t8 = (phase == 4'd8);

    // Mask phases, t2 to t(1+CLASSES)
    wire in_mask_phase = (phase >= 4'd2) & (phase <= LAST_MASK_PHASE);

    // ------------------------------------------------------------------------
    // Beat flags from the tiles
    // ------------------------------------------------------------------------

    wire [7:0] hit_bits;
    wire [7:0] grant_bits;
    wire [7:0] request_bits;
    wire       any_hit;
    wire       any_grant;

    // Tile m is hit when bit 9 of lane 8k+m is set for any k. A tile's
    // request beat holds a request exactly when one of its own flag bits is
    // set.
    generate
        for (m = 0; m < 8; m = m + 1) begin : tile_flag
            wire [7:0] hit_column;
            wire [7:0] request_row;
            for (k = 0; k < 8; k = k + 1) begin : source
                assign hit_column[k] = tile_lanes[10*(8*k+m)+9];
                assign request_row[k] = tile_lanes[10*(8*m+k)+9];
            end
            assign hit_bits[m]     = |hit_column;
            assign grant_bits[m]   = tile_lanes[10*(8*m)+9];
            assign request_bits[m] = |request_row;
        end
    endgenerate

    assign any_hit   = |hit_bits;
    assign any_grant = |grant_bits;

    wire flag_enable;
    wire flag_clk;

    assign flag_enable = reset                |
                         (in_t1 & any_hit)    |
                         (in_t5 & any_grant)  |
                         (|request_hit)       |
                         grant_any;

    clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (flag_enable),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    // Each flag is high only in the cycle after its beat is captured
    always @(posedge flag_clk) begin
        if (reset) begin
            request_hit <= 8'd0;
            grant_any   <= 1'b0;
        end else begin
            request_hit <= hit_bits & {8{in_t1}};
            grant_any   <= any_grant & in_t5;
        end
    end

    // ------------------------------------------------------------------------
    // Busy select, t8
    // ------------------------------------------------------------------------

    reg         granted;
    reg         busy_phase;
    wire [63:0] hold_pins;
    wire [63:0] busy_lanes;

    // High in t8 of a slot with a grant, since only then can busy be set
    always @(posedge clk) begin
        if (reset) begin
            granted    <= 1'b0;
            busy_phase <= 1'b0;
        end else begin
            granted    <= grant_any;
            busy_phase <= granted;
        end
    end

    // The hold bits are isolated outside t8, because the other beats use
    // bit 0 of every lane and would toggle all 64 selects across the die.
    // The selects read the grant beat, which the columns hold from t6 to t8.
    generate
        for (k = 0; k < 64; k = k + 1) begin : busy_output
            assign hold_pins[k]  = tile_lanes[10*k] & busy_phase;
            assign busy_lanes[k] = spine_bus[10*k+8] & hold_pins[spine_bus[10*k +: 6]];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Column registers
    // ------------------------------------------------------------------------

    wire [7:0] beat_bits;
    wire [3:0] owner;
    wire [7:0] tile_beat;
    wire [7:0] tile_content;
    wire       mask_capture;
    wire       any_beat;

    // Beat content of each tile, from the flag bits at the tile pins. These
    // enables are not registered ahead like the others.
    assign beat_bits = ({8{in_t1}} & request_bits) |
                       ({8{in_t5}} & grant_bits);

    assign mask_capture = visit_valid & in_mask_phase;
    assign any_beat     = in_t1 | in_t5 | in_t8;

    // Each tile's half of a column takes a beat that holds anything for the
    // tile, and the next beat after one that did, so that no old lane stays
    // on the bus. Only the owning column takes a mask. A half that takes
    // nothing holds zeros, so the bus shows the current beat, except bits
    // 9:1 in t9 (see spine_column). The busy beat has no flag: a half takes
    // it when it took a grant beat.
    generate
        for (k = 0; k < 4; k = k + 1) begin : column_select
            localparam [1:0] COLUMN = k;
            assign owner[k] = mask_capture & (visit_column == COLUMN);
        end
        for (m = 0; m < 8; m = m + 1) begin : tile_select
            assign tile_beat[m]    = any_beat | owner[m % 4];
            assign tile_content[m] = beat_bits[m] | owner[m % 4];
        end
    endgenerate

    spine_column u_column_0 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .beat      ({tile_beat[4], tile_beat[0]}),
        .hold_beat ({2{in_t8}}),
        .content   ({tile_content[4], tile_content[0]}),
        .busy_in   ({busy_lanes[8*4 +: 8], busy_lanes[8*0 +: 8]}),
        .lanes_in  ({tile_lanes[80*4 +: 80], tile_lanes[80*0 +: 80]}),
        .lanes_out ({spine_bus[80*4 +: 80], spine_bus[80*0 +: 80]})
    );

    spine_column u_column_1 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .beat      ({tile_beat[5], tile_beat[1]}),
        .hold_beat ({2{in_t8}}),
        .content   ({tile_content[5], tile_content[1]}),
        .busy_in   ({busy_lanes[8*5 +: 8], busy_lanes[8*1 +: 8]}),
        .lanes_in  ({tile_lanes[80*5 +: 80], tile_lanes[80*1 +: 80]}),
        .lanes_out ({spine_bus[80*5 +: 80], spine_bus[80*1 +: 80]})
    );

    spine_column u_column_2 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .beat      ({tile_beat[6], tile_beat[2]}),
        .hold_beat ({2{in_t8}}),
        .content   ({tile_content[6], tile_content[2]}),
        .busy_in   ({busy_lanes[8*6 +: 8], busy_lanes[8*2 +: 8]}),
        .lanes_in  ({tile_lanes[80*6 +: 80], tile_lanes[80*2 +: 80]}),
        .lanes_out ({spine_bus[80*6 +: 80], spine_bus[80*2 +: 80]})
    );

    spine_column u_column_3 (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .beat      ({tile_beat[7], tile_beat[3]}),
        .hold_beat ({2{in_t8}}),
        .content   ({tile_content[7], tile_content[3]}),
        .busy_in   ({busy_lanes[8*7 +: 8], busy_lanes[8*3 +: 8]}),
        .lanes_in  ({tile_lanes[80*7 +: 80], tile_lanes[80*3 +: 80]}),
        .lanes_out ({spine_bus[80*7 +: 80], spine_bus[80*3 +: 80]})
    );

endmodule

// ----------------------------------------------------------------------------
// sweep_control.v
// Ageing sweep position, run rule and age bus
// ----------------------------------------------------------------------------

module sweep_control #(
    parameter CLASSES = 2
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire [3:0]            phase,

    input  wire [7:0]            request_hit,
    input  wire                  grant_any,
    input  wire [575:0]          grant_lanes,
    input  wire [CLASSES-1:0]    rows_nonzero,
    input  wire [64*CLASSES-1:0] aged_rows,
    input  wire                  bist_busy,

    output reg                   visit_valid,
    output wire [5:0]            visit_output,
    output wire                  row_write,

    output wire                  sram_enable,
    output wire                  sram_write,
    output wire [5:0]            sram_address,

    output reg                   granted_valid,
    output reg  [1:0]            granted_class,
    output reg  [5:0]            granted_input,

    output reg                   age_valid,
    output reg  [1:0]            age_class,
    output reg  [5:0]            age_output,
    output reg  [63:0]           age_mask
);

    localparam [6:0] LAST_ROW        = 7'd63;
    localparam [6:0] LAST_POSITION   = 7'd66;
    localparam [6:0] REQUEST_WINDOW  = 7'd67;
    localparam [1:0] LAST_CLASS      = CLASSES[1:0] - 2'd1;

    reg        clearing;
    reg  [6:0] position;
    reg        sweep_slot;
    reg  [6:0] request_count;

    wire in_t2 = (phase == 4'd2);
    wire in_t6 = (phase == 4'd6);
    wire in_t7 = (phase == 4'd7);
    wire in_t9 = (phase == 4'd9);

    // ------------------------------------------------------------------------
    // Run rule
    // ------------------------------------------------------------------------

    wire       row_slot;
    wire       requests_recent;
    wire       clearing_ends;
    wire       clearing_next;
    wire       run_next;
    reg  [6:0] position_next;

    // A slot writes a row when it visits one or clears one
    assign row_slot        = visit_valid | (sweep_slot & clearing);
    assign requests_recent = |request_count;
    assign clearing_ends   = sweep_slot & clearing & (position == LAST_ROW);
    assign clearing_next   = clearing & ~clearing_ends;
    assign run_next        = ~bist_busy & (clearing_next | (|rows_nonzero) | requests_recent);

    always @(*) begin
        if (~sweep_slot) begin
            position_next = position;
        end else if (clearing_ends) begin
            position_next = 7'd0;
        end else if (~clearing & (position == LAST_POSITION)) begin
            position_next = 7'd0;
        end else begin
            position_next = position + 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Root gate
    // ------------------------------------------------------------------------

    wire root_enable;
    wire root_clk;

    assign root_enable = reset           |
                         clearing        |
                         sweep_slot      |
                         requests_recent |
                         (|request_hit)  |
                         age_valid       |
                         bist_busy;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // ------------------------------------------------------------------------
    // Slot state, updated at the slot boundary
    // ------------------------------------------------------------------------

    // Slot -1, the last three cycles before status_ready rises, ends with
    // sweep_slot low, so slot 0 clears row 0.
    always @(posedge root_clk) begin
        if (reset) begin
            clearing    <= 1'b1;
            position    <= 7'd0;
            sweep_slot  <= 1'b0;
            visit_valid <= 1'b0;
        end else if (in_t9) begin
            clearing    <= clearing_next;
            position    <= position_next;
            sweep_slot  <= run_next;
            visit_valid <= run_next & ~clearing_next & ~position_next[6];
        end
    end

    assign visit_output = position[5:0];

    // Requests seen in the last 67 slots
    always @(posedge root_clk) begin
        if (reset) begin
            request_count <= 7'd0;
        end else if (in_t2 & (|request_hit)) begin
            request_count <= REQUEST_WINDOW;
        end else if (in_t2 & requests_recent) begin
            request_count <= request_count - 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM access: read in t6, write in t7
    // ------------------------------------------------------------------------

    assign sram_enable  = (in_t6 & visit_valid) | (in_t7 & row_slot);
    assign sram_write   = in_t7;
    assign sram_address = position[5:0];
    assign row_write    = in_t7 & row_slot;

    // Grant of the visited output in this slot
    always @(posedge root_clk) begin
        if (reset) begin
            granted_valid <= 1'b0;
            granted_class <= 2'd0;
            granted_input <= 6'd0;
        end else if (in_t6 & visit_valid) begin
            granted_valid <= grant_any & grant_lanes[9*position[5:0]+8];
            granted_class <= grant_lanes[9*position[5:0]+6 +: 2];
            granted_input <= grant_lanes[9*position[5:0] +: 6];
        end
    end

    // ------------------------------------------------------------------------
    // Age bus: class 0 in t8, class 1 in t9, class 2 in t0
    // ------------------------------------------------------------------------

    wire        age_load;
    wire        age_next_class;
    wire [63:0] held_mask;
    wire        age_clk;

    assign age_load       = in_t7 & row_slot;
    assign age_next_class = age_valid & (age_class != LAST_CLASS);

    clock_gate u_age_gate (
        .clk         (root_clk),
        .enable      (reset | age_load | age_valid),
        .test_enable (scan_en),
        .gated_clk   (age_clk)
    );

    generate
        if (CLASSES > 1) begin : held
            reg [64*(CLASSES-1)-1:0] rows;

            always @(posedge age_clk) begin
                if (reset) begin
                    rows <= {64*(CLASSES-1){1'b0}};
                end else if (age_load) begin
                    rows <= aged_rows[64*CLASSES-1:64];
                end
            end

            assign held_mask = (age_class == 2'd0) ? rows[63:0] : rows[64*(CLASSES-1)-1 -: 64];
        end else begin : none_held
            assign held_mask = 64'd0;
        end
    endgenerate

    always @(posedge age_clk) begin
        if (reset) begin
            age_valid  <= 1'b0;
            age_class  <= 2'd0;
            age_output <= 6'd0;
            age_mask   <= 64'd0;
        end else if (age_load) begin
            age_valid  <= 1'b1;
            age_class  <= 2'd0;
            age_output <= position[5:0];
            age_mask   <= aged_rows[63:0];
        end else if (age_next_class) begin
            age_class  <= age_class + 2'd1;
            age_mask   <= held_mask;
        end else begin
            age_valid  <= 1'b0;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// sched_top.v
// Scheduler top level: spine, sweep, registers and tiles
// ----------------------------------------------------------------------------

module sched_top #(
    parameter CLASSES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_clk,
    input  wire         axi_rst_n,

    input  wire [63:0]  status_valid,
    input  wire [127:0] status_class,
    input  wire [383:0] status_voq,
    input  wire [63:0]  status_set,
    input  wire [63:0]  status_last,
    output wire         status_ready,

    output wire [63:0]  grant_valid,
    output wire [127:0] grant_class,
    output wire [383:0] grant_input,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [179:0] scan_in,
    output wire [179:0] scan_out
);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire                   core_reset;
    wire                   ready_block;
    wire                   core_reset_any;
    wire                   tile_reset;
    wire                   axi_reset;

    wire [63:0]            update_valid;
    wire [127:0]           update_class;
    wire [383:0]           update_voq;
    wire [63:0]            update_set;
    wire [63:0]            update_last;

    wire [639:0]           tile_lanes;
    wire [639:0]           spine_bus;
    wire [7:0]             request_hit;
    wire                   grant_any;
    wire [3:0]             phase;
    wire                   slot_start;

    wire [575:0]           grant_lanes;
    wire [63:0]            grant_lane_valid;
    wire [511:0]           mask_lanes;

    wire                   visit_valid;
    wire [5:0]             visit_output;
    wire                   row_write;
    wire                   sweep_sram_enable;
    wire                   sweep_sram_write;
    wire [5:0]             sweep_sram_address;
    wire                   granted_valid;
    wire [1:0]             granted_class;
    wire [5:0]             granted_input;
    wire                   age_valid;
    wire [1:0]             age_class;
    wire [5:0]             age_output;
    wire [63:0]            age_mask;

    wire [CLASSES-1:0]     rows_nonzero;
    wire [64*CLASSES-1:0]  aged_rows;
    wire [256*CLASSES-1:0] read_words;
    wire [256*CLASSES-1:0] write_words;

    wire                   bist_running;
    wire                   bist_busy;
    wire                   bist_finished;
    wire                   bist_sram_write;
    wire [5:0]             bist_sram_address;
    wire                   bist_sram_data;
    wire                   bist_done;
    wire [CLASSES-1:0]     bist_fail;

    wire [3:0]             age_limit;
    wire                   clear_command;
    wire                   bist_command;
    wire [5:0]             count_index;
    wire [31:0]            count_value;

    genvar l;
    genvar g;
    genvar c;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    reset_control u_reset_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .axi_clk          (axi_clk),
        .axi_rst_n        (axi_rst_n),
        .test_mode        (test_mode),
        .core_reset       (core_reset),
        .core_reset_any   (core_reset_any),
        .ready_block      (ready_block),
        .tile_reset       (tile_reset),
        .axi_reset        (axi_reset)
    );

    // ------------------------------------------------------------------------
    // West status registers
    // ------------------------------------------------------------------------

    status_ingress u_status_ingress (
        .clk          (clk),
        .reset        (core_reset),
        .reset_any    (core_reset_any),
        .scan_en      (scan_en),
        .slot_start   (slot_start),
        .status_valid (status_valid),
        .status_class (status_class),
        .status_voq   (status_voq),
        .status_set   (status_set),
        .status_last  (status_last),
        .status_ready (status_ready),
        .update_valid (update_valid),
        .update_class (update_class),
        .update_voq   (update_voq),
        .update_set   (update_set),
        .update_last  (update_last)
    );

    // ------------------------------------------------------------------------
    // Spine
    // ------------------------------------------------------------------------

    spine #(
        .CLASSES (CLASSES)
    ) u_spine (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .tile_lanes   (tile_lanes),
        .visit_valid  (visit_valid),
        .visit_column (visit_output[4:3]),
        .spine_bus    (spine_bus),
        .request_hit  (request_hit),
        .grant_any    (grant_any),
        .phase        (phase),
        .slot_start   (slot_start)
    );

    // Lane fields read by the top: grant fields of every lane, and bits
    // 63:0 of each tile's lane group, which carry a refusal mask
    generate
        for (l = 0; l < 64; l = l + 1) begin : lane_field
            assign grant_lanes[9*l +: 9] = spine_bus[10*l +: 9];
            assign grant_lane_valid[l]   = spine_bus[10*l+8];
        end

        for (g = 0; g < 8; g = g + 1) begin : group_field
            assign mask_lanes[64*g +: 64] = spine_bus[80*g +: 64];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // East grant registers and grant counters
    // ------------------------------------------------------------------------

    grant_egress u_grant_egress (
        .clk         (clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .grant_any   (grant_any),
        .grant_lanes (grant_lanes),
        .grant_valid (grant_valid),
        .grant_class (grant_class),
        .grant_input (grant_input)
    );

    grant_counters u_grant_counters (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .grant_any     (grant_any),
        .grant_valid   (grant_lane_valid),
        .clear_command (clear_command),
        .read_index    (count_index),
        .read_count    (count_value)
    );

    // ------------------------------------------------------------------------
    // Ageing sweep and SRAMs
    // ------------------------------------------------------------------------

    sweep_control #(
        .CLASSES (CLASSES)
    ) u_sweep_control (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .phase         (phase),
        .request_hit   (request_hit),
        .grant_any     (grant_any),
        .grant_lanes   (grant_lanes),
        .rows_nonzero  (rows_nonzero),
        .aged_rows     (aged_rows),
        .bist_busy     (bist_busy),
        .visit_valid   (visit_valid),
        .visit_output  (visit_output),
        .row_write     (row_write),
        .sram_enable   (sweep_sram_enable),
        .sram_write    (sweep_sram_write),
        .sram_address  (sweep_sram_address),
        .granted_valid (granted_valid),
        .granted_class (granted_class),
        .granted_input (granted_input),
        .age_valid     (age_valid),
        .age_class     (age_class),
        .age_output    (age_output),
        .age_mask      (age_mask)
    );

    generate
        for (c = 0; c < CLASSES; c = c + 1) begin : class_sweep
            age_sweep #(
                .CLASS (c)
            ) u_age_sweep (
                .clk           (clk),
                .reset         (core_reset),
                .scan_en       (scan_en),
                .phase         (phase),
                .visit_valid   (visit_valid),
                .visit_output  (visit_output),
                .row_write     (row_write),
                .mask_lanes    (mask_lanes),
                .granted_valid (granted_valid),
                .granted_class (granted_class),
                .granted_input (granted_input),
                .age_limit     (age_limit),
                .bist_clear    (bist_finished),
                .read_data     (read_words[256*c +: 256]),
                .write_data    (write_words[256*c +: 256]),
                .aged_row      (aged_rows[64*c +: 64]),
                .row_nonzero   (rows_nonzero[c])
            );

            sram_64x256 u_sram (
                .clk           (clk),
                .sweep_enable  (sweep_sram_enable),
                .sweep_write   (sweep_sram_write),
                .sweep_address (sweep_sram_address),
                .sweep_data    (write_words[256*c +: 256]),
                .bist_select   (bist_running),
                .bist_write    (bist_sram_write),
                .bist_address  (bist_sram_address),
                .bist_data     (bist_sram_data),
                .read_data     (read_words[256*c +: 256])
            );
        end
    endgenerate

    sram_bist #(
        .CLASSES (CLASSES)
    ) u_sram_bist (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .phase         (phase),
        .start_command (bist_command),
        .read_data     (read_words),
        .running       (bist_running),
        .busy          (bist_busy),
        .finished      (bist_finished),
        .sram_write    (bist_sram_write),
        .sram_address  (bist_sram_address),
        .sram_data     (bist_sram_data),
        .done          (bist_done),
        .fail          (bist_fail)
    );

    // ------------------------------------------------------------------------
    // AXI4-Lite registers
    // ------------------------------------------------------------------------

    axi_regs #(
        .CLASSES (CLASSES)
    ) u_axi_regs (
        .axi_clk          (axi_clk),
        .axi_reset        (axi_reset),
        .core_reset_any   (core_reset_any),
        .ready_block      (ready_block),
        .scan_en          (scan_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .age_limit        (age_limit),
        .clear_command    (clear_command),
        .bist_command     (bist_command),
        .count_index      (count_index),
        .count_value      (count_value),
        .bist_busy        (bist_busy),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    // The top's own chains, bits 160 to 179, are stitched in the layout
    assign scan_out[179:160] = 20'd0;

    // Each tile takes the top's CLASSES. The hardened tile is built with the
    // same value, since make passes CLASSES to both levels. The tile's own
    // sign-off runs this level as the harness of a tile at its defaults, as
    // a hardened block stands there, and defines SCHED_TILE_DEFAULTS, so
    // that the instances pass no parameter. At one class both are the same.
`ifdef SCHED_TILE_DEFAULTS
`define SCHED_TILE_PARAMETERS
`else
`define SCHED_TILE_PARAMETERS #(.CLASSES (CLASSES))
`endif

    sched_tile `SCHED_TILE_PARAMETERS u_tile_0 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd0),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*0 +: 8]),
        .status_class      (update_class[16*0 +: 16]),
        .status_voq        (update_voq[48*0 +: 48]),
        .status_set        (update_set[8*0 +: 8]),
        .status_last       (update_last[8*0 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[0]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*0 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*0 +: 20]),
        .scan_out          (scan_out[20*0 +: 20])
    );

    sched_tile `SCHED_TILE_PARAMETERS u_tile_1 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd1),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*1 +: 8]),
        .status_class      (update_class[16*1 +: 16]),
        .status_voq        (update_voq[48*1 +: 48]),
        .status_set        (update_set[8*1 +: 8]),
        .status_last       (update_last[8*1 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[1]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*1 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*1 +: 20]),
        .scan_out          (scan_out[20*1 +: 20])
    );

    sched_tile `SCHED_TILE_PARAMETERS u_tile_2 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd2),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*2 +: 8]),
        .status_class      (update_class[16*2 +: 16]),
        .status_voq        (update_voq[48*2 +: 48]),
        .status_set        (update_set[8*2 +: 8]),
        .status_last       (update_last[8*2 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[2]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*2 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*2 +: 20]),
        .scan_out          (scan_out[20*2 +: 20])
    );

    sched_tile `SCHED_TILE_PARAMETERS u_tile_3 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd3),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*3 +: 8]),
        .status_class      (update_class[16*3 +: 16]),
        .status_voq        (update_voq[48*3 +: 48]),
        .status_set        (update_set[8*3 +: 8]),
        .status_last       (update_last[8*3 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[3]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*3 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*3 +: 20]),
        .scan_out          (scan_out[20*3 +: 20])
    );

    sched_tile `SCHED_TILE_PARAMETERS u_tile_4 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd4),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*4 +: 8]),
        .status_class      (update_class[16*4 +: 16]),
        .status_voq        (update_voq[48*4 +: 48]),
        .status_set        (update_set[8*4 +: 8]),
        .status_last       (update_last[8*4 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[4]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*4 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*4 +: 20]),
        .scan_out          (scan_out[20*4 +: 20])
    );

    sched_tile `SCHED_TILE_PARAMETERS u_tile_5 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd5),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*5 +: 8]),
        .status_class      (update_class[16*5 +: 16]),
        .status_voq        (update_voq[48*5 +: 48]),
        .status_set        (update_set[8*5 +: 8]),
        .status_last       (update_last[8*5 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[5]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*5 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*5 +: 20]),
        .scan_out          (scan_out[20*5 +: 20])
    );

    sched_tile `SCHED_TILE_PARAMETERS u_tile_6 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd6),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*6 +: 8]),
        .status_class      (update_class[16*6 +: 16]),
        .status_voq        (update_voq[48*6 +: 48]),
        .status_set        (update_set[8*6 +: 8]),
        .status_last       (update_last[8*6 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[6]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*6 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*6 +: 20]),
        .scan_out          (scan_out[20*6 +: 20])
    );

    sched_tile `SCHED_TILE_PARAMETERS u_tile_7 (
        .clk               (clk),
        .reset             (tile_reset),
        .tile_id           (3'd7),
        .slot_start        (slot_start),
        .status_valid      (update_valid[8*7 +: 8]),
        .status_class      (update_class[16*7 +: 16]),
        .status_voq        (update_voq[48*7 +: 48]),
        .status_set        (update_set[8*7 +: 8]),
        .status_last       (update_last[8*7 +: 8]),
        .spine_in          (spine_bus),
        .spine_request_hit (request_hit[7]),
        .spine_grant_any   (grant_any),
        .spine_out         (tile_lanes[80*7 +: 80]),
        .visit_valid       (visit_valid),
        .visit_output      (visit_output),
        .age_valid         (age_valid),
        .age_class         (age_class),
        .age_output        (age_output),
        .age_mask          (age_mask),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20*7 +: 20]),
        .scan_out          (scan_out[20*7 +: 20])
    );

`undef SCHED_TILE_PARAMETERS

endmodule

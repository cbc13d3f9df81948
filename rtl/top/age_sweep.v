// ----------------------------------------------------------------------------
// age_sweep.v
// Row update and aged row of one class
// ----------------------------------------------------------------------------

module age_sweep #(
    parameter CLASS = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [3:0]   phase,

    input  wire         visit_valid,
    input  wire [5:0]   visit_output,
    input  wire         row_write,
    input  wire [511:0] mask_lanes,
    input  wire         granted_valid,
    input  wire [1:0]   granted_class,
    input  wire [5:0]   granted_input,
    input  wire [3:0]   age_limit,
    input  wire         bist_clear,

    input  wire [255:0] read_data,
    output wire [255:0] write_data,
    output wire [63:0]  aged_row,
    output wire         row_nonzero
);

    localparam [3:0] MASK_PHASE = CLASS + 3;
    localparam [1:0] OWN_CLASS  = CLASS;

    reg  [63:0] mask;
    reg  [63:0] nonzero;
    wire        mask_capture;
    wire        sweep_clk;

    genvar i;

    // ------------------------------------------------------------------------
    // Gate, mask and non-zero flags
    // ------------------------------------------------------------------------

    assign mask_capture = visit_valid & (phase == MASK_PHASE);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | mask_capture | row_write | bist_clear),
        .test_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    // Refusal mask from the owning tile's lane group
    always @(posedge sweep_clk) begin
        if (reset) begin
            mask <= 64'd0;
        end else if (mask_capture) begin
            mask <= mask_lanes[64*visit_output[5:3] +: 64];
        end
    end

    // One flag a row, set while the row holds any non-zero age
    always @(posedge sweep_clk) begin
        if (reset | bist_clear) begin
            nonzero <= 64'd0;
        end else if (row_write) begin
            nonzero[visit_output] <= |write_data;
        end
    end

    assign row_nonzero = |nonzero;

    // ------------------------------------------------------------------------
    // New ages, from the read word during t7
    // ------------------------------------------------------------------------

    wire own_grant;

    assign own_grant = granted_valid & (granted_class == OWN_CLASS);

    generate
        for (i = 0; i < 64; i = i + 1) begin : input_age
            localparam [5:0] INPUT = i;

            wire [3:0] old_age;
            wire [3:0] raised_age;
            wire       refused;

            assign old_age    = read_data[4*i +: 4];
            assign raised_age = (old_age == 4'd15) ? 4'd15 : old_age + 4'd1;
            assign refused    = mask[i] & ~(own_grant & (granted_input == INPUT));

            assign write_data[4*i +: 4] = refused ? raised_age : 4'd0;
            assign aged_row[i]          = (age_limit != 4'd0) & (write_data[4*i +: 4] >= age_limit);
        end
    endgenerate

endmodule

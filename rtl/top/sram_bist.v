// ----------------------------------------------------------------------------
// sram_bist.v
// March C- test of the age SRAMs
// ----------------------------------------------------------------------------

module sram_bist #(
    parameter CLASSES = 2
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire [3:0]             phase,
    input  wire                   start_command,
    input  wire [256*CLASSES-1:0] read_data,

    output reg                    running,
    output wire                   busy,
    output wire                   finished,
    output wire                   sram_write,
    output wire [5:0]             sram_address,
    output wire                   sram_data,

    output reg                    done,
    output reg  [CLASSES-1:0]     fail
);

    // Elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
    // 4 down (r1, w0), 5 up (r0)
    localparam [2:0] FIRST_DOWN   = 3'd3;
    localparam [2:0] LAST_DOWN    = 3'd4;
    localparam [2:0] LAST_ELEMENT = 3'd5;

    reg        start_seen;
    reg        pending;
    reg  [2:0] element;
    reg  [5:0] address;
    reg        second_operation;
    reg        check;
    reg        expected;

    wire       bist_clk;
    wire       start;
    wire       in_t9;

    genvar c;

    assign start = start_command & ~start_seen;
    assign in_t9 = (phase == 4'd9);
    assign busy  = pending | running | check;

    // ------------------------------------------------------------------------
    // Gate and start
    // ------------------------------------------------------------------------

    clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | start_command | start_seen | busy),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    always @(posedge bist_clk) begin
        if (reset) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= start_command;
        end
    end

    // A start while the test is pending or running is ignored. The SRAMs are
    // taken at the next slot boundary.
    always @(posedge bist_clk) begin
        if (reset) begin
            pending <= 1'b0;
        end else if (start & ~busy) begin
            pending <= 1'b1;
        end else if (in_t9) begin
            pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Element sequence
    // ------------------------------------------------------------------------

    wire       single_operation;
    wire       descending;
    wire       operation_read;
    wire       address_done;
    wire       element_done;
    wire [2:0] next_element;
    wire       next_descending;

    assign single_operation = (element == 3'd0) | (element == LAST_ELEMENT);
    assign descending       = (element == FIRST_DOWN) | (element == LAST_DOWN);
    assign operation_read   = (element != 3'd0) & ~second_operation;
    assign address_done     = single_operation | second_operation;
    assign element_done     = address_done & (address == (descending ? 6'd0 : 6'd63));
    assign next_element     = element + 3'd1;
    assign next_descending  = (next_element == FIRST_DOWN) | (next_element == LAST_DOWN);

    always @(posedge bist_clk) begin
        if (reset) begin
            running          <= 1'b0;
            element          <= 3'd0;
            address          <= 6'd0;
            second_operation <= 1'b0;
        end else if (pending & in_t9) begin
            running          <= 1'b1;
            element          <= 3'd0;
            address          <= 6'd0;
            second_operation <= 1'b0;
        end else if (running & element_done & (element == LAST_ELEMENT)) begin
            running          <= 1'b0;
        end else if (running & element_done) begin
            element          <= next_element;
            address          <= next_descending ? 6'd63 : 6'd0;
            second_operation <= 1'b0;
        end else if (running & address_done) begin
            address          <= descending ? address - 6'd1 : address + 6'd1;
            second_operation <= 1'b0;
        end else if (running) begin
            second_operation <= 1'b1;
        end
    end

    // Elements 1 and 3 write ones and the others zeros. Reads expect the
    // opposite value.
    assign sram_write   = ~operation_read;
    assign sram_address = address;
    assign sram_data    = element[0];

    // ------------------------------------------------------------------------
    // Read check, one cycle after each read
    // ------------------------------------------------------------------------

    always @(posedge bist_clk) begin
        if (reset) begin
            check    <= 1'b0;
            expected <= 1'b0;
        end else begin
            check    <= running & operation_read;
            expected <= ~element[0];
        end
    end

    assign finished = check & ~running;

    always @(posedge bist_clk) begin
        if (reset) begin
            done <= 1'b0;
        end else if (start & ~busy) begin
            done <= 1'b0;
        end else if (finished) begin
            done <= 1'b1;
        end
    end

    wire [CLASSES-1:0] mismatch;

    generate
        for (c = 0; c < CLASSES; c = c + 1) begin : compare
            wire [255:0] word;

            assign word        = read_data[256*c +: 256];
            assign mismatch[c] = expected ? ~(&word) : (|word);
        end
    endgenerate

    always @(posedge bist_clk) begin
        if (reset) begin
            fail <= {CLASSES{1'b0}};
        end else if (start & ~busy) begin
            fail <= {CLASSES{1'b0}};
        end else if (check) begin
            fail <= fail | mismatch;
        end
    end

endmodule

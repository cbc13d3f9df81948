// ----------------------------------------------------------------------------
// rr_arbiter.v
// Round-robin arbiter with priority trees
// ----------------------------------------------------------------------------

module rr_arbiter #(
    parameter WIDTH = 64
) (
    input  wire [WIDTH-1:0]         request,
    input  wire [$clog2(WIDTH)-1:0] pointer,
    output wire [WIDTH-1:0]         grant,
    output wire [$clog2(WIDTH)-1:0] index,
    output wire [$clog2(WIDTH)-1:0] next_pointer,
    output wire                     any
);

    // WIDTH must be a power of two, so that the trees are full and the
    // pointer wraps by itself.
    localparam INDEX_WIDTH = $clog2(WIDTH);

    wire [WIDTH-1:0] at_or_above;
    wire [WIDTH-1:0] masked;
    wire             masked_any;

    genvar k;
    genvar s;

    // Requests at or after the pointer
    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : mask_bit
            localparam [INDEX_WIDTH-1:0] POSITION = k;
            if (k == WIDTH - 1) begin : top
                assign at_or_above[k] = 1'b1;
            end else begin : compare
                assign at_or_above[k] = (pointer <= POSITION);
            end
        end
    endgenerate

    assign masked = request & at_or_above;

    // Lowest requester, in one tree over the masked requests and one over
    // all of them. Level s has WIDTH >> s nodes, each with an s-bit index.
    generate
        for (s = 0; s <= INDEX_WIDTH; s = s + 1) begin : level
            localparam NODES = WIDTH >> s;

            wire [NODES-1:0]             masked_found;
            wire [NODES-1:0]             request_found;
            wire [NODES*INDEX_WIDTH-1:0] masked_index;
            wire [NODES*INDEX_WIDTH-1:0] request_index;

            for (k = 0; k < NODES; k = k + 1) begin : node
                if (s == 0) begin : leaf
                    assign masked_found[k]                            = masked[k];
                    assign request_found[k]                           = request[k];
                    assign masked_index[INDEX_WIDTH*k +: INDEX_WIDTH]  = {INDEX_WIDTH{1'b0}};
                    assign request_index[INDEX_WIDTH*k +: INDEX_WIDTH] = {INDEX_WIDTH{1'b0}};
                end else begin : pair
                    localparam [INDEX_WIDTH-1:0] UPPER = 1 << (s - 1);

                    wire                   masked_low;
                    wire                   masked_high;
                    wire                   request_low;
                    wire                   request_high;
                    wire [INDEX_WIDTH-1:0] masked_low_index;
                    wire [INDEX_WIDTH-1:0] masked_high_index;
                    wire [INDEX_WIDTH-1:0] request_low_index;
                    wire [INDEX_WIDTH-1:0] request_high_index;

                    assign masked_low         = level[s-1].masked_found[2*k];
                    assign masked_high        = level[s-1].masked_found[2*k+1];
                    assign request_low        = level[s-1].request_found[2*k];
                    assign request_high       = level[s-1].request_found[2*k+1];
                    assign masked_low_index   = level[s-1].masked_index[INDEX_WIDTH*(2*k) +: INDEX_WIDTH];
                    assign masked_high_index  = level[s-1].masked_index[INDEX_WIDTH*(2*k+1) +: INDEX_WIDTH];
                    assign request_low_index  = level[s-1].request_index[INDEX_WIDTH*(2*k) +: INDEX_WIDTH];
                    assign request_high_index = level[s-1].request_index[INDEX_WIDTH*(2*k+1) +: INDEX_WIDTH];

                    // The lower half wins when it holds a requester
                    assign masked_found[k]  = masked_low | masked_high;
                    assign request_found[k] = request_low | request_high;

                    assign masked_index[INDEX_WIDTH*k +: INDEX_WIDTH]  = masked_low ?
                                                                         masked_low_index :
                                                                         (masked_high_index | UPPER);
                    assign request_index[INDEX_WIDTH*k +: INDEX_WIDTH] = request_low ?
                                                                         request_low_index :
                                                                         (request_high_index | UPPER);
                end
            end
        end
    endgenerate

    // First at or after the pointer, else the first from the bottom
    assign masked_any   = level[INDEX_WIDTH].masked_found[0];
    assign any          = level[INDEX_WIDTH].request_found[0];
    assign index        = masked_any ? level[INDEX_WIDTH].masked_index : level[INDEX_WIDTH].request_index;
    assign next_pointer = index + 1'b1;

    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : grant_bit
            localparam [INDEX_WIDTH-1:0] POSITION = k;
            assign grant[k] = any & (index == POSITION);
        end
    endgenerate

endmodule

// ----------------------------------------------------------------------------
// request_decode.v
// Per-output request collection and class select
// ----------------------------------------------------------------------------

module request_decode #(
    parameter CLASSES = 2
) (
    input  wire [2:0]               tile_id,
    input  wire                     request_present,
    input  wire [575:0]             spine_lanes,
    input  wire [8*CLASSES*64-1:0]  aged,

    output wire [511:0]             request_vector,
    output wire [15:0]              request_class,
    output wire [511:0]             aged_vector,
    output wire [7:0]               request_any
);

    wire [63:0]           lane_here;
    wire [CLASSES*64-1:0] lane_in_class;
    wire [191:0]          lane_port;

    genvar l;
    genvar c;
    genvar o;

    // ------------------------------------------------------------------------
    // Lane fields
    // ------------------------------------------------------------------------

    generate
        for (l = 0; l < 64; l = l + 1) begin : lane
            wire       valid;
            wire [1:0] class_field;

            assign valid                 = spine_lanes[9*l+8];
            assign class_field           = spine_lanes[9*l+6 +: 2];
            assign lane_port[3*l +: 3]   = spine_lanes[9*l +: 3];

            assign lane_here[l] = request_present & valid & (spine_lanes[9*l+3 +: 3] == tile_id);

            for (c = 0; c < CLASSES; c = c + 1) begin : class_match
                localparam [1:0] CLASS = c;
                assign lane_in_class[64*c+l] = (class_field == CLASS);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Per output
    // ------------------------------------------------------------------------

    generate
        for (o = 0; o < 8; o = o + 1) begin : output_port
            localparam [2:0] LOCAL_PORT = o;

            wire [63:0]           match;
            wire [CLASSES*64-1:0] class_requests;
            wire [CLASSES-1:0]    class_present;
            reg  [1:0]            pick_class;
            reg  [63:0]           pick_vector;
            reg  [63:0]           pick_aged;
            integer               k;

            for (l = 0; l < 64; l = l + 1) begin : lane_match
                assign match[l] = lane_here[l] & (lane_port[3*l +: 3] == LOCAL_PORT);
            end

            for (c = 0; c < CLASSES; c = c + 1) begin : class_split
                assign class_requests[64*c +: 64] = match & lane_in_class[64*c +: 64];
                assign class_present[c]           = |class_requests[64*c +: 64];
            end

            // Lowest class present
            always @(*) begin
                pick_class  = 2'd0;
                pick_vector = class_requests[63:0];
                pick_aged   = aged[64*CLASSES*o +: 64];
                for (k = CLASSES - 1; k >= 0; k = k - 1) begin
                    if (class_present[k]) begin
                        pick_class  = k[1:0];
                        pick_vector = class_requests[64*k +: 64];
                        pick_aged   = aged[64*(CLASSES*o+k) +: 64];
                    end
                end
            end

            assign request_vector[64*o +: 64] = pick_vector;
            assign request_class[2*o +: 2]    = pick_class;
            assign aged_vector[64*o +: 64]    = pick_vector & pick_aged;
            assign request_any[o]             = |class_present;
        end
    endgenerate

endmodule

// ----------------------------------------------------------------------------
// spine_column.v
// Column register of two tiles' lane groups
// ----------------------------------------------------------------------------

module spine_column (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [1:0]   beat,
    input  wire [1:0]   hold_beat,
    input  wire [1:0]   content,
    input  wire [15:0]  busy_in,
    input  wire [159:0] lanes_in,
    output wire [159:0] lanes_out
);

    wire       root_clk;
    wire [1:0] live;

    genvar t;
    genvar l;

    // The half gates hang on one gate of the column, which stays shut while
    // neither half has a beat to take, as in every slot of an idle pair
    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (((beat[0] & (content[0] | live[0])) | (beat[1] & (content[1] | live[1]))) | reset),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // Each tile's half has two gates: one for bit 0 of its lanes, which
    // carries the busy beat, and one for bits 9:1. The busy beat leaves
    // bits 9:1 as the grant beat left them, since no tile reads them in t9,
    // and so they change once a beat less. A half takes the busy beat only
    // when it holds a grant beat, which low_live shows then, and stays live
    // for the next beat.
    generate
        for (t = 0; t < 2; t = t + 1) begin : half
            wire       low_clk;
            wire       high_clk;
            reg        low_live;
            reg        high_live;
            reg  [7:0] low_bits;
            reg  [71:0] high_bits;

            assign live[t] = low_live | high_live;

            clock_gate u_low_gate (
                .clk         (root_clk),
                .enable      ((beat[t] & (content[t] | low_live)) | reset),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            clock_gate u_high_gate (
                .clk         (root_clk),
                .enable      ((beat[t] & ~hold_beat[t] & (content[t] | high_live)) | reset),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            for (l = 0; l < 8; l = l + 1) begin : lane
                always @(posedge low_clk) begin
                    if (reset) begin
                        low_bits[l] <= 1'b0;
                    end else begin
                        low_bits[l] <= hold_beat[t] ? busy_in[8*t+l] : lanes_in[80*t+10*l];
                    end
                end

                always @(posedge high_clk) begin
                    if (reset) begin
                        high_bits[9*l +: 9] <= 9'd0;
                    end else begin
                        high_bits[9*l +: 9] <= lanes_in[80*t+10*l+1 +: 9];
                    end
                end

                assign lanes_out[80*t+10*l]         = low_bits[l];
                assign lanes_out[80*t+10*l+1 +: 9]  = high_bits[9*l +: 9];
            end

            always @(posedge low_clk) begin
                if (reset) begin
                    low_live <= 1'b0;
                end else begin
                    low_live <= content[t] | (hold_beat[t] & low_live);
                end
            end

            always @(posedge high_clk) begin
                if (reset) begin
                    high_live <= 1'b0;
                end else begin
                    high_live <= content[t];
                end
            end
        end
    endgenerate

endmodule

// ----------------------------------------------------------------------------
// axi_regs.v
// AXI4-Lite slave and control registers
// ----------------------------------------------------------------------------

module axi_regs #(
    parameter CLASSES = 2
) (
    input  wire               axi_clk,
    input  wire               axi_reset,
    input  wire               core_reset_any,
    input  wire               ready_block,
    input  wire               scan_en,

    input  wire               s_axi_awvalid,
    output wire               s_axi_awready,
    input  wire [11:0]        s_axi_awaddr,
    input  wire               s_axi_wvalid,
    output wire               s_axi_wready,
    input  wire [31:0]        s_axi_wdata,
    input  wire [3:0]         s_axi_wstrb,
    output reg                s_axi_bvalid,
    input  wire               s_axi_bready,
    output wire [1:0]         s_axi_bresp,
    input  wire               s_axi_arvalid,
    output wire               s_axi_arready,
    input  wire [11:0]        s_axi_araddr,
    output reg                s_axi_rvalid,
    input  wire               s_axi_rready,
    output reg  [31:0]        s_axi_rdata,
    output wire [1:0]         s_axi_rresp,

    output reg  [3:0]         age_limit,
    output reg                clear_command,
    output reg                bist_command,
    output wire [5:0]         count_index,
    input  wire [31:0]        count_value,
    input  wire               bist_busy,
    input  wire               bist_done,
    input  wire [CLASSES-1:0] bist_fail
);

    // ------------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------------

    localparam [9:0]  ADDRESS_ID           = 10'h000;
    localparam [9:0]  ADDRESS_PARAMS       = 10'h001;
    localparam [9:0]  ADDRESS_CONTROL      = 10'h002;
    localparam [9:0]  ADDRESS_AGE_LIMIT    = 10'h003;
    localparam [9:0]  ADDRESS_BIST_CONTROL = 10'h004;
    localparam [9:0]  ADDRESS_BIST_STATUS  = 10'h005;
    localparam [3:0]  PAGE_GRANT_COUNT     = 4'h1;

    localparam [31:0] VALUE_ID             = 32'h4452524D;
    localparam [1:0]  VALUE_CLASSES        = CLASSES[1:0];
    localparam [31:0] VALUE_PARAMS         = {22'd0, VALUE_CLASSES, 8'd64};
    localparam [3:0]  RESET_AGE_LIMIT      = 4'd4;

    wire blocked;
    wire root_clk;
    reg  write_accept;
    reg  read_accept;
    reg  read_pending;
    reg  [9:0] read_address;

    // No new transfer while either domain is in reset. The ready registers
    // take this one axi_clk edge late, so the ready outputs are also gated
    // by ready_block, which follows the core domain's reset synchronizer.
    assign blocked = axi_reset | core_reset_any;

    // ------------------------------------------------------------------------
    // Root gate
    // ------------------------------------------------------------------------

    wire root_enable;

    assign root_enable = blocked        |
                         s_axi_awvalid  |
                         s_axi_wvalid   |
                         s_axi_arvalid  |
                         ~read_accept   |
                         s_axi_bvalid   |
                         clear_command  |
                         bist_command;

    clock_gate u_root_gate (
        .clk         (axi_clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    wire [9:0] write_address;
    wire       write_ready;
    wire       write_start;
    wire       write_byte0;

    // awready and wready rise together, one cycle after both are valid
    always @(posedge root_clk) begin
        if (axi_reset) begin
            write_accept <= 1'b0;
        end else begin
            write_accept <= ~blocked & ~write_accept & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
        end
    end

    // A write takes effect, and is answered, only at its handshake: with
    // both valid signals high at an edge at which the ready outputs are high.
    // A write that the master drops before it, as in an AXI reset, has no
    // effect.
    assign write_ready   = write_accept & ~ready_block;
    assign write_start   = write_ready & s_axi_awvalid & s_axi_wvalid;
    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_bresp   = 2'b00;

    assign write_address = s_axi_awaddr[11:2];
    assign write_byte0   = write_start & s_axi_wstrb[0];

    always @(posedge root_clk) begin
        if (axi_reset) begin
            s_axi_bvalid <= 1'b0;
        end else if (write_start) begin
            s_axi_bvalid <= 1'b1;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always @(posedge root_clk) begin
        if (axi_reset) begin
            age_limit <= RESET_AGE_LIMIT;
        end else if (write_byte0 & (write_address == ADDRESS_AGE_LIMIT)) begin
            age_limit <= s_axi_wdata[3:0];
        end
    end

    // Commands to the core domain last one cycle
    always @(posedge root_clk) begin
        if (axi_reset) begin
            clear_command <= 1'b0;
            bist_command  <= 1'b0;
        end else begin
            clear_command <= write_byte0 & (write_address == ADDRESS_CONTROL) & s_axi_wdata[0];
            bist_command  <= write_byte0 & (write_address == ADDRESS_BIST_CONTROL) & s_axi_wdata[0];
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    wire       read_start;
    reg [31:0] read_value;

    assign s_axi_arready = read_accept & ~ready_block;
    assign read_start    = s_axi_arvalid & s_axi_arready;
    assign count_index   = read_address[5:0];
    assign s_axi_rresp   = 2'b00;

    always @(posedge root_clk) begin
        if (axi_reset) begin
            read_accept <= 1'b0;
        end else begin
            read_accept <= ~blocked & ~read_start & ~read_pending & (~s_axi_rvalid | s_axi_rready);
        end
    end

    always @(posedge root_clk) begin
        if (axi_reset) begin
            read_pending <= 1'b0;
            read_address <= 10'd0;
        end else if (read_start) begin
            read_pending <= 1'b1;
            read_address <= s_axi_araddr[11:2];
        end else begin
            read_pending <= 1'b0;
        end
    end

    always @(*) begin
        if (read_address[9:6] == PAGE_GRANT_COUNT) begin
            read_value = count_value;
        end else begin
            case (read_address)
                ADDRESS_ID:          read_value = VALUE_ID;
                ADDRESS_PARAMS:      read_value = VALUE_PARAMS;
                ADDRESS_AGE_LIMIT:   read_value = {28'd0, age_limit};
                ADDRESS_BIST_STATUS: read_value = {{(28-CLASSES){1'b0}}, bist_fail, 2'd0, bist_done, bist_busy};
                default:             read_value = 32'd0;
            endcase
        end
    end

    always @(posedge root_clk) begin
        if (axi_reset) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rdata  <= 32'd0;
        end else if (read_pending) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rdata  <= read_value;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

endmodule

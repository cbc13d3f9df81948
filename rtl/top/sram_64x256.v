// ----------------------------------------------------------------------------
// sram_64x256.v
// Age SRAM macro with the BIST port select
// ----------------------------------------------------------------------------

module sram_64x256 (
    input  wire         clk,

    input  wire         sweep_enable,
    input  wire         sweep_write,
    input  wire [5:0]   sweep_address,
    input  wire [255:0] sweep_data,

    input  wire         bist_select,
    input  wire         bist_write,
    input  wire [5:0]   bist_address,
    input  wire         bist_data,

    output wire [255:0] read_data
);

    wire         macro_enable;
    wire         macro_write;
    wire [5:0]   macro_address;
    wire [255:0] macro_data;

    assign macro_enable  = bist_select | sweep_enable;
    assign macro_write   = bist_select ? bist_write       : sweep_write;
    assign macro_address = bist_select ? bist_address     : sweep_address;
    assign macro_data    = bist_select ? {256{bist_data}} : sweep_data;

    fakeram7_64x256 u_macro (
        .rd_out  (read_data),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_data),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

endmodule

// SRAM wrapper, 256 x 64

module sram_256x64 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire macro_clk;

    // Stop the macro's clock between accesses
    // The macro draws its clock power at every edge, whether ce is set or not. The layout joins
    // the gate's test enable to scan_en, as it does for every clock gate.
    clock_gate u_gate (
        .clk       (clk),
        .enable    (ce),
        .scan_en   (1'b0),
        .gated_clk (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule

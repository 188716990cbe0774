// SRAM, 256 words of 128 bits

module rce_sram_256x128 (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    logic macro_clk;

    // The macro sees a clock edge only on an access, so its read data holds in between.
    rce_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (enable | rst),
        .scan_en  (scan_en),
        .gated_clk(macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk    (macro_clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule

// ------------------------------------------------------------------
// kkrx_tap_ram.sv : tap store SRAM wrapper, 128 x 64
// ------------------------------------------------------------------

module kkrx_tap_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic ram_clk;

    // The macro draws power on every clock edge, enabled or not, and the store is idle in almost
    // every cycle, so its clock passes only the edges at which the enable is set.
    kkrx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram7_128x64 u_sram (
        .clk     (ram_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule

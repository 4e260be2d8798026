module ips_sram_256x64 (
    input         clk,
    input         test_enable,
    input         enable,
    input         write,
    input  [7:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    // the macro draws its clock energy on every edge of its clock pin, whatever its enable holds, so its clock runs
    // only in the cycles in which it is accessed; in shift mode the gate stays open, as for every other gate.
    // read data is used only in the cycle after an access, so a stopped clock changes nothing that is read.
    wire macro_clk;

    ips_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .reset       (1'b0),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule

`timescale 1ps/1ps

// cycle n ends at the n-th rising edge of clk, and its inputs are sampled at that edge as a register samples them.
// rises of the macro's clock pin are counted from one falling edge of clk to the next, so a rise at the n-th rising
// edge belongs to cycle n.
//
// Trace lines, written to +sram_access_trace=FILE:
//   S <cycle> <time ps> <rst_n> <core reset> <lanes clearing, lane 7 to 0> <walker clear> <packet taken>
//     <packet kind> <scan_en>
//     one a cycle, from the top; a packet is taken when upd_valid & upd_ready, and kind 00 is a leg update
//   A <cycle> <kind> <rises> <unknown rises> <test enable> <instance>
//     from a probe, for a cycle in which its SRAM is enabled, unknown, in test mode or clocked; kind is R (read),
//     W (write), I (idle), X (enable unknown) or U (write unknown while enabled)
//   E <cycles> at the end of the run

module sram_access_probe (
    input clk,
    input macro_clk,
    input enable,
    input write,
    input test_enable
);

    integer   cycle = 0;
    integer   rises = 0;
    integer   unknown_rises = 0;
    reg       sampled_enable;
    reg       sampled_write;
    reg       sampled_test;
    reg [7:0] kind;

    // the macro's clock pin, each rise by the value it rises to
    always @(posedge macro_clk)
        if (macro_clk === 1'b1)
            rises = rises + 1;
        else
            unknown_rises = unknown_rises + 1;

    always @(posedge clk) begin
        cycle = cycle + 1;
        sampled_enable <= enable;
        sampled_write  <= write;
        sampled_test   <= test_enable;
    end

    // at the falling edge the cycle's samples and rises are complete
    always @(negedge clk)
        if (cycle > 0) begin
            kind = (sampled_enable === 1'b0) ? "I"
                 : (sampled_enable !== 1'b1) ? "X"
                 : (sampled_write === 1'b1) ? "W"
                 : (sampled_write === 1'b0) ? "R" : "U";
            if (kind != "I" || rises != 0 || unknown_rises != 0 || sampled_test !== 1'b0)
                $fdisplay(sram_access_top.trace, "A %0d %s %0d %0d %b %m", cycle, kind, rises, unknown_rises,
                          sampled_test);
            rises = 0;
            unknown_rises = 0;
        end

endmodule

bind ips_sram_256x64 sram_access_probe u_sram_access (
    .clk         (clk),
    .macro_clk   (macro_clk),
    .enable      (enable),
    .write       (write),
    .test_enable (test_enable)
);

module sram_access_top;

    integer trace = 0;
    integer cycle = 0;
    string  trace_name = "sram_access.trace";

    initial begin
        void'($value$plusargs("sram_access_trace=%s", trace_name));
        trace = $fopen(trace_name, "w");
        if (trace == 0)
            $fatal(1, "sram_access: cannot open %s", trace_name);
    end

    // the units' clear flags, sampled as the SRAM inputs are
    wire [7:0] lanes_clearing = {ips_tb.dut.u_lane[7].u_unit.clearing, ips_tb.dut.u_lane[6].u_unit.clearing,
                                 ips_tb.dut.u_lane[5].u_unit.clearing, ips_tb.dut.u_lane[4].u_unit.clearing,
                                 ips_tb.dut.u_lane[3].u_unit.clearing, ips_tb.dut.u_lane[2].u_unit.clearing,
                                 ips_tb.dut.u_lane[1].u_unit.clearing, ips_tb.dut.u_lane[0].u_unit.clearing};

    always @(posedge ips_tb.dut.clk) begin
        cycle = cycle + 1;
        $fdisplay(trace, "S %0d %0t %b %b %b %b %b %b %b", cycle, $time, ips_tb.dut.rst_n, ips_tb.dut.reset,
                  lanes_clearing, ips_tb.dut.u_walker.clear_active,
                  ips_tb.dut.upd_valid & ips_tb.dut.upd_ready, ips_tb.dut.upd_data[95:94], ips_tb.dut.scan_en);
    end

    final begin
        $fdisplay(trace, "E %0d", cycle);
        $fclose(trace);
    end

endmodule

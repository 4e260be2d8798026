module ips_clock_gate (
    input  clk,
    input  enable,
    input  reset,
    input  test_enable,
    output gated_clk
);

    // reset opens the gate so that synchronous resets reach every gated register
    wire open_request = enable | reset;

    ICGx2_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (open_request),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule

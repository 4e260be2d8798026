module ips_sync_cell (
    input      clk,
    input      d,
    output reg q
);

    always @(posedge clk)
        q <= d;

endmodule

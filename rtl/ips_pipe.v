module ips_pipe #(
    parameter WIDTH  = 1,
    parameter STAGES = 1
) (
    input              clk,
    input  [WIDTH-1:0] in,
    output [WIDTH-1:0] out
);

    genvar stage;

    generate
        if (STAGES == 0) begin : g_wire
            assign out = in;
        end else begin : g_stage
            reg [WIDTH-1:0] data [0:STAGES-1];

            always @(posedge clk)
                data[0] <= in;

            for (stage = 1; stage < STAGES; stage = stage + 1) begin : g_next
                always @(posedge clk)
                    data[stage] <= data[stage-1];
            end

            assign out = data[STAGES-1];
        end
    endgenerate

endmodule

module ips_priority_encoder #(
    parameter WIDTH = 32
) (
    input  [WIDTH-1:0] request,
    output [WIDTH-1:0] grant,
    output             any
);

    // or of every lower request, as a parallel prefix
    reg [WIDTH-1:0] lower;
    integer span;

    always @* begin
        lower = request << 1;
        for (span = 1; span < WIDTH; span = span * 2)
            lower = lower | (lower << span);
    end

    assign grant = request & ~lower;
    assign any   = lower[WIDTH-1] | request[WIDTH-1];

endmodule

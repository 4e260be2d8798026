module ips_grant_arbiter #(
    parameter WIDTH        = 32,
    parameter POINTER_BITS = 5
) (
    input              clk,
    input              reset,
    input  [WIDTH-1:0] request,
    input              enable,
    output [WIDTH-1:0] grant,
    output             granted
);

    // programmable priority encoder with a thermometer mask, as in
    // "Area-Efficient Design of Scheduler for Routing Node of Network-on-Chip", section 2.2
    reg  [POINTER_BITS-1:0] last;
    wire [WIDTH-1:0]        above = ({WIDTH{1'b1}} << last) << 1;

    wire [WIDTH-1:0] masked_grant;
    wire             masked_any;
    wire [WIDTH-1:0] plain_grant;
    wire             plain_any;

    ips_priority_encoder #(.WIDTH(WIDTH)) u_masked (
        .request (request & above),
        .grant   (masked_grant),
        .any     (masked_any)
    );

    ips_priority_encoder #(.WIDTH(WIDTH)) u_plain (
        .request (request),
        .grant   (plain_grant),
        .any     (plain_any)
    );

    wire [WIDTH-1:0] choice = masked_any ? masked_grant : plain_grant;

    assign granted = plain_any & enable;
    assign grant   = choice & {WIDTH{enable}};

    // pointer follows the accepted grant
    reg [POINTER_BITS-1:0] position;
    integer i;

    always @* begin
        position = {POINTER_BITS{1'b0}};
        for (i = 0; i < WIDTH; i = i + 1)
            if (choice[i])
                position = position | i[POINTER_BITS-1:0];
    end

    always @(posedge clk)
        if (reset)
            last <= {POINTER_BITS{1'b1}};
        else if (granted)
            last <= position;

endmodule

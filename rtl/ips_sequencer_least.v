module ips_sequencer_least #(
    parameter COUNT = 8
) (
    input      [COUNT*16-1:0]          value,
    input      [COUNT-1:0]             candidate,
    input      [COUNT*(COUNT-1)/2-1:0] favour,
    output reg [COUNT-1:0]             first
);

    // trigger numbers wrap, so a is no later than b when b - a, taken in 16 bits, is below 2^15
    // every pair is compared once and in parallel, and favour settles each pair of equal numbers
    reg [COUNT-1:0] ahead [0:COUNT-1];
    reg             no_later;
    reg             equal;

    integer a;
    integer b;
    integer pair;

    always @* begin
        pair = 0;
        for (a = 0; a < COUNT; a = a + 1)
            ahead[a] = {COUNT{1'b0}};
        for (a = 0; a < COUNT; a = a + 1) begin
            for (b = a + 1; b < COUNT; b = b + 1) begin
                no_later    = ((value[b*16 +: 16] - value[a*16 +: 16]) & 16'h8000) == 16'd0;
                equal       = value[a*16 +: 16] == value[b*16 +: 16];
                ahead[a][b] = no_later & (~equal | favour[pair]);
                ahead[b][a] = ~ahead[a][b];
                pair        = pair + 1;
            end
        end
    end

    integer i;
    integer j;

    always @* begin
        for (i = 0; i < COUNT; i = i + 1) begin
            first[i] = candidate[i];
            for (j = 0; j < COUNT; j = j + 1)
                if (j != i)
                    first[i] = first[i] & (~candidate[j] | ahead[i][j]);
        end
    end

endmodule

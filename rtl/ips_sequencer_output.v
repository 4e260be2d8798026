module ips_sequencer_output #(
    parameter WIDTH = 176
) (
    input                  clk,
    input                  reset,
    input                  port_reset,
    input                  test_enable,
    input                  push,
    input      [WIDTH-1:0] push_record,
    output reg             room,
    output reg             imp_valid,
    output reg [WIDTH-1:0] imp_data,
    input                  imp_ready
);

    reg             output_free;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_record;

    // output_free is a copy of ~imp_valid, so imp_ready meets a single OR on its way to the load enables
    wire load = imp_ready | output_free;

    wire output_next = load ? (spare_valid | push) : imp_valid;
    wire spare_next  = load ? (spare_valid & push) : (spare_valid | push);

    // output register
    wire output_clk;

    ips_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk)
        imp_data <= spare_valid ? spare_record : push_record;

    // spare entry
    wire spare_clk;

    ips_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (push),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk)
        spare_record <= push_record;

    // imp_valid clears on the core reset as it arrives, an edge ahead of the rest
    always @(posedge clk) begin
        if (port_reset) begin
            imp_valid   <= 1'b0;
            output_free <= 1'b1;
        end else begin
            imp_valid   <= output_next;
            output_free <= ~output_next;
        end
    end

    // room assumes imp_ready stays low in the next cycle
    always @(posedge clk) begin
        if (reset) begin
            spare_valid <= 1'b0;
            room        <= 1'b1;
        end else begin
            spare_valid <= spare_next;
            room        <= ~(output_next & spare_next);
        end
    end

endmodule

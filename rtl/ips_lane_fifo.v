module ips_lane_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH      = 8,
    parameter COUNT_BITS = $clog2(DEPTH + 1)
) (
    input                       clk,
    input                       reset,
    input                       test_enable,
    input                       push,
    input      [WIDTH-1:0]      push_data,
    input                       pop,
    output reg                  head_valid,
    output reg [WIDTH-1:0]      head,
    output                      store_valid,
    output     [WIDTH-1:0]      store_head,
    output     [COUNT_BITS-1:0] count
);

    // the head sits in its own register, so the store holds one entry fewer
    localparam STORE        = DEPTH - 1;
    localparam POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
    localparam SLOTS        = 1 << POINTER_BITS;

    localparam integer            LAST_INDEX = STORE - 1;
    localparam [POINTER_BITS-1:0] LAST       = LAST_INDEX[POINTER_BITS-1:0];

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [COUNT_BITS-1:0]   store_count;
    wire [WIDTH*SLOTS-1:0]  store_flat;

    wire head_open   = ~head_valid | pop;
    wire store_ready = store_count != {COUNT_BITS{1'b0}};
    wire take_store  = head_open & store_ready;
    wire take_push   = head_open & ~store_ready & push;
    wire store_push  = push & ~take_push;

    assign store_valid = store_ready;
    assign store_head  = store_flat[read_pointer * WIDTH +: WIDTH];
    assign count       = store_count + {{(COUNT_BITS-1){1'b0}}, head_valid};

    // pointers and count
    always @(posedge clk)
        if (reset) begin
            head_valid    <= 1'b0;
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            store_count   <= {COUNT_BITS{1'b0}};
        end else begin
            if (head_open)
                head_valid <= store_ready | push;

            if (store_push)
                write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;

            if (take_store)
                read_pointer <= (read_pointer == LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;

            if (store_push & ~take_store)
                store_count <= store_count + 1'b1;
            else if (take_store & ~store_push)
                store_count <= store_count - 1'b1;
        end

    // head register
    wire head_clk;

    ips_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (take_store | take_push),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk)
        head <= store_ready ? store_head : push_data;

    // store entries
    genvar entry;

    generate
        for (entry = 0; entry < STORE; entry = entry + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] value;

            ips_clock_gate u_gate (
                .clk         (clk),
                .enable      (store_push & (write_pointer == entry)),
                .reset       (reset),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                value <= push_data;

            assign store_flat[entry*WIDTH +: WIDTH] = value;
        end

        // pointers never reach the padding, which only keeps the read inside the vector
        for (entry = STORE; entry < SLOTS; entry = entry + 1) begin : g_padding
            assign store_flat[entry*WIDTH +: WIDTH] = {WIDTH{1'b0}};
        end
    endgenerate

endmodule

module ips_sequencer_fifo #(
    parameter DEPTH = 4,
    parameter WIDTH = 152
) (
    input                  clk,
    input                  reset,
    input                  test_enable,
    input                  push,
    input      [WIDTH-1:0] push_word,
    input                  pop,
    output reg             head_valid,
    output reg [WIDTH-1:0] head_word,
    output reg             credit
);

    // the head is one register and the rest wait in a small ring behind it
    localparam STORE      = DEPTH - 1;
    localparam COUNT_BITS = $clog2(DEPTH);

    reg  [COUNT_BITS-1:0]  stored;
    reg  [STORE-1:0]       write_slot;
    reg  [STORE-1:0]       read_slot;
    reg  [WIDTH-1:0]       store_head;
    wire [STORE*WIDTH-1:0] store_words;

    // pop only reaches clock gate enables and counters, never a data select
    wire store_empty     = (stored == {COUNT_BITS{1'b0}});
    wire head_load       = pop | ~head_valid;
    wire head_from_store = head_load & ~store_empty;
    wire head_from_bus   = head_load & store_empty;
    wire store_write     = push & ~head_from_bus;
    wire head_enable     = head_load & (push | ~store_empty);

    integer slot;

    always @* begin
        store_head = {WIDTH{1'b0}};
        for (slot = 0; slot < STORE; slot = slot + 1)
            store_head = store_head | ({WIDTH{read_slot[slot]}} & store_words[slot*WIDTH +: WIDTH]);
    end

    // head register
    wire head_clk;

    ips_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk)
        head_word <= store_empty ? push_word : store_head;

    // ring entries, written straight from the bus
    genvar entry;

    generate
        for (entry = 0; entry < STORE; entry = entry + 1) begin : g_store
            wire            store_clk;
            reg [WIDTH-1:0] store_word;

            ips_clock_gate u_store_gate (
                .clk         (clk),
                .enable      (store_write & write_slot[entry]),
                .reset       (reset),
                .test_enable (test_enable),
                .gated_clk   (store_clk)
            );

            always @(posedge store_clk)
                store_word <= push_word;

            assign store_words[entry*WIDTH +: WIDTH] = store_word;
        end
    endgenerate

    // occupancy and pointers
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            stored     <= {COUNT_BITS{1'b0}};
            write_slot <= 1;
            read_slot  <= 1;
            credit     <= 1'b0;
        end else begin
            if (head_load)
                head_valid <= push | ~store_empty;

            if (store_write & ~head_from_store)
                stored <= stored + 1'b1;
            else if (head_from_store & ~store_write)
                stored <= stored - 1'b1;

            if (store_write)
                write_slot <= (write_slot << 1) | (write_slot >> (STORE - 1));

            if (head_from_store)
                read_slot <= (read_slot << 1) | (read_slot >> (STORE - 1));

            credit <= pop;
        end
    end

endmodule

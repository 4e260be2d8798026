module ips_sequencer #(
    parameter LANES        = 8,
    parameter RESULT_DEPTH = 4
) (
    input                         clk,
    input                         reset,
    input                         test_enable,

    input      [LANES-1:0]        result_valid,
    input      [LANES*152-1:0]    result_word,
    input      [LANES*16-1:0]     watermark,
    output     [LANES-1:0]        result_credit,

    input      [LANES:0]          readback_valid,
    input      [(LANES+1)*78-1:0] readback_word,

    input      [31:0]             time_of_day,
    input                         time_valid,

    output reg [15:0]             oldest,
    output reg                    read_done,

    output                        imp_valid,
    output     [175:0]            imp_data,
    input                         imp_ready
);

    localparam PAIRS = LANES * (LANES - 1) / 2;

    reg reset_q;

    always @(posedge clk)
        reset_q <= reset;

    function no_later;
        input [15:0] early;
        input [15:0] late;
        no_later = ((late - early) & 16'h8000) == 16'd0;
    endfunction

    // result fifos
    wire [LANES-1:0]     head_valid;
    wire [LANES*152-1:0] head_word;
    wire [LANES-1:0]     pop;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_fifo
            ips_sequencer_fifo #(
                .DEPTH (RESULT_DEPTH),
                .WIDTH (152)
            ) u_fifo (
                .clk         (clk),
                .reset       (reset_q),
                .test_enable (test_enable),
                .push        (result_valid[lane]),
                .push_word   (result_word[lane*152 +: 152]),
                .pop         (pop[lane]),
                .head_valid  (head_valid[lane]),
                .head_word   (head_word[lane*152 +: 152]),
                .credit      (result_credit[lane])
            );
        end
    endgenerate

    // least watermark, one cycle late
    wire [LANES-1:0] watermark_first;
    reg  [15:0]      least_watermark_next;
    reg  [15:0]      least_watermark;

    ips_sequencer_least #(.COUNT(LANES)) u_watermark_least (
        .value     (watermark),
        .candidate ({LANES{1'b1}}),
        .favour    ({PAIRS{1'b1}}),
        .first     (watermark_first)
    );

    integer w;

    always @* begin
        least_watermark_next = 16'd0;
        for (w = 0; w < LANES; w = w + 1)
            least_watermark_next = least_watermark_next | ({16{watermark_first[w]}} & watermark[w*16 +: 16]);
    end

    always @(posedge clk)
        least_watermark <= least_watermark_next;

    // merge
    reg  [LANES-1:0]    eligible;
    reg  [LANES*16-1:0] head_trigger;
    reg  [PAIRS-1:0]    favour;
    wire [LANES-1:0]    pick;

    integer e;

    always @* begin
        for (e = 0; e < LANES; e = e + 1) begin
            head_trigger[e*16 +: 16] = head_word[e*152 + 76 +: 16];
            eligible[e]              = head_valid[e] & no_later(head_word[e*152 + 76 +: 16], least_watermark);
        end
    end

    ips_sequencer_least #(.COUNT(LANES)) u_merge_least (
        .value     (head_trigger),
        .candidate (eligible),
        .favour    (favour),
        .first     (pick)
    );

    reg [151:0] picked_word;
    reg [3:0]   picked_lane;

    integer p;

    always @* begin
        picked_word = 152'd0;
        picked_lane = 4'd0;
        for (p = 0; p < LANES; p = p + 1) begin
            picked_word = picked_word | ({152{pick[p]}} & head_word[p*152 +: 152]);
            picked_lane = picked_lane | ({4{pick[p]}} & p[3:0]);
        end
    end

    // tie order
    // on equal j the lane picked longest ago goes first; with the lowest lane first instead, a backlog
    // that shares one j drains the upper lanes last, each alone, and the stream falls below a record a cycle
    reg [PAIRS-1:0] favour_next;

    integer a;
    integer b;
    integer pair;

    always @* begin
        pair = 0;
        for (a = 0; a < LANES; a = a + 1) begin
            for (b = a + 1; b < LANES; b = b + 1) begin
                favour_next[pair] = reset_q | pop[b] | (favour[pair] & ~pop[a]);
                pair              = pair + 1;
            end
        end
    end

    always @(posedge clk)
        favour <= favour_next;

    // readback hold
    reg  [77:0] readback_merged;
    reg  [77:0] readback_held_word;
    reg         readback_held;
    wire        readback_arrived = |readback_valid;

    integer r;

    always @* begin
        readback_merged = 78'd0;
        for (r = 0; r <= LANES; r = r + 1)
            readback_merged = readback_merged | ({78{readback_valid[r]}} & readback_word[r*78 +: 78]);
    end

    wire readback_clk;

    ips_clock_gate u_readback_gate (
        .clk         (clk),
        .enable      (readback_arrived),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (readback_clk)
    );

    always @(posedge readback_clk)
        readback_held_word <= readback_merged;

    // push into the output buffer
    wire        room;
    wire        any_eligible = |eligible;
    wire        push         = ~reset_q & room & (readback_held | any_eligible);
    wire [175:0] push_record;

    assign pop = {LANES{~reset_q & room & ~readback_held}} & pick;

    assign push_record = readback_held ?
        {2'd1, readback_held_word[77:64], 96'd0, readback_held_word[63:0]} :
        {2'd0, picked_lane, picked_word[151:92], picked_word[75:44], time_of_day, time_valid, 1'b0, picked_word[43:0]};

    always @(posedge clk) begin
        if (reset_q) begin
            readback_held <= 1'b0;
            read_done     <= 1'b0;
        end else begin
            readback_held <= readback_arrived | (readback_held & ~room);
            read_done     <= readback_held & room;
        end
    end

    // least unpublished trigger number
    // a head that is not eligible lies beyond the least watermark, so the picked head, or else that watermark, is the least of all
    always @(posedge clk)
        oldest <= any_eligible ? picked_word[91:76] : least_watermark;

    ips_sequencer_output #(.WIDTH(176)) u_output (
        .clk         (clk),
        .reset       (reset_q),
        .port_reset  (reset),
        .test_enable (test_enable),
        .push        (push),
        .push_record (push_record),
        .room        (room),
        .imp_valid   (imp_valid),
        .imp_data    (imp_data),
        .imp_ready   (imp_ready)
    );

endmodule

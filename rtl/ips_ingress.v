module ips_ingress #(
    parameter LANES         = 8,
    parameter WRITE_DEPTH   = 8,
    parameter REQUEST_DEPTH = 4
) (
    input                  clk,
    input                  reset,
    input                  test_enable,

    input                  upd_valid,
    input  [95:0]          upd_data,
    output reg             upd_ready,

    output reg             write_valid,
    output reg [127:0]     write_word,
    input  [LANES-1:0]     write_credit,

    output reg             request_valid,
    output reg [95:0]      request_word,
    input                  request_credit,

    input  [15:0]          oldest,
    input                  read_done
);

    function integer bits_for;
        input integer count;
        begin
            bits_for = 1;
            while ((1 << bits_for) <= count)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam WRITE_BITS   = bits_for(WRITE_DEPTH);
    localparam REQUEST_BITS = bits_for(REQUEST_DEPTH);

    localparam integer            WRITES        = WRITE_DEPTH;
    localparam integer            REQUESTS      = REQUEST_DEPTH;
    localparam integer            LANE_COUNT    = LANES;
    localparam [WRITE_BITS-1:0]   WRITE_START   = WRITES[WRITE_BITS-1:0];
    localparam [REQUEST_BITS-1:0] REQUEST_START = REQUESTS[REQUEST_BITS-1:0];
    localparam [4:0]              LANE_LIMIT    = LANE_COUNT[4:0];

    reg reset_q;

    always @(posedge clk)
        reset_q <= reset;

    // clear wait, in step with the bank clears of the other units
    reg       clear_active;
    reg [7:0] clear_count;

    wire clear_next = clear_active & (clear_count != 8'hff);

    always @(posedge clk)
        if (reset_q) begin
            clear_active <= 1'b1;
            clear_count  <= 8'd0;
        end else if (clear_active) begin
            clear_active <= clear_next;
            clear_count  <= clear_count + 8'd1;
        end

    // skid buffer
    reg  [1:0]  skid_count;
    reg  [95:0] skid_head;
    reg  [95:0] skid_tail;
    wire        go;

    // a packet that finds the buffer empty goes to the output registers at the edge that takes it
    wire        take         = upd_valid & upd_ready;
    wire        skid_empty   = skid_count == 2'd0;
    wire        packet_valid = take | ~skid_empty;
    wire [95:0] packet       = skid_empty ? upd_data : skid_head;

    wire head_load = (take & (skid_empty | go)) | ((skid_count == 2'd2) & go);
    wire tail_load = take & (skid_count == 2'd1) & ~go;
    wire skid_full = tail_load | ((skid_count == 2'd2) & ~go);

    always @(posedge clk)
        if (reset_q)
            skid_count <= 2'd0;
        else if (skid_empty)
            skid_count <= {1'b0, take & ~go};
        else if (take & ~go)
            skid_count <= 2'd2;
        else if (go & ~take)
            skid_count <= skid_count - 2'd1;

    wire head_clk;
    wire tail_clk;

    ips_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    ips_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (tail_clk)
    );

    always @(posedge head_clk)
        skid_head <= (skid_count == 2'd2) ? skid_tail : upd_data;

    always @(posedge tail_clk)
        skid_tail <= upd_data;

    // ready is cleared by the unregistered reset, one edge ahead of the logic behind it
    always @(posedge clk)
        if (reset)
            upd_ready <= 1'b0;
        else
            upd_ready <= ~reset_q & ~clear_next & ~skid_full;

    // decode
    wire [1:0] kind         = packet[95:94];
    wire [1:0] table_number = packet[93:92];
    wire [3:0] target       = packet[91:88];

    wire leg_update  = kind == 2'd0;
    wire write_kind  = kind == 2'd1;
    wire read_kind   = kind == 2'd2;
    wire lane_ok     = {1'b0, target} < LANE_LIMIT;
    wire bank_ok     = ~target[3];
    wire bank_table  = table_number == 2'd1;

    wire definition_write = write_kind & (table_number == 2'd0) & lane_ok;
    wire dependency_write = write_kind & bank_table & bank_ok;
    wire lane_read        = read_kind & ~bank_table & lane_ok;
    wire dependency_read  = read_kind & bank_table & bank_ok;

    wire uses_write   = leg_update | definition_write | lane_read;
    wire uses_request = leg_update | dependency_write | (read_kind & ~lane_read);

    // credits, span and read gate
    reg  [REQUEST_BITS-1:0] request_credits;
    reg  [15:0]             k;
    reg                     span_ok;
    reg                     gate_open;
    wire [LANES-1:0]        write_room;

    wire request_room = request_credits != {REQUEST_BITS{1'b0}};

    assign go = packet_valid & ~reset_q & gate_open
              & (~uses_write | (&write_room))
              & (~uses_request | request_room)
              & (~leg_update | span_ok);

    wire send_write   = go & uses_write;
    wire send_request = go & uses_request;
    wire send_leg     = go & leg_update;

    genvar l;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_write_credit
            reg [WRITE_BITS-1:0] credits;

            always @(posedge clk)
                if (reset_q)
                    credits <= WRITE_START;
                else if (send_write & ~write_credit[l])
                    credits <= credits - 1'b1;
                else if (~send_write & write_credit[l])
                    credits <= credits + 1'b1;

            assign write_room[l] = credits != {WRITE_BITS{1'b0}};
        end
    endgenerate

    always @(posedge clk)
        if (reset_q)
            request_credits <= REQUEST_START;
        else if (send_request & ~request_credit)
            request_credits <= request_credits - 1'b1;
        else if (~send_request & request_credit)
            request_credits <= request_credits + 1'b1;

    always @(posedge clk)
        if (reset_q)
            k <= 16'd1;
        else if (send_leg)
            k <= k + 16'd1;

    // span of the trigger number that the next leg update will take, against an oldest one cycle older
    wire [15:0] span_same = k - oldest;
    wire [15:0] span_next = k + 16'd1 - oldest;

    always @(posedge clk)
        span_ok <= send_leg ? (span_next < 16'h4000) : (span_same < 16'h4000);

    always @(posedge clk)
        if (reset_q)
            gate_open <= 1'b1;
        else if (read_done)
            gate_open <= 1'b1;
        else if (go & read_kind)
            gate_open <= 1'b0;

    // output registers
    always @(posedge clk)
        if (reset_q) begin
            write_valid   <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            write_valid   <= send_write;
            request_valid <= send_request;
        end

    wire [7:0]  index     = leg_update ? packet[93:86] : packet[87:80];
    wire [63:0] leg_state = {packet[85:54], packet[53:38], packet[21:6]};
    wire [1:0]  operation = {read_kind, write_kind | (read_kind & ~dependency_read)};

    // words load with every packet at the head and count only with their valid
    wire word_clk;

    ips_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (packet_valid),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        write_word   <= {kind, target, table_number, index, leg_update ? leg_state : packet[63:0], k, packet[37:6]};
        request_word <= {operation, target, table_number, index, packet[63:0], k};
    end

endmodule

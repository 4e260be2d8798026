module ips_walker #(
    parameter LANES         = 8,
    parameter REQUEST_DEPTH = 4,
    parameter INTAKE_DEPTH  = 8
) (
    input                    clk,
    input                    reset,
    input                    test_enable,

    input                    request_valid,
    input  [95:0]            request_word,
    output reg               request_credit,

    output [LANES-1:0]       invalid_valid,
    output [LANES*24-1:0]    invalid_word,
    input  [LANES-1:0]       invalid_credit,

    output reg               readback_valid,
    output reg [77:0]        readback_word
);

    function integer bits_for;
        input integer count;
        begin
            bits_for = 1;
            while ((1 << bits_for) <= count)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam LOOKUP           = 2'd0;
    localparam DEPENDENCY_WRITE = 2'd1;
    localparam DEPENDENCY_READ  = 2'd2;
    localparam RESERVED_READ    = 2'd3;

    localparam POINTER_BITS = bits_for(REQUEST_DEPTH - 1);
    localparam COUNT_BITS   = bits_for(REQUEST_DEPTH);
    localparam CREDIT_BITS  = bits_for(INTAKE_DEPTH);

    localparam integer            LAST         = REQUEST_DEPTH - 1;
    localparam integer            INTAKE       = INTAKE_DEPTH;
    localparam integer            LANE_COUNT   = LANES;
    localparam [POINTER_BITS-1:0] LAST_SLOT    = LAST[POINTER_BITS-1:0];
    localparam [CREDIT_BITS-1:0]  CREDIT_START = INTAKE[CREDIT_BITS-1:0];
    localparam [4:0]              LANE_LIMIT   = LANE_COUNT[4:0];

    reg reset_q;

    always @(posedge clk)
        reset_q <= reset;

    // request fifo
    reg  [POINTER_BITS-1:0] fifo_write;
    reg  [POINTER_BITS-1:0] fifo_read;
    reg  [COUNT_BITS-1:0]   fifo_count;
    wire [79:0]             fifo_entry [0:REQUEST_DEPTH-1];

    // a lookup that finds the walker empty addresses the banks from the ingress's request register
    reg  idle;
    wire bypass = idle & request_valid & (request_word[95:94] == LOOKUP);
    wire push   = request_valid & ~bypass;
    wire pop;

    // a lookup keeps its trigger number in the data field
    wire [63:0] payload = (request_word[95:94] == LOOKUP) ? {48'd0, request_word[15:0]} : request_word[79:16];

    genvar slot;

    generate
        for (slot = 0; slot < REQUEST_DEPTH; slot = slot + 1) begin : u_slot
            wire       slot_clk;
            reg [79:0] word;

            ips_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (fifo_write == slot)),
                .reset       (reset_q),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                word <= {request_word[95:80], payload};

            assign fifo_entry[slot] = word;
        end
    endgenerate

    wire [COUNT_BITS-1:0] fifo_count_next = fifo_count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};

    always @(posedge clk)
        if (reset_q) begin
            fifo_write <= {POINTER_BITS{1'b0}};
            fifo_read  <= {POINTER_BITS{1'b0}};
            fifo_count <= {COUNT_BITS{1'b0}};
        end else begin
            if (push)
                fifo_write <= (fifo_write == LAST_SLOT) ? {POINTER_BITS{1'b0}} : fifo_write + 1'b1;
            if (pop)
                fifo_read <= (fifo_read == LAST_SLOT) ? {POINTER_BITS{1'b0}} : fifo_read + 1'b1;
            fifo_count <= fifo_count_next;
        end

    // head decode
    wire [79:0] head           = fifo_entry[fifo_read];
    wire        head_valid     = fifo_count != {COUNT_BITS{1'b0}};
    wire [1:0]  head_operation = head[79:78];
    wire        head_lookup    = head_operation == LOOKUP;
    wire        head_write     = head_operation == DEPENDENCY_WRITE;
    wire        head_read      = head_operation == DEPENDENCY_READ;
    wire        head_reserved  = head_operation == RESERVED_READ;
    wire [7:0]  head_bank      = 8'd1 << head[76:74];
    wire [13:0] head_tag       = {head_read ? 2'd1 : head[73:72], head[77:74], head[71:64]};

    // command stage, the bank inputs for the next edge
    reg        clear_active;
    reg [7:0]  command_enable;
    reg        command_write;
    reg [7:0]  command_address;
    reg        command_lookup;
    reg        command_answer;
    reg        command_reserved;
    reg [63:0] command_data;
    reg [13:0] command_tag;

    reg [7:0]  access_read;
    reg        access_lookup;
    wire       row_busy;

    wire command_capture = command_lookup | (command_answer & ~command_reserved);
    wire capture_free    = ~command_capture & ~(|access_read) & ~row_busy;

    assign pop = head_valid & ~clear_active & (~(head_lookup | head_read) | capture_free);

    // the clear writes address 0 through the whole reset, then 1 to 255
    always @(posedge clk)
        if (reset_q) begin
            clear_active     <= 1'b1;
            command_enable   <= 8'hff;
            command_write    <= 1'b1;
            command_address  <= 8'd0;
            command_lookup   <= 1'b0;
            command_answer   <= 1'b0;
            command_reserved <= 1'b0;
        end else if (clear_active) begin
            clear_active     <= command_address != 8'hff;
            command_enable   <= {8{command_address != 8'hff}};
            command_write    <= command_address != 8'hff;
            command_address  <= command_address + 8'd1;
        end else if (pop) begin
            command_enable   <= head_lookup ? 8'hff : head_bank & {8{head_write | head_read}};
            command_write    <= head_write;
            command_address  <= head[71:64];
            command_lookup   <= head_lookup;
            command_answer   <= head_read | head_reserved;
            command_reserved <= head_reserved;
        end else begin
            command_enable   <= 8'd0;
            command_write    <= 1'b0;
            command_lookup   <= 1'b0;
            command_answer   <= 1'b0;
            command_reserved <= 1'b0;
        end

    wire command_clk;

    ips_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (pop | clear_active),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_data <= (reset_q | clear_active) ? 64'd0 : head[63:0];
        command_tag  <= head_tag;
    end

    // dependency banks
    wire [7:0] bank_enable  = command_enable | {8{bypass}};
    wire [7:0] bank_address = bypass ? request_word[87:80] : command_address;
    wire [511:0] row;

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : u_bank
            wire [63:0] read_data;
            wire        capture_clk;
            reg  [63:0] word;

            ips_sram_256x64 u_sram (
                .clk         (clk),
                .test_enable (test_enable),
                .enable      (bank_enable[b]),
                .write       (command_write),
                .address     (bank_address),
                .write_data  (command_data),
                .read_data   (read_data)
            );

            ips_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (access_read[b]),
                .reset       (reset_q),
                .test_enable (test_enable),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk)
                word <= read_data;

            assign row[64*b +: 64] = word;
        end
    endgenerate

    // access stage, read data due at the next edge
    reg        access_answer;
    reg        access_reserved;
    reg [13:0] access_tag;

    always @(posedge clk)
        if (reset_q) begin
            access_read     <= 8'd0;
            access_lookup   <= 1'b0;
            access_answer   <= 1'b0;
            access_reserved <= 1'b0;
        end else begin
            access_read     <= bypass ? 8'hff : command_enable & {8{~command_write}};
            access_lookup   <= bypass | command_lookup;
            access_answer   <= command_answer;
            access_reserved <= command_reserved;
        end

    always @(posedge clk)
        access_tag <= command_tag;

    // trigger number of the row
    wire       row_k_clk;
    reg [15:0] row_k;

    ips_clock_gate u_row_k_gate (
        .clk         (clk),
        .enable      (bypass | command_lookup),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (row_k_clk)
    );

    always @(posedge row_k_clk)
        row_k <= bypass ? request_word[15:0] : command_data[15:0];

    // row entries
    wire [31:0] entry_valid;
    wire [31:0] entry_live;
    reg  [31:0] sent;

    genvar e;

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            assign entry_valid[e] = row[16*e + 15];
            assign entry_live[e]  = entry_valid[e] & ~sent[e] & ({1'b0, row[16*e + 8 +: 4]} < LANE_LIMIT);
        end
    endgenerate

    assign row_busy = |entry_live;

    // lane arbiters
    wire [LANES*32-1:0] lane_grants;

    genvar l;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : u_lane
            wire [31:0] request;
            wire [31:0] grant;
            wire        granted;
            reg  [CREDIT_BITS-1:0] credit;

            for (e = 0; e < 32; e = e + 1) begin : g_request
                assign request[e] = entry_valid[e] & ~sent[e] & (row[16*e + 8 +: 4] == l);
            end

            ips_grant_arbiter #(
                .WIDTH        (32),
                .POINTER_BITS (5)
            ) u_arbiter (
                .clk     (clk),
                .reset   (reset_q),
                .request (request),
                .enable  (credit != {CREDIT_BITS{1'b0}}),
                .grant   (grant),
                .granted (granted)
            );

            assign lane_grants[32*l +: 32] = grant;

            // index of the granted entry
            reg [7:0] index;
            integer i;

            always @* begin
                index = 8'd0;
                for (i = 0; i < 32; i = i + 1)
                    index = index | (row[16*i +: 8] & {8{grant[i]}});
            end

            // invalidation credits
            always @(posedge clk)
                if (reset_q)
                    credit <= CREDIT_START;
                else if (granted & ~invalid_credit[l])
                    credit <= credit - 1'b1;
                else if (~granted & invalid_credit[l])
                    credit <= credit + 1'b1;

            // grant register
            reg        valid;
            reg [23:0] word;
            wire       word_clk;

            always @(posedge clk)
                if (reset_q)
                    valid <= 1'b0;
                else
                    valid <= granted;

            ips_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (granted),
                .reset       (reset_q),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk)
                word <= {index, row_k};

            assign invalid_valid[l]          = valid;
            assign invalid_word[24*l +: 24]  = word;
        end
    endgenerate

    // sent mask
    reg [31:0] granted_entries;
    integer lane;

    always @* begin
        granted_entries = 32'd0;
        for (lane = 0; lane < LANES; lane = lane + 1)
            granted_entries = granted_entries | lane_grants[32*lane +: 32];
    end

    // a single bank read changes part of the row, so it leaves every entry marked sent
    always @(posedge clk)
        if (reset_q)
            sent <= 32'hffffffff;
        else if (access_lookup)
            sent <= 32'd0;
        else if (|access_read)
            sent <= 32'hffffffff;
        else
            sent <= sent | granted_entries;

    // bypass opens only on an empty walker
    always @(posedge clk)
        idle <= ~reset_q & ~clear_active & (fifo_count_next == {COUNT_BITS{1'b0}}) & ~pop & ~bypass
              & ~(|command_enable) & ~command_answer & ~(|access_read) & ~row_busy;

    always @(posedge clk)
        if (reset_q)
            request_credit <= 1'b0;
        else
            request_credit <= pop | bypass;

    // readback
    reg        answer_valid;
    reg        answer_reserved;
    reg [13:0] answer_tag;

    always @(posedge clk)
        if (reset_q) begin
            answer_valid    <= 1'b0;
            answer_reserved <= 1'b0;
        end else begin
            answer_valid    <= access_answer;
            answer_reserved <= access_reserved;
        end

    always @(posedge clk)
        answer_tag <= access_tag;

    wire [63:0] answer_data = answer_reserved ? 64'd0 : row[64*answer_tag[10:8] +: 64];

    always @(posedge clk)
        if (reset_q)
            readback_valid <= 1'b0;
        else
            readback_valid <= answer_valid;

    // the sequencer ORs every readback bus, so the word must be zero while idle
    wire readback_clk;

    ips_clock_gate u_readback_gate (
        .clk         (clk),
        .enable      (answer_valid | readback_valid),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (readback_clk)
    );

    always @(posedge readback_clk)
        readback_word <= answer_valid ? {answer_tag, answer_data} : 78'd0;

endmodule

module ips_lane #(
    parameter LANE         = 0,
    parameter WRITE_DEPTH  = 8,
    parameter INTAKE_DEPTH = 8,
    parameter RESULT_DEPTH = 4
) (
    input              clk,
    input              reset,
    input              test_enable,

    input              write_valid,
    input      [127:0] write_word,
    output reg         write_credit,

    input              invalid_valid,
    input      [23:0]  invalid_word,
    output reg         invalid_credit,

    output reg         result_valid,
    output     [151:0] result_word,
    input              result_credit,
    output reg [15:0]  watermark,

    output reg         readback_valid,
    output     [77:0]  readback_word
);

    localparam [3:0] LANE_ID    = LANE;
    localparam ENTRY_BITS       = 106;
    localparam QUEUE_DEPTH      = 64;
    localparam WRITE_COUNT_BITS = $clog2(WRITE_DEPTH + 1);
    localparam INTAKE_BITS      = $clog2(INTAKE_DEPTH + 1);
    localparam QUEUE_BITS       = $clog2(QUEUE_DEPTH + 1);
    localparam CREDIT_BITS      = $clog2(RESULT_DEPTH + 1);

    localparam [QUEUE_BITS-1:0]  QUEUE_FULL   = QUEUE_DEPTH;
    localparam [CREDIT_BITS-1:0] CREDIT_START = RESULT_DEPTH;

    localparam [1:0] KIND_SKIP   = 2'd0;
    localparam [1:0] KIND_LEG    = 2'd1;
    localparam [1:0] KIND_DEFINE = 2'd2;
    localparam [1:0] KIND_READ   = 2'd3;

    reg reset_q;

    always @(posedge clk)
        reset_q <= reset;

    // sram clear after reset
    reg       clearing;
    reg [7:0] clear_address;

    always @(posedge clk)
        if (reset_q) begin
            clearing      <= 1'b1;
            clear_address <= 8'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            clearing      <= clear_address != 8'd255;
        end

    // write buffer entry
    wire [1:0] write_op    = write_word[127:126];
    wire       write_mine  = write_word[125:122] == LANE_ID;
    wire [1:0] write_table = write_word[121:120];
    reg  [1:0] write_kind;

    always @* begin
        write_kind = KIND_SKIP;
        if (write_op == 2'd0)
            write_kind = KIND_LEG;
        else if (write_op == 2'd1 && write_mine)
            write_kind = KIND_DEFINE;
        else if (write_op == 2'd2 && write_mine && write_table != 2'd1)
            write_kind = KIND_READ;
    end

    // a read keeps its table where a leg write keeps its trigger number
    wire [15:0] write_trigger = (write_kind == KIND_READ) ? {14'd0, write_table} : write_word[47:32];

    // bits 15:0 of the leg-state word are the low half of the sequence number
    wire [ENTRY_BITS-1:0] write_entry = {write_kind, write_word[119:48], write_trigger, write_word[31:16]};

    wire                        buffer_valid;
    wire [ENTRY_BITS-1:0]       buffer_head;
    wire                        buffer_store_valid;
    wire [ENTRY_BITS-1:0]       buffer_store_head;
    wire [WRITE_COUNT_BITS-1:0] buffer_count;
    reg                         apply_any;

    ips_lane_fifo #(
        .WIDTH      (ENTRY_BITS),
        .DEPTH      (WRITE_DEPTH),
        .COUNT_BITS (WRITE_COUNT_BITS)
    ) u_write_buffer (
        .clk         (clk),
        .reset       (reset_q),
        .test_enable (test_enable),
        .push        (write_valid),
        .push_data   (write_entry),
        .pop         (apply_any),
        .head_valid  (buffer_valid),
        .head        (buffer_head),
        .store_valid (buffer_store_valid),
        .store_head  (buffer_store_head),
        .count       (buffer_count)
    );

    wire [7:0]  head_index    = buffer_head[103:96];
    wire [63:0] head_data     = buffer_head[95:32];
    wire [15:0] head_trigger  = buffer_head[31:16];
    wire [1:0]  head_table    = buffer_head[17:16];
    wire [31:0] head_sequence = {buffer_head[15:0], buffer_head[47:32]};

    // intake fifo
    wire        intake_valid;
    wire [23:0] intake_head;
    wire        decide;

    ips_lane_fifo #(
        .WIDTH      (24),
        .DEPTH      (INTAKE_DEPTH),
        .COUNT_BITS (INTAKE_BITS)
    ) u_intake (
        .clk         (clk),
        .reset       (reset_q),
        .test_enable (test_enable),
        .push        (invalid_valid),
        .push_data   (invalid_word),
        .pop         (decide),
        .head_valid  (intake_valid),
        .head        (intake_head),
        .store_valid (),
        .store_head  (),
        .count       ()
    );

    wire [7:0]  intake_index   = intake_head[23:16];
    wire [15:0] intake_trigger = intake_head[15:0];

    // recompute queue
    wire                  queue_valid;
    wire [7:0]            queue_head;
    wire [QUEUE_BITS-1:0] queue_count;
    wire                  enqueue;
    wire                  dequeue;

    ips_lane_fifo #(
        .WIDTH      (8),
        .DEPTH      (QUEUE_DEPTH),
        .COUNT_BITS (QUEUE_BITS)
    ) u_queue (
        .clk         (clk),
        .reset       (reset_q),
        .test_enable (test_enable),
        .push        (enqueue),
        .push_data   (intake_index),
        .pop         (dequeue),
        .head_valid  (queue_valid),
        .head        (queue_head),
        .store_valid (),
        .store_head  (),
        .count       (queue_count)
    );

    wire queue_full = queue_count == QUEUE_FULL;

    // port schedule state
    reg                        read_active;
    reg [1:0]                  read_phase;
    reg                        apply_leg;
    reg                        apply_define;
    reg                        apply_read;
    reg                        start_offer;
    reg [WRITE_COUNT_BITS-1:0] boundary_left;

    // computation contexts
    reg        fetch_valid;
    reg        fetch_loading;
    reg [7:0]  fetch_index;
    reg        fetch_overtaken;

    // writes wait while legs are read, so the reading computation's j is the applied count
    reg [7:0]  read_index;
    reg        read_overtaken;

    reg        finish_live;
    reg [7:0]  finish_index;
    reg [15:0] finish_trigger;
    reg [31:0] finish_sequence;
    reg        finish_overtaken;

    // leg word pipeline
    reg        sample_valid;
    reg [1:0]  sample_phase;
    reg        sample_use;
    reg [1:0]  sample_ratio;
    reg        term_valid;
    reg [1:0]  term_phase;
    reg        term_use;
    reg [1:0]  term_ratio;

    // sram capture registers
    reg [63:0] definition_word;
    reg [52:0] last_result;
    reg [63:0] sequence_word;
    reg [63:0] leg_word;

    // sums
    reg [35:0] price_sum;
    reg [15:0] least_quantity;
    reg        any_slot;
    wire [63:0] slot_sequence;

    // applied state
    reg [15:0]            applied_count;
    reg [31:0]            applied_sequence;
    reg [CREDIT_BITS-1:0] credit_free;
    reg                   publish_write;
    reg                   release_credit;
    reg                   settle_valid;
    reg [7:0]             settle_index;

    reg [255:0] stale;
    reg [255:0] pending;

    // invalidation decision
    wire [15:0] hold_gap   = applied_count - intake_trigger;
    wire [15:0] finish_gap = finish_trigger - intake_trigger;

    wire match_fetch  = fetch_valid & (fetch_index == intake_index);
    wire match_read   = read_active & (read_index == intake_index);
    wire match_finish = finish_live & (finish_index == intake_index);

    // past the hold, a computation that is fetching or reading has j at least k
    wire absorb = (match_fetch & ~fetch_overtaken)
                | (match_read & ~read_overtaken)
                | (match_finish & ~finish_overtaken & ~finish_gap[15]);

    // a definition write goes first, so its overtake marks are seen
    wire intake_ready = intake_valid & ~clearing & ~hold_gap[15] & ~queue_full;

    assign decide = intake_ready & ~apply_define;

    wire overtake        = decide & ~absorb;
    wire overtake_fetch  = overtake & match_fetch;
    wire overtake_read   = overtake & match_read;
    wire overtake_finish = overtake & match_finish;

    wire queue_wanted = overtake & ~pending[intake_index];
    wire direct_start = queue_wanted & start_offer & ~queue_valid;
    wire taken        = start_offer & (queue_valid | direct_start);
    wire [7:0] start_index = queue_valid ? queue_head : intake_index;

    assign enqueue = queue_wanted & ~direct_start;
    assign dequeue = start_offer & queue_valid;

    // definition write marks
    wire define_fetch  = apply_define & fetch_valid & (fetch_index == head_index);
    wire define_finish = apply_define & finish_live & (finish_index == head_index);

    // leg terms
    wire [35:0] leg_price      = {{4{leg_word[63]}}, leg_word[63:32]};
    wire [15:0] leg_quantity   = leg_word[31:16];
    wire [35:0] scaled_price   = term_ratio[0] ? {leg_price[34:0], 1'b0} : leg_price;
    wire        price_negative = term_use & term_ratio[1];
    wire [35:0] price_addend   = term_use ? (scaled_price ^ {36{term_ratio[1]}}) : 36'd0;
    wire [35:0] price_base     = (term_phase == 2'd0) ? 36'd0 : price_sum;
    wire [35:0] price_next     = price_base + price_addend + {35'd0, price_negative};

    wire [15:0] quantity_term = ~term_use ? 16'hffff : term_ratio[0] ? {1'b0, leg_quantity[15:1]} : leg_quantity;
    wire [15:0] quantity_base = (term_phase == 2'd0) ? 16'hffff : least_quantity;
    wire [15:0] quantity_next = (quantity_term < quantity_base) ? quantity_term : quantity_base;
    wire        any_next      = ((term_phase != 2'd0) & any_slot) | term_use;

    // last stage
    wire finishing = term_valid & (term_phase == 2'd3);

    // the sum equals the last price exactly when every bit's needed carry is the carry out of the bit below
    wire [35:0] needed_carry   = price_base ^ price_addend ^ last_result[51:16];
    wire [34:0] produced_carry = (price_base[34:0] & price_addend[34:0]) | ((price_base[34:0] | price_addend[34:0]) & needed_carry[34:0]);
    wire        price_equal    = {produced_carry, price_negative} == needed_carry;

    wire unchanged = last_result[52] & price_equal & (quantity_next == last_result[15:0]);
    wire killed    = finish_overtaken | overtake_finish;
    wire publish   = finishing & ~killed & any_next & ~unchanged;
    wire settle    = finishing & ~killed;

    // next port schedule
    wire       candidate_valid = apply_any ? buffer_store_valid : buffer_valid;
    wire [1:0] candidate_kind  = apply_any ? buffer_store_head[105:104] : buffer_head[105:104];
    wire [1:0] candidate_table = apply_any ? buffer_store_head[17:16] : buffer_head[17:16];

    wire candidate_ports      = (candidate_kind == KIND_DEFINE) | (candidate_kind == KIND_READ);
    wire candidate_table_read = (candidate_kind == KIND_READ) & (candidate_table == 2'd0);
    wire candidate_definition = (candidate_kind == KIND_DEFINE) | candidate_table_read;

    // keep table writes and reads off the two cycles around a last stage
    wire finish_near = (sample_valid & (sample_phase == 2'd3)) | (term_valid & (term_phase == 2'd3));

    // a definition read lands in definition_word, so it waits for an empty fetch slot
    wire candidate_blocked = (candidate_ports & finish_near) | (candidate_table_read & (fetch_valid | start_offer));
    wire candidate_ready   = candidate_valid & ~candidate_blocked;

    // an idle lane holds a definition write back for a cycle while an invalidation can be decided or a queued
    // implied can start, since a write in every cycle would otherwise hold both off for as long as writes come
    wire work_waiting = intake_ready | (queue_valid & ~fetch_valid);
    wire define_held  = (candidate_kind == KIND_DEFINE) & work_waiting;

    wire reads_continue = read_active & (read_phase != 2'd3);
    wire reads_ending   = read_active & (read_phase == 2'd3);

    // a result credit is taken when the leg reads start, so a finished result never waits
    wire fetch_ready = fetch_valid & (credit_free != 0);

    wire [WRITE_COUNT_BITS-1:0] applied_left = boundary_left - {{(WRITE_COUNT_BITS-1){1'b0}}, apply_any & (boundary_left != 0)};
    wire [WRITE_COUNT_BITS-1:0] remaining    = reads_ending ? buffer_count : applied_left;

    reg                        read_next;
    reg [1:0]                  phase_next;
    reg                        apply_next;
    reg [WRITE_COUNT_BITS-1:0] boundary_next;

    always @* begin
        read_next     = 1'b0;
        phase_next    = 2'd0;
        apply_next    = 1'b0;
        boundary_next = remaining;
        if (clearing) begin
            boundary_next = {WRITE_COUNT_BITS{1'b0}};
        end else if (reads_continue) begin
            read_next  = 1'b1;
            phase_next = read_phase + 2'd1;
        end else if (remaining != 0) begin
            if (candidate_ready) begin
                apply_next = 1'b1;
            end else if (candidate_table_read & fetch_ready) begin
                read_next     = 1'b1;
                boundary_next = {WRITE_COUNT_BITS{1'b0}};
            end
        end else if (fetch_ready) begin
            read_next = 1'b1;
        end else if (candidate_ready & ~define_held) begin
            apply_next = 1'b1;
        end
    end

    wire read_start = read_next & ~reads_continue;

    wire fetch_valid_next = (fetch_valid & ~read_start) | taken;

    wire start_next = ~clearing
                    & ~fetch_valid_next
                    & (~read_next | phase_next[1])
                    & ~(apply_next & candidate_definition)
                    & ~(candidate_valid & candidate_table_read);

    always @(posedge clk)
        if (reset_q) begin
            read_active   <= 1'b0;
            read_phase    <= 2'd0;
            apply_any     <= 1'b0;
            apply_leg     <= 1'b0;
            apply_define  <= 1'b0;
            apply_read    <= 1'b0;
            start_offer   <= 1'b0;
            boundary_left <= {WRITE_COUNT_BITS{1'b0}};
        end else begin
            read_active   <= read_next;
            read_phase    <= phase_next;
            apply_any     <= apply_next;
            apply_leg     <= apply_next & (candidate_kind == KIND_LEG);
            apply_define  <= apply_next & (candidate_kind == KIND_DEFINE);
            apply_read    <= apply_next & (candidate_kind == KIND_READ);
            start_offer   <= start_next;
            boundary_left <= boundary_next;
        end

    // fetch context
    always @(posedge clk)
        if (reset_q) begin
            fetch_valid     <= 1'b0;
            fetch_loading   <= 1'b0;
            fetch_overtaken <= 1'b0;
        end else begin
            fetch_valid     <= fetch_valid_next;
            fetch_loading   <= taken;
            fetch_overtaken <= ~taken & (fetch_overtaken | overtake_fetch | define_fetch);
        end

    always @(posedge clk)
        if (taken)
            fetch_index <= start_index;

    // read context
    always @(posedge clk)
        if (reset_q)
            read_overtaken <= 1'b0;
        else if (read_start)
            read_overtaken <= fetch_overtaken | overtake_fetch | define_fetch;
        else
            read_overtaken <= read_overtaken | overtake_read;

    always @(posedge clk)
        if (read_start)
            read_index <= fetch_index;

    // finish context
    always @(posedge clk)
        if (reset_q) begin
            finish_live      <= 1'b0;
            finish_overtaken <= 1'b0;
        end else if (reads_ending) begin
            finish_live      <= 1'b1;
            finish_overtaken <= read_overtaken | overtake_read;
        end else begin
            finish_live      <= finish_live & ~finishing;
            finish_overtaken <= finish_overtaken | overtake_finish | define_finish;
        end

    wire finish_clk;

    ips_clock_gate u_finish_gate (
        .clk         (clk),
        .enable      (reads_ending),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (finish_clk)
    );

    always @(posedge finish_clk) begin
        finish_index    <= read_index;
        finish_trigger  <= applied_count;
        finish_sequence <= applied_sequence;
    end

    // leg word pipeline
    reg [2:0] slot_field;

    always @* begin
        case (read_phase)
            2'd0:    slot_field = definition_word[15:13];
            2'd1:    slot_field = definition_word[31:29];
            2'd2:    slot_field = definition_word[47:45];
            default: slot_field = definition_word[63:61];
        endcase
    end

    always @(posedge clk)
        if (reset_q) begin
            sample_valid <= 1'b0;
            term_valid   <= 1'b0;
        end else begin
            sample_valid <= read_active;
            term_valid   <= sample_valid;
        end

    always @(posedge clk) begin
        sample_phase <= read_phase;
        sample_use   <= slot_field[2];
        sample_ratio <= slot_field[1:0];
        term_phase   <= sample_phase;
        term_use     <= sample_use;
        term_ratio   <= sample_ratio;
    end

    // capture registers beside the macros
    wire [63:0] leg_read_data;
    wire [63:0] definition_read_data;
    wire [63:0] result_read_data;
    wire [63:0] sequence_read_data;

    reg        query_valid;
    reg [1:0]  query_table;
    reg [7:0]  query_index;
    reg        query_stale;
    reg        reply_valid;
    reg [1:0]  reply_table;
    reg [7:0]  reply_index;
    reg        reply_stale;

    wire leg_clk;
    wire definition_clk;
    wire result_clk;
    wire sequence_clk;

    ips_clock_gate u_leg_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (leg_clk)
    );

    ips_clock_gate u_definition_gate (
        .clk         (clk),
        .enable      (fetch_loading | (query_valid & (query_table == 2'd0))),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (definition_clk)
    );

    ips_clock_gate u_result_gate (
        .clk         (clk),
        .enable      ((sample_valid & (sample_phase == 2'd3)) | (query_valid & (query_table == 2'd3))),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    ips_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (query_valid & (query_table == 2'd2)),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (sequence_clk)
    );

    always @(posedge leg_clk)
        leg_word <= leg_read_data;

    always @(posedge definition_clk)
        definition_word <= definition_read_data;

    always @(posedge result_clk)
        last_result <= result_read_data[52:0];

    always @(posedge sequence_clk)
        sequence_word <= sequence_read_data;

    // sums
    wire sum_clk;

    ips_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (term_valid),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        price_sum      <= price_next;
        least_quantity <= quantity_next;
        any_slot       <= any_next;
    end

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            localparam [1:0] PHASE = slot;

            wire       slot_clk;
            reg [15:0] value;

            ips_clock_gate u_gate (
                .clk         (clk),
                .enable      (term_valid & (term_phase == PHASE)),
                .reset       (reset_q),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                value <= term_use ? leg_word[15:0] : 16'd0;

            assign slot_sequence[16*slot +: 16] = value;
        end
    endgenerate

    // last stage and credits
    always @(posedge clk)
        if (reset_q) begin
            result_valid   <= 1'b0;
            publish_write  <= 1'b0;
            release_credit <= 1'b0;
            settle_valid   <= 1'b0;
            credit_free    <= CREDIT_START;
        end else begin
            result_valid   <= publish;
            publish_write  <= publish;
            release_credit <= finishing & ~publish;
            settle_valid   <= settle;
            credit_free    <= credit_free
                            - {{(CREDIT_BITS-1){1'b0}}, read_start}
                            + {{(CREDIT_BITS-1){1'b0}}, release_credit}
                            + {{(CREDIT_BITS-1){1'b0}}, result_credit};
        end

    always @(posedge clk)
        if (finishing)
            settle_index <= finish_index;

    wire [43:0] slot_low = {slot_sequence[58:48], slot_sequence[42:32], slot_sequence[26:16], slot_sequence[10:0]};

    assign result_word = {finish_index, price_sum, least_quantity, finish_trigger, finish_sequence, slot_low};

    // applied state
    wire applied_clk;

    ips_clock_gate u_applied_gate (
        .clk         (clk),
        .enable      (apply_leg),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (applied_clk)
    );

    always @(posedge clk)
        if (reset_q)
            applied_count <= 16'd0;
        else if (apply_leg)
            applied_count <= head_trigger;

    always @(posedge applied_clk)
        if (reset_q)
            applied_sequence <= 32'd0;
        else
            applied_sequence <= head_sequence;

    // stale and pending bits
    wire         clear_stale   = settle_valid | apply_define;
    wire [7:0]   clear_index   = settle_valid ? settle_index : head_index;
    wire [255:0] stale_set     = {255'd0, decide} << intake_index;
    wire [255:0] stale_clear   = {255'd0, clear_stale} << clear_index;
    wire [255:0] pending_set   = {255'd0, enqueue} << intake_index;
    wire [255:0] pending_clear = {255'd0, dequeue} << queue_head;

    // a last stage clears its stale bit a cycle late, so a newer invalidation's set must win
    always @(posedge clk)
        if (reset_q) begin
            stale   <= 256'd0;
            pending <= 256'd0;
        end else begin
            stale   <= (stale & ~stale_clear) | stale_set;
            pending <= (pending & ~pending_clear) | pending_set;
        end

    // configuration reads
    always @(posedge clk)
        if (reset_q) begin
            query_valid    <= 1'b0;
            reply_valid    <= 1'b0;
            readback_valid <= 1'b0;
        end else begin
            query_valid    <= apply_read;
            reply_valid    <= query_valid;
            readback_valid <= reply_valid;
        end

    always @(posedge clk) begin
        query_table <= head_table;
        query_index <= head_index;
        query_stale <= stale[head_index];
        reply_table <= query_table;
        reply_index <= query_index;
        reply_stale <= query_stale;
    end

    reg  [1:0]  readback_table;
    reg  [7:0]  readback_index;
    reg  [63:0] readback_data;
    wire        readback_clk;

    ips_clock_gate u_readback_gate (
        .clk         (clk),
        .enable      (reply_valid),
        .reset       (reset_q),
        .test_enable (test_enable),
        .gated_clk   (readback_clk)
    );

    always @(posedge readback_clk) begin
        readback_table <= reply_table;
        readback_index <= reply_index;
        case (reply_table)
            2'd0:    readback_data <= definition_word;
            2'd2:    readback_data <= sequence_word;
            default: readback_data <= {10'd0, reply_stale, last_result};
        endcase
    end

    assign readback_word = {readback_table, LANE_ID, readback_index, readback_data};

    // outputs
    always @(posedge clk)
        if (reset_q) begin
            write_credit   <= 1'b0;
            invalid_credit <= 1'b0;
            watermark      <= 16'd0;
        end else begin
            write_credit   <= apply_any;
            invalid_credit <= decide;
            watermark      <= finish_live ? finish_trigger : applied_count;
        end

    // sram ports
    wire       late_read        = read_active & (read_phase == 2'd3);
    wire       definition_apply = apply_define | (apply_read & (head_table == 2'd0));
    wire       definition_start = start_offer & (queue_valid | intake_valid);
    reg  [7:0] slot_leg;

    always @* begin
        case (read_phase)
            2'd0:    slot_leg = definition_word[7:0];
            2'd1:    slot_leg = definition_word[23:16];
            2'd2:    slot_leg = definition_word[39:32];
            default: slot_leg = definition_word[55:48];
        endcase
    end

    wire        leg_enable  = clearing | read_active | apply_leg;
    wire        leg_write   = clearing | apply_leg;
    wire [7:0]  leg_address = clearing ? clear_address : read_active ? slot_leg : head_index;
    wire [63:0] leg_data    = clearing ? 64'd0 : head_data;

    wire        definition_enable  = clearing | definition_apply | definition_start;
    wire        definition_write   = clearing | apply_define;
    wire [7:0]  definition_address = clearing ? clear_address : definition_apply ? head_index : start_index;
    wire [63:0] definition_data    = clearing ? 64'd0 : head_data;

    wire        result_enable  = clearing | apply_define | (apply_read & (head_table == 2'd3)) | publish_write | late_read;
    wire        result_write   = clearing | apply_define | publish_write;
    wire [7:0]  result_address = clearing ? clear_address
                               : (apply_define | apply_read) ? head_index
                               : publish_write ? finish_index
                               : read_index;
    wire        zero_data      = clearing | apply_define;
    wire [63:0] result_data    = zero_data ? 64'd0 : {11'd0, 1'b1, price_sum, least_quantity};

    wire        sequence_enable  = clearing | apply_define | (apply_read & (head_table == 2'd2)) | publish_write;
    wire        sequence_write   = clearing | apply_define | publish_write;
    wire [7:0]  sequence_address = clearing ? clear_address : publish_write ? finish_index : head_index;
    wire [63:0] sequence_data    = zero_data ? 64'd0 : slot_sequence;

    ips_sram_256x64 u_leg_state (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (leg_enable),
        .write       (leg_write),
        .address     (leg_address),
        .write_data  (leg_data),
        .read_data   (leg_read_data)
    );

    ips_sram_256x64 u_definition (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (definition_enable),
        .write       (definition_write),
        .address     (definition_address),
        .write_data  (definition_data),
        .read_data   (definition_read_data)
    );

    ips_sram_256x64 u_result (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (result_enable),
        .write       (result_write),
        .address     (result_address),
        .write_data  (result_data),
        .read_data   (result_read_data)
    );

    ips_sram_256x64 u_sequence (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (sequence_enable),
        .write       (sequence_write),
        .address     (sequence_address),
        .write_data  (sequence_data),
        .read_data   (sequence_read_data)
    );

endmodule

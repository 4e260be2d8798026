`timescale 1ps/1ps

module define_stream_tb #(
    parameter LANES = 8
);

    localparam CLOCK_LOW     = 427;
    localparam CLOCK_HIGH    = 426;
    localparam TOD_HALF      = 2000;
    localparam RESET_CYCLES  = 12;
    localparam CLEAR_LIMIT   = 400;
    localparam IDLE_CYCLES   = 200;
    localparam DRAIN_LIMIT   = 3000;
    localparam STREAM_LIMIT  = 3000;
    localparam WRITES        = 300;
    localparam EARLY_WRITES  = 5;
    localparam IMPLIEDS      = 8;
    localparam FIRST_FILLER  = 100;
    localparam FILLER_SPREAD = 32;
    localparam LEG_A         = 10;
    localparam LEG_S         = 11;
    localparam FILLER_LEG    = 200;
    localparam WATCHDOG      = 100000;

    reg          clk = 0;
    reg          rst_n = 0;
    reg          upd_valid = 0;
    reg  [95:0]  upd_data = 96'd0;
    wire         upd_ready;
    wire         imp_valid;
    wire [175:0] imp_data;
    reg          imp_ready = 1;
    reg          tod_clk = 0;
    reg          tod_rst_n = 0;
    reg  [31:0]  tod_gray = 32'd0;
    reg          scan_en = 0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    ips #(
        .LANES (LANES)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .upd_valid (upd_valid),
        .upd_data  (upd_data),
        .upd_ready (upd_ready),
        .imp_valid (imp_valid),
        .imp_data  (imp_data),
        .imp_ready (imp_ready),
        .tod_clk   (tod_clk),
        .tod_rst_n (tod_rst_n),
        .tod_gray  (tod_gray),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // clocks
    always begin
        #CLOCK_LOW clk = 1;
        #CLOCK_HIGH clk = 0;
    end

    initial begin
        #1371;
        forever #TOD_HALF tod_clk = ~tod_clk;
    end

    reg [31:0] tod_count = 32'd0;

    always @(negedge tod_clk) begin
        tod_count <= tod_count + 32'd1;
        tod_gray  <= (tod_count + 32'd1) ^ ((tod_count + 32'd1) >> 1);
    end

    initial begin
        repeat (10) @(posedge tod_clk);
        @(negedge tod_clk);
        tod_rst_n = 1'b1;
    end

    // packet driver and record monitor
    // the next packet is offered from the falling edge after a transfer, so the stream can move one packet a
    // cycle; an entry marked as a gap holds upd_valid low for one cycle
    integer        cycle = 0;
    integer        last_record = 0;
    integer        last_transfer = 0;
    integer        accepted = 0;
    logic [96:0]   stream[$];
    logic [175:0]  records[$];
    integer        record_edges[$];
    integer        record_tod[$];

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (imp_valid === 1'b1 && imp_ready === 1'b1) begin
            records.push_back(imp_data);
            record_edges.push_back(cycle);
            record_tod.push_back(tod_count);
            last_record = cycle;
        end
        if (stream.size() > 0) begin
            if (stream[0][96]) begin
                void'(stream.pop_front());
            end else if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
                void'(stream.pop_front());
                accepted      = accepted + 1;
                last_transfer = cycle;
            end
        end
    end

    always @(negedge clk) begin
        if (stream.size() > 0 && !stream[0][96]) begin
            upd_valid = 1'b1;
            upd_data  = stream[0][95:0];
        end else begin
            upd_valid = 1'b0;
            upd_data  = 96'd0;
        end
    end

    initial begin
        repeat (WATCHDOG) @(posedge clk);
        $display("FAIL watchdog: still running at cycle %0d", cycle);
        $finish;
    end

    // packets
    integer sequence_number = 32'h0001_07f0;

    task queue_packet;
        input [95:0] packet;
        stream.push_back({1'b0, packet});
    endtask

    task queue_gap;
        stream.push_back({1'b1, 96'd0});
    endtask

    task queue_update;
        input  [7:0]  leg;
        input  [31:0] price;
        input  [15:0] quantity;
        output [31:0] sent_sequence;
        begin
            sequence_number = sequence_number + 37;
            sent_sequence   = sequence_number;
            queue_packet({2'd0, leg, price, quantity, sent_sequence, 6'd0});
        end
    endtask

    function [95:0] configuration;
        input [1:0]  kind;
        input [1:0]  table_number;
        input [3:0]  lane;
        input [7:0]  index;
        input [63:0] word;
        configuration = {kind, table_number, lane, index, 16'd0, word};
    endfunction

    function [15:0] slot;
        input [1:0] ratio;
        input [7:0] leg;
        slot = {1'b1, ratio, 5'd0, leg};
    endfunction

    function [15:0] entry;
        input [3:0] lane;
        input [7:0] index;
        entry = {1'b1, 3'd0, lane, index};
    endfunction

    // a definition of an implied that leg A does not touch, on a leg that is never updated
    function [95:0] filler;
        input [3:0]   lane;
        input integer number;
        filler = configuration(2'd1, 2'd0, lane, FIRST_FILLER + number % FILLER_SPREAD,
                               {32'd0, 8'd0, number[7:0], slot(number[1:0], FILLER_LEG)});
    endfunction

    function string relative;
        input integer edge_number;
        input integer origin;
        relative = edge_number < origin ? $sformatf("n-%0d", origin - edge_number)
                                        : $sformatf("n+%0d", edge_number - origin);
    endfunction

    task drain;
        output ok;
        integer started;
        begin
            started = cycle;
            while (stream.size() > 0 && cycle - started < STREAM_LIMIT)
                @(negedge clk);
            ok = stream.size() == 0;
        end
    endtask

    task wait_idle;
        output ok;
        integer started;
        begin
            started = cycle;
            @(negedge clk);
            while (cycle - (last_record > started ? last_record : started) < IDLE_CYCLES
                   && cycle - started < DRAIN_LIMIT)
                @(negedge clk);
            ok = cycle - (last_record > started ? last_record : started) >= IDLE_CYCLES;
        end
    endtask

    // checks
    integer passed = 0;
    integer failed = 0;

    task judge;
        input         ok;
        input string  name;
        input string  detail;
        begin
            $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
            if (ok)
                passed = passed + 1;
            else
                failed = failed + 1;
        end
    endtask

    // one case: reset, leg S once, the first implieds of the lane as A + S in the rows of A and S, then the
    // update of A among a definition write in every cycle
    task run_case;
        input string  name;
        input integer lane;
        input integer named;
        input integer leading;
        reg            ok;
        reg            idle_ok;
        reg            stream_ok;
        reg    [31:0]  price_a;
        reg    [31:0]  price_s;
        reg    [15:0]  quantity_a;
        reg    [15:0]  quantity_s;
        reg    [31:0]  sequence_a;
        reg    [31:0]  sequence_s;
        reg    [35:0]  price;
        reg    [15:0]  quantity;
        reg    [31:0]  time_of_day;
        reg    [15:0]  row[0:7];
        reg    [15:0]  filler_row[0:3];
        integer        released;
        integer        ready_wait;
        integer        mark;
        integer        accepted_before;
        integer        index;
        integer        bank;
        integer        number;
        integer        update_edge;
        integer        first_write;
        integer        last_write;
        integer        seen[0:IMPLIEDS-1];
        integer        wrong;
        integer        late;
        integer        strays;
        logic  [175:0] record;
        string         edges;
        string         problems;
        begin
            // reset and clear
            @(negedge clk);
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(negedge clk);
            rst_n    = 1'b1;
            released = cycle;
            while (upd_ready !== 1'b1 && cycle - released < CLEAR_LIMIT)
                @(negedge clk);
            ok         = upd_ready === 1'b1;
            ready_wait = cycle - released;

            // leg S, definitions and row
            price_a    = 32'hffff_f000 - 32'd97 * lane - 32'd13 * named - leading;
            price_s    = 32'd70_000 + 32'd11 * lane;
            quantity_a = 16'd300 + lane;
            quantity_s = 16'd250 + named;
            mark            = records.size();
            accepted_before = accepted;
            queue_update(LEG_S, price_s, quantity_s, sequence_s);
            for (index = 0; index < named; index = index + 1)
                queue_packet(configuration(2'd1, 2'd0, lane, index, {32'd0, slot(2'd0, LEG_S), slot(2'd0, LEG_A)}));
            for (index = 0; index < 8; index = index + 1)
                row[index] = index < named ? entry(lane, index) : 16'd0;
            for (bank = 0; bank < 2; bank = bank + 1) begin
                queue_packet(configuration(2'd1, 2'd1, bank, LEG_A,
                                           {row[4 * bank + 3], row[4 * bank + 2], row[4 * bank + 1], row[4 * bank]}));
                queue_packet(configuration(2'd1, 2'd1, bank, LEG_S,
                                           {row[4 * bank + 3], row[4 * bank + 2], row[4 * bank + 1], row[4 * bank]}));
            end
            for (bank = 0; bank < FILLER_SPREAD / 4; bank = bank + 1) begin
                for (index = 0; index < 4; index = index + 1)
                    filler_row[index] = entry(lane, FIRST_FILLER + 4 * bank + index);
                queue_packet(configuration(2'd1, 2'd1, bank, FILLER_LEG,
                                           {filler_row[3], filler_row[2], filler_row[1], filler_row[0]}));
            end
            drain(stream_ok);
            wait_idle(idle_ok);
            judge(ok && stream_ok && idle_ok && records.size() == mark, $sformatf("%s setup", name),
                  $sformatf("upd_ready rose %0d cycles after rst_n, %0d of %0d packets taken, %0d records",
                            ready_wait, accepted - accepted_before, named + 5 + FILLER_SPREAD / 4, records.size() - mark));

            // the stream
            mark            = records.size();
            accepted_before = accepted;
            for (number = 0; number < leading; number = number + 1)
                queue_packet(filler(lane, number));
            queue_update(LEG_A, price_a, quantity_a, sequence_a);
            if (leading == 0)
                queue_gap();
            for (number = leading; number < WRITES; number = number + 1)
                queue_packet(filler(lane, number));

            update_edge = 0;
            first_write = 0;
            while (stream.size() > 0 && cycle < WATCHDOG) begin
                @(posedge clk);
                #1;
                if (accepted == accepted_before + leading + 1 && update_edge == 0)
                    update_edge = last_transfer;
                if (accepted == accepted_before + leading + 2 && first_write == 0)
                    first_write = last_transfer;
            end
            last_write = last_transfer;
            wait_idle(idle_ok);

            // records of the lane
            price    = {{4{price_a[31]}}, price_a} + {{4{price_s[31]}}, price_s};
            quantity = quantity_a < quantity_s ? quantity_a : quantity_s;
            for (index = 0; index < IMPLIEDS; index = index + 1)
                seen[index] = 0;
            wrong    = 0;
            late     = 0;
            strays   = 0;
            edges    = "";
            problems = "";
            for (index = mark; index < records.size(); index = index + 1) begin
                record      = records[index];
                time_of_day = record[77:46];
                if (record[175:174] !== 2'd0 || record[173:170] != lane || record[169:162] >= named) begin
                    strays = strays + 1;
                    problems = {problems, $sformatf(" stray record %h;", record)};
                end else begin
                    seen[record[169:162]] = seen[record[169:162]] + 1;
                    edges = {edges, $sformatf(" %0d:%s", record[169:162], relative(record_edges[index], update_edge))};
                    if (record_edges[index] >= last_write)
                        late = late + 1;
                    // a count is up to 4 cycles and two tod_clk periods older than the record's choice, which comes
                    // up to 3 cycles before its transfer, so it may lag the bench's count by four
                    if (record[161:126] !== price || record[125:110] !== quantity || record[109:78] !== sequence_a
                        || record[44] !== 1'b0 || record[43:0] !== {22'd0, sequence_s[10:0], sequence_a[10:0]}
                        || record[45] !== 1'b1 || time_of_day > record_tod[index]
                        || time_of_day + 32'd4 < record_tod[index]) begin
                        wrong = wrong + 1;
                        problems = {problems, $sformatf(" implied %0d: %h;", record[169:162], record)};
                    end
                end
            end
            ok = strays == 0;
            for (index = 0; index < named; index = index + 1)
                ok = ok && seen[index] == 1;

            $display("FIGURE %s: update of leg %0d at edge n = %0d, writes after it from %s to %s (%0d edges for %0d writes), records (implied:edge)%s",
                     name, LEG_A, update_edge, relative(first_write, update_edge), relative(last_write, update_edge),
                     last_write - first_write + 1, WRITES - leading, edges);
            judge(idle_ok && ok, $sformatf("%s records", name),
                  $sformatf("%0d records of the %0d implieds in leg %0d's row, %0d strays%s", records.size() - mark - strays,
                            named, LEG_A, strays, idle_ok ? "" : ", the engine did not drain"));
            judge(wrong == 0 && records.size() - mark - strays > 0, $sformatf("%s values", name),
                  $sformatf("%0d of %0d records with a wrong field; expected price %0d, quantity %0d, sequence %h%s",
                            wrong, records.size() - mark - strays, $signed(price), quantity, sequence_a, problems));
            judge(ok && late == 0, $sformatf("%s during writes", name),
                  $sformatf("%0d of %0d records left at or after the last write's edge %s;%s", late,
                            records.size() - mark - strays, relative(last_write, update_edge), edges));
        end
    endtask

    integer lane;

    initial begin
        for (lane = 0; lane < LANES; lane = lane + 1)
            run_case($sformatf("lanes %0d lane %0d", LANES, lane), lane, IMPLIEDS, 0);
        run_case($sformatf("lanes %0d inside lane 0", LANES), 0, IMPLIEDS, EARLY_WRITES);
        run_case($sformatf("lanes %0d three lane 0", LANES), 0, 3, 0);

        $display("%0d passed, %0d failed", passed, failed);
        $display("define stream done at cycle %0d", cycle);
        $finish;
    end

endmodule

`timescale 1ps/1ps

module stale_readback_tb;

    localparam CLOCK_LOW    = 427;
    localparam CLOCK_HIGH   = 426;
    localparam TOD_HALF     = 2000;
    localparam RESET_CYCLES = 20;
    localparam CLEAR_LIMIT  = 400;
    localparam SEND_LIMIT   = 500;
    localparam IDLE_CYCLES  = 300;
    localparam DRAIN_LIMIT  = 5000;
    localparam HOLD_CYCLES  = 300;
    localparam READ_CYCLES  = 100;
    localparam LANES        = 8;
    localparam FILLERS      = 24;
    localparam HELD         = 200;
    localparam FILLER_LEG   = 16;
    localparam HELD_LEG     = 48;
    localparam WATCHDOG     = 200000;

    reg          clk = 0;
    reg          rst_n = 0;
    reg          upd_valid = 0;
    reg  [95:0]  upd_data = 96'd0;
    wire         upd_ready;
    wire         imp_valid;
    wire [175:0] imp_data;
    reg          imp_ready = 0;
    reg          tod_clk = 0;
    reg          tod_rst_n = 0;
    reg  [31:0]  tod_gray = 32'd0;
    reg          scan_en = 0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    ips dut (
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

    // records taken at the port
    integer        cycle = 0;
    integer        last_record = 0;
    logic [175:0]  records[$];

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (imp_valid === 1'b1 && imp_ready === 1'b1) begin
            records.push_back(imp_data);
            last_record = cycle;
        end
    end

    initial begin
        repeat (WATCHDOG) @(posedge clk);
        $display("FAIL watchdog: still running at cycle %0d", cycle);
        $finish;
    end

    // packets
    integer accepted = 0;
    integer refused = 0;
    integer sequence_number = 100;

    task send;
        input [95:0] packet;
        integer waited;
        begin
            @(negedge clk);
            upd_valid = 1'b1;
            upd_data  = packet;
            waited    = 0;
            @(posedge clk);
            while (upd_ready !== 1'b1 && waited < SEND_LIMIT) begin
                waited = waited + 1;
                @(posedge clk);
            end
            if (upd_ready === 1'b1)
                accepted = accepted + 1;
            else
                refused = refused + 1;
            @(negedge clk);
            upd_valid = 1'b0;
            upd_data  = 96'd0;
        end
    endtask

    task update;
        input  [7:0]  leg;
        input  [31:0] price;
        input  [15:0] quantity;
        output [31:0] sent_sequence;
        begin
            sequence_number = sequence_number + 1;
            sent_sequence   = sequence_number;
            send({2'd0, leg, price, quantity, sent_sequence, 6'd0});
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

    // each lane in turn: its fillers take every result credit while imp_ready is low, so the held implied's
    // recomputation waits behind them with its stale bit set, and a different implied, the last filler to finish,
    // is the lane's last finished computation. a definition write of the held implied must clear its stale bit.
    integer        lane;
    integer        index;
    integer        bank;
    integer        mark;
    integer        filler_records;
    integer        filler_wrong;
    integer        readbacks;
    integer        held_records;
    reg            idle_ok;
    reg            ready_ok;
    reg            word_ok;
    reg    [31:0]  filler_sequence;
    reg    [31:0]  held_sequence;
    reg    [31:0]  filler_price;
    reg    [63:0]  published;
    reg    [63:0]  readback_word;
    reg    [95:0]  readback_spare;
    logic  [175:0] record;
    integer        released;

    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n    = 1'b1;
        released = cycle;
        while (upd_ready !== 1'b1 && cycle - released < CLEAR_LIMIT)
            @(negedge clk);
        ready_ok = upd_ready === 1'b1;
        judge(ready_ok, "reset", $sformatf("upd_ready rose %0d cycles after rst_n", cycle - released));
        if (!ready_ok) begin
            $display("stale readback done at cycle %0d", cycle);
            $finish;
        end
        imp_ready = 1'b1;

        // definitions and rows
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (index = 0; index < FILLERS; index = index + 1)
                send(configuration(2'd1, 2'd0, lane, index, {48'd0, slot(2'd0, FILLER_LEG + lane)}));
            send(configuration(2'd1, 2'd0, lane, HELD, {48'd0, slot(2'd0, HELD_LEG + lane)}));
            for (bank = 0; bank < FILLERS / 4; bank = bank + 1)
                send(configuration(2'd1, 2'd1, bank, FILLER_LEG + lane,
                                   {entry(lane, 4 * bank + 3), entry(lane, 4 * bank + 2),
                                    entry(lane, 4 * bank + 1), entry(lane, 4 * bank)}));
            send(configuration(2'd1, 2'd1, 4'd0, HELD_LEG + lane, {48'd0, entry(lane, HELD)}));
        end
        wait_idle(idle_ok);
        judge(idle_ok && records.size() == 0, "configuration",
              $sformatf("%0d packets taken, %0d records", accepted, records.size()));

        for (lane = 0; lane < LANES; lane = lane + 1) begin
            // hold the lane
            @(negedge clk);
            imp_ready    = 1'b0;
            mark         = records.size();
            filler_price = 500 + lane;
            update(FILLER_LEG + lane, filler_price, 16'd7, filler_sequence);
            update(HELD_LEG + lane, 300 + lane, 16'd9, held_sequence);
            repeat (HOLD_CYCLES) @(negedge clk);

            // new definition of the held implied, then its last result word
            send(configuration(2'd1, 2'd0, lane, HELD, {48'd0, slot(2'd1, HELD_LEG + lane)}));
            send(configuration(2'd2, 2'd3, lane, HELD, 64'd0));
            repeat (READ_CYCLES) @(negedge clk);
            imp_ready = 1'b1;
            wait_idle(idle_ok);

            filler_records = 0;
            filler_wrong   = 0;
            readbacks      = 0;
            held_records   = 0;
            word_ok        = 1'b0;
            readback_word  = 64'd0;
            readback_spare = 96'd0;
            for (index = mark; index < records.size(); index = index + 1) begin
                record = records[index];
                // a filler may be computed from the state after either update
                if (record[175:174] === 2'd0 && record[173:170] == lane && record[169:162] < FILLERS) begin
                    filler_records = filler_records + 1;
                    if (record[161:126] !== {{4{filler_price[31]}}, filler_price} || record[125:110] !== 16'd7
                        || (record[109:78] !== filler_sequence && record[109:78] !== held_sequence))
                        filler_wrong = filler_wrong + 1;
                end else if (record[175:174] === 2'd0 && record[173:170] == lane && record[169:162] == HELD) begin
                    // a value published before the readback may be what the read returns
                    held_records = held_records + 1;
                    published    = {11'd0, 1'b1, record[161:110]};
                end else if (record[175:174] === 2'd1 && record[173:172] == 2'd3 && record[171:168] == lane
                             && record[167:160] == HELD) begin
                    readbacks      = readbacks + 1;
                    readback_word  = record[63:0];
                    readback_spare = record[159:64];
                    word_ok        = record[63:0] === 64'd0 || (held_records > 0 && record[63:0] === published);
                end
            end

            judge(idle_ok && filler_records == FILLERS && filler_wrong == 0, $sformatf("fillers lane %0d", lane),
                  $sformatf("%0d records of %0d fillers on leg %0d, %0d with a wrong value%s", filler_records,
                            FILLERS, FILLER_LEG + lane, filler_wrong, idle_ok ? "" : ", the engine did not drain"));
            judge(readbacks == 1 && readback_spare === 96'd0 && word_ok,
                  $sformatf("stale readback lane %0d", lane),
                  $sformatf("%0d readback of implied %0d, word %h, stale %b; expected stale 0 and a zero word or a value published since, as the definition write came %0d cycles after the update of leg %0d",
                            readbacks, HELD, readback_word, readback_word[53], HOLD_CYCLES, HELD_LEG + lane));
        end

        judge(refused == 0, "packets", $sformatf("%0d taken, %0d refused after %0d cycles", accepted, refused,
                                                 SEND_LIMIT));
        $display("%0d passed, %0d failed", passed, failed);
        $display("stale readback done at cycle %0d", cycle);
        $finish;
    end

endmodule

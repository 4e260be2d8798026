`timescale 1ps/1ps

module tod_powerup_tb #(
    parameter LANES = 8
);

    localparam CLOCK_LOW     = 427;
    localparam CLOCK_HIGH    = 426;
    localparam TOD_HALF      = 2000;
    localparam TOD_PHASE     = 776;
    localparam TOD_START     = 32'h1234_5678;
    localparam CLEAR_LIMIT   = 400;
    localparam START_DELAY   = 50;
    localparam WAIT_EDGES    = 4;
    localparam RISE_CYCLES   = 16;
    localparam RUN_EDGES     = 48;
    localparam IMPLIEDS      = 8;
    localparam LEGS          = 4;
    localparam FIRST_LEG     = 20;
    localparam FIRST_INDEX   = 10;
    localparam WATCHDOG      = 20000;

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
    reg  [31:0]  tod_gray = TOD_START ^ (TOD_START >> 1);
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

    // run settings
    reg     [8:0] start_bits;
    integer       core_reset;
    integer       tod_reset;

    initial begin
        if (!$value$plusargs("start=%b", start_bits))
            start_bits = 9'b1_1111_1000;
        if (!$value$plusargs("core_reset=%d", core_reset))
            core_reset = 10;
        if (!$value$plusargs("tod_reset=%d", tod_reset))
            tod_reset = 3;
    end

    // power-up state of the handshake
    // the time-of-day unit's registers have no reset, and tod_clk stays still through both resets, so these
    // bits keep whatever they held at power-up until tod_clk starts; tick is set too, since an unknown tick
    // would stop the tod_clk watchdog for good in a four-state simulation
    initial begin
        #0;
        dut.u_tod.request                = start_bits[8];
        dut.u_tod.acknowledge            = start_bits[7];
        dut.u_tod.captured               = start_bits[6];
        dut.u_tod.hold_q                 = start_bits[5];
        dut.u_tod.u_tod_release_meta.q   = start_bits[4];
        dut.u_tod.u_tod_release_sync.q   = start_bits[3];
        dut.u_tod.u_request_meta.q       = start_bits[2];
        dut.u_tod.u_request_sync.q       = start_bits[1];
        dut.u_tod.tick                   = start_bits[0];
    end

    // clocks and resets
    always begin
        #CLOCK_LOW clk = 1;
        #CLOCK_HIGH clk = 0;
    end

    initial begin
        #1;
        repeat (core_reset) @(negedge clk);
        rst_n = 1'b1;
    end

    initial begin
        #1;
        repeat (tod_reset) @(negedge clk);
        tod_rst_n = 1'b1;
    end

    // tod_clk from its first rising edge on, the Gray count moving on each falling edge
    reg        tod_go = 0;
    integer    tod_edges = 0;
    reg [31:0] tod_count = TOD_START;
    reg [31:0] tod_held = TOD_START;

    initial begin
        wait (tod_go);
        forever begin
            tod_clk = 1'b1;
            #TOD_HALF tod_clk = 1'b0;
            #TOD_HALF;
        end
    end

    always @(posedge tod_clk) begin
        tod_edges = tod_edges + 1;
        tod_held  = tod_count;
    end

    always @(negedge tod_clk) begin
        tod_count <= tod_count + 32'd1;
        tod_gray  <= (tod_count + 32'd1) ^ ((tod_count + 32'd1) >> 1);
    end

    // packet driver and record monitor
    integer       cycle = 0;
    integer       accepted = 0;
    integer       records = 0;
    logic [95:0]  stream[$];

    always @(negedge clk) begin
        if (stream.size() > 0) begin
            upd_valid = 1'b1;
            upd_data  = stream[0];
        end else begin
            upd_valid = 1'b0;
            upd_data  = 96'd0;
        end
    end

    // checks
    integer       window[0:WAIT_EDGES];
    integer       early = 0;
    integer       unheld = 0;
    integer       nonzero = 0;
    integer       others = 0;
    integer       first_valid = -1;
    integer       first_valid_edges = -1;
    integer       dropped = 0;
    string        early_seen = "";
    string        unheld_seen = "";
    string        dropped_seen = "";
    reg           time_valid;
    reg    [31:0] time_of_day;

    initial
        for (int edge_count = 0; edge_count <= WAIT_EDGES; edge_count = edge_count + 1)
            window[edge_count] = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (imp_valid === 1'b1 && imp_ready === 1'b1) begin
            records     = records + 1;
            time_valid  = imp_data[45];
            time_of_day = imp_data[77:46];
            window[tod_edges < WAIT_EDGES ? tod_edges : WAIT_EDGES] += 1;
            if (imp_data[175:174] !== 2'd0)
                others = others + 1;
            if (time_valid === 1'b1 && tod_edges < WAIT_EDGES) begin
                early = early + 1;
                if (early <= 3)
                    early_seen = {early_seen, early > 1 ? "," : "", $sformatf(" time %h after tod_clk edge %0d", time_of_day,
                                                                               tod_edges)};
            end
            if (time_valid === 1'b1 && ($isunknown(time_of_day) || tod_edges == 0 || time_of_day < TOD_START
                                         || time_of_day > tod_held)) begin
                unheld = unheld + 1;
                if (unheld + nonzero <= 3)
                    unheld_seen = {unheld_seen, unheld + nonzero > 1 ? "," : "",
                                   $sformatf(" time %h after tod_clk edge %0d", time_of_day, tod_edges)};
            end
            if (time_valid !== 1'b1 && (time_valid !== 1'b0 || time_of_day !== 32'd0)) begin
                nonzero = nonzero + 1;
                if (unheld + nonzero <= 3)
                    unheld_seen = {unheld_seen, unheld + nonzero > 1 ? "," : "",
                                   $sformatf(" time valid %b with time %h after tod_clk edge %0d", time_valid, time_of_day,
                                             tod_edges)};
            end
            if (time_valid === 1'b1 && first_valid < 0) begin
                first_valid       = cycle;
                first_valid_edges = tod_edges;
            end
            if (time_valid !== 1'b1 && first_valid >= 0) begin
                dropped = dropped + 1;
                if (dropped <= 3)
                    dropped_seen = {dropped_seen, dropped > 1 ? "," : "",
                                    $sformatf(" time valid %b after tod_clk edge %0d", time_valid, tod_edges)};
            end
        end
        if (stream.size() > 0 && upd_valid === 1'b1 && upd_ready === 1'b1) begin
            void'(stream.pop_front());
            accepted = accepted + 1;
        end
    end

    initial begin
        #1;
        repeat (WATCHDOG) @(posedge clk);
        $display("FAIL watchdog: still running at cycle %0d", cycle);
        $finish;
    end

    // packets
    task queue_packet;
        input [95:0] packet;
        stream.push_back(packet);
    endtask

    function [95:0] configuration;
        input [1:0]  kind;
        input [1:0]  table_number;
        input [3:0]  lane;
        input [7:0]  index;
        input [63:0] word;
        configuration = {kind, table_number, lane, index, 16'd0, word};
    endfunction

    task judge;
        input         ok;
        input string  name;
        input string  detail;
        $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
    endtask

    // two implieds in two lanes on each leg, so every update gives two records
    integer    released;
    integer    started;
    integer    number;
    integer    updates = 0;
    integer    lane;
    reg        ready_ok;
    reg [31:0] price;

    initial begin
        #1;
        wait (rst_n === 1'b1);
        released = cycle;
        while (upd_ready !== 1'b1 && cycle - released < CLEAR_LIMIT)
            @(negedge clk);
        ready_ok = upd_ready === 1'b1;
        started  = cycle;

        for (number = 0; number < IMPLIEDS; number = number + 1) begin
            lane = number % LANES;
            queue_packet(configuration(2'd1, 2'd0, lane, FIRST_INDEX + number,
                                       {48'd0, 1'b1, 7'd0, 8'(FIRST_LEG + number % LEGS)}));
        end
        for (number = 0; number < LEGS; number = number + 1)
            queue_packet(configuration(2'd1, 2'd1, 4'd0, FIRST_LEG + number,
                                       {32'd0, 1'b1, 3'd0, 4'((number + LEGS) % LANES), 8'(FIRST_INDEX + number + LEGS),
                                        1'b1, 3'd0, 4'(number % LANES), 8'(FIRST_INDEX + number)}));

        // updates as fast as the engine takes them until well after tod_clk starts
        fork
            begin
                repeat (START_DELAY) @(negedge clk);
                #TOD_PHASE;
                tod_go = 1'b1;
            end
            while (tod_edges < RUN_EDGES && cycle < WATCHDOG) begin
                while (stream.size() > 2)
                    @(negedge clk);
                price = 32'd5000 + updates;
                queue_packet({2'd0, 8'(FIRST_LEG + updates % LEGS), price, 16'd40 + 16'(updates % 7),
                              32'h0900_0000 + updates, 6'd0});
                updates = updates + 1;
            end
        join
        repeat (40) @(negedge clk);

        judge(ready_ok && records > 0 && others == 0 && window[0] > 0 && window[1] > 0 && window[2] > 0
              && window[3] > 0 && window[4] > 0, "records",
              $sformatf("upd_ready rose %0d cycles after rst_n; %0d records, %0d of another kind; %0d before tod_clk started, %0d %0d %0d after its edges 1 2 3, %0d after edge 4",
                        started - released, records, others, window[0], window[1], window[2], window[3], window[4]));
        judge(early == 0, "time valid wait",
              early == 0 ? $sformatf("no record with time valid 1 before tod_clk edge %0d", WAIT_EDGES)
                         : $sformatf("%0d records with time valid 1 before tod_clk edge %0d:%s", early, WAIT_EDGES,
                                     early_seen));
        judge(unheld == 0 && nonzero == 0, "time held",
              unheld == 0 && nonzero == 0
                  ? $sformatf("every time carried with time valid 1 lay in %h to %h, and time valid 0 carried time 0",
                              TOD_START, tod_held)
                  : $sformatf("%0d records with time valid 1 and a time tod_gray never held at a tod_clk edge (%h to %h), %0d with time valid 0 and a time or an unknown flag:%s",
                              unheld, TOD_START, tod_held, nonzero, unheld_seen));
        // time valid is up by edge 17, 16 cycles after the first, and a record chosen then leaves before edge 18
        judge(first_valid >= 0 && first_valid_edges <= RISE_CYCLES + 1 && dropped == 0, "time valid rises",
              first_valid < 0 ? $sformatf("no record with time valid 1 in %0d tod_clk edges", tod_edges)
                              : $sformatf("first time valid 1 after tod_clk edge %0d (expected by edge %0d), %0d records with time valid 0 after it%s",
                                          first_valid_edges, RISE_CYCLES + 1, dropped, dropped == 0 ? "" : {":", dropped_seen}));
        $display("tod powerup done at cycle %0d, %0d packets taken of %0d", cycle, accepted, IMPLIEDS + LEGS + updates);
        $finish;
    end

endmodule

`timescale 1ps/1ps

module four_state_tb;

    localparam CLOCK_LOW        = 427;
    localparam CLOCK_HIGH       = 426;
    localparam TOD_HALF         = 2000;
    localparam RESET_CYCLES     = 40;
    localparam TOD_RESET_CYCLES = 10;
    localparam CHECK_FROM       = 8;
    localparam CLEAR_LIMIT      = 400;
    localparam IDLE_CYCLES      = 200;
    localparam SEND_LIMIT       = 500;
    localparam DRAIN_CYCLES     = 200;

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

    // the time of day counts in Gray code on the falling edge of tod_clk
    reg [31:0] tod_count = 32'd0;

    always @(negedge tod_clk) begin
        tod_count <= tod_count + 32'd1;
        tod_gray  <= (tod_count + 32'd1) ^ ((tod_count + 32'd1) >> 1);
    end

    // monitor, sampling the ports as each rising edge sees them
    integer cycle = 0;
    reg     checking = 0;
    reg     quiet = 0;
    integer sampled = 0;
    integer ready_unknown = 0;
    integer ready_first = -1;
    integer valid_unknown = 0;
    integer valid_first = -1;
    integer scan_unknown = 0;
    integer data_unknown = 0;
    integer data_first = -1;
    integer loud = 0;
    integer loud_first = -1;
    integer offered = 0;
    integer results = 0;
    integer readbacks = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (checking) begin
            sampled = sampled + 1;
            if ($isunknown(upd_ready)) begin
                ready_unknown = ready_unknown + 1;
                if (ready_first < 0)
                    ready_first = cycle;
            end
            if ($isunknown(imp_valid)) begin
                valid_unknown = valid_unknown + 1;
                if (valid_first < 0)
                    valid_first = cycle;
            end
            if ($isunknown(scan_out))
                scan_unknown = scan_unknown + 1;
            if (imp_valid === 1'b1) begin
                offered = offered + 1;
                if ($isunknown(imp_data)) begin
                    data_unknown = data_unknown + 1;
                    if (data_first < 0)
                        data_first = cycle;
                end
            end
            if (quiet && (upd_ready !== 1'b0 || imp_valid !== 1'b0)) begin
                loud = loud + 1;
                if (loud_first < 0)
                    loud_first = cycle;
            end
            if (imp_valid === 1'b1 && imp_ready === 1'b1) begin
                if (imp_data[175:174] === 2'd0)
                    results = results + 1;
                else if (imp_data[175:174] === 2'd1)
                    readbacks = readbacks + 1;
            end
        end
    end

    // one packet through the valid/ready handshake
    integer accepted = 0;
    integer refused = 0;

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

    function [95:0] leg_update;
        input [7:0]  leg;
        input [31:0] price;
        input [15:0] quantity;
        input [31:0] sequence_number;
        leg_update = {2'd0, leg, price, quantity, sequence_number, 6'd0};
    endfunction

    function [95:0] configuration;
        input [1:0]  kind;
        input [1:0]  table_number;
        input [3:0]  lane;
        input [7:0]  index;
        input [63:0] word;
        configuration = {kind, table_number, lane, index, 16'd0, word};
    endfunction

    // the receiver takes two records in three once traffic starts
    reg receiving = 0;

    always @(negedge clk)
        if (receiving)
            imp_ready <= (cycle % 3) != 0;

    // resets, clear, idle, traffic, drain
    integer clear_cycles = -1;
    integer released;

    initial begin
        repeat (TOD_RESET_CYCLES) @(posedge tod_clk);
        @(negedge tod_clk);
        tod_rst_n = 1'b1;
    end

    initial begin
        repeat (CHECK_FROM) @(posedge clk);
        checking = 1'b1;
        quiet    = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
        @(negedge clk);
        rst_n    = 1'b1;
        released = cycle;

        while (upd_ready !== 1'b1 && cycle - released < CLEAR_LIMIT)
            @(negedge clk);
        quiet = 1'b0;
        if (upd_ready === 1'b1)
            clear_cycles = cycle - released;

        repeat (IDLE_CYCLES) @(negedge clk);
        receiving = 1'b1;

        // definitions of implied 5 in lane 0 (leg 3 minus leg 7) and implied 9 in lane 4 (twice leg 3)
        send(configuration(2'd1, 2'd0, 4'd0, 8'd5, {32'd0, 16'hc007, 16'h8003}));
        send(configuration(2'd1, 2'd0, 4'd4, 8'd9, {48'd0, 16'ha003}));
        // dependency rows of legs 3 and 7 in bank 0
        send(configuration(2'd1, 2'd1, 4'd0, 8'd3, {32'd0, 16'h8409, 16'h8005}));
        send(configuration(2'd1, 2'd1, 4'd0, 8'd7, {48'd0, 16'h8005}));
        send(leg_update(8'd3, 32'd100, 16'd10, 32'd1));
        send(leg_update(8'd7, -32'sd40, 16'd4, 32'd2));
        send(leg_update(8'd3, 32'd101, 16'd10, 32'd3));
        // reserved kind, then reads of a result word, a dependency word and a lane past the last
        send(configuration(2'd3, 2'd0, 4'd0, 8'd0, 64'd0));
        send(configuration(2'd2, 2'd3, 4'd0, 8'd5, 64'd0));
        send(configuration(2'd2, 2'd1, 4'd0, 8'd3, 64'd0));
        send(configuration(2'd2, 2'd0, 4'd9, 8'd0, 64'd0));

        repeat (DRAIN_CYCLES) @(negedge clk);
        checking = 1'b0;

        $display("%s upd_ready known: %0d cycles sampled from cycle %0d of the core reset, %0d unknown%s",
                 ready_unknown == 0 && sampled > 0 ? "PASS" : "FAIL", sampled, CHECK_FROM, ready_unknown,
                 ready_unknown ? $sformatf(", the first at cycle %0d", ready_first) : "");
        $display("%s imp_valid known: %0d cycles sampled, %0d unknown%s",
                 valid_unknown == 0 && sampled > 0 ? "PASS" : "FAIL", sampled, valid_unknown,
                 valid_unknown ? $sformatf(", the first at cycle %0d", valid_first) : "");
        $display("%s scan_out known: %0d cycles with an unknown bit", scan_unknown == 0 ? "PASS" : "FAIL", scan_unknown);
        $display("%s imp_data known while offered: %0d of %0d offered cycles unknown%s",
                 data_unknown == 0 ? "PASS" : "FAIL", data_unknown, offered,
                 data_unknown ? $sformatf(", the first at cycle %0d", data_first) : "");
        $display("%s reset and clear: upd_ready rose %0d cycles after rst_n, both outputs low until then in all but %0d cycles",
                 clear_cycles >= 256 && loud == 0 ? "PASS" : "FAIL", clear_cycles, loud);
        $display("%s traffic: %0d of 11 packets taken, %0d refused, %0d result and %0d readback records taken",
                 accepted == 11 && results >= 2 && readbacks == 3 ? "PASS" : "FAIL", accepted, refused, results, readbacks);
        $display("four state done at cycle %0d", cycle);
        $finish;
    end

endmodule

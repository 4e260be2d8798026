module ips_tod_sync (
    input             clk,
    input             reset,
    input             test_enable,
    input             tod_clk,
    input             tod_rst_n,
    input      [31:0] tod_gray,
    output reg [31:0] time_of_day,
    output reg        time_valid
);

    reg request;

    // tod_clk side: reset and request synchronizers
    wire tod_release_meta;
    wire tod_released;
    wire request_meta;
    wire request_seen;

    ips_sync_cell u_tod_release_meta (.clk(tod_clk), .d(tod_rst_n),        .q(tod_release_meta));
    ips_sync_cell u_tod_release_sync (.clk(tod_clk), .d(tod_release_meta), .q(tod_released));
    ips_sync_cell u_request_meta     (.clk(tod_clk), .d(request),          .q(request_meta));
    ips_sync_cell u_request_sync     (.clk(tod_clk), .d(request_meta),     .q(request_seen));

    // capture and flag
    // the flag drops an edge before the capture clears and rises an edge after the first
    // capture, so clk never sees it high across a jump of the count
    wire hold = ~tod_released | request_seen;

    reg        hold_q;
    reg [31:0] capture;
    reg        captured;
    reg        flag;
    reg        acknowledge;
    reg        tick;

    always @(posedge tod_clk) begin
        hold_q      <= hold;
        capture     <= hold_q ? 32'd0 : tod_gray;
        captured    <= ~hold & ~hold_q;
        flag        <= captured & ~hold;
        acknowledge <= request_seen & hold_q & tod_released;
        tick        <= ~tick & tod_released;
    end

    // clk side synchronizers
    reg reset_q;

    always @(posedge clk)
        reset_q <= reset;

    wire release_meta;
    wire release_seen;
    wire acknowledge_meta;
    wire acknowledge_seen;
    wire flag_meta;
    wire flag_seen;
    wire tick_meta;
    wire tick_seen;

    ips_sync_cell u_release_meta     (.clk(clk), .d(tod_rst_n),         .q(release_meta));
    ips_sync_cell u_release_sync     (.clk(clk), .d(release_meta),      .q(release_seen));
    ips_sync_cell u_acknowledge_meta (.clk(clk), .d(acknowledge),       .q(acknowledge_meta));
    ips_sync_cell u_acknowledge_sync (.clk(clk), .d(acknowledge_meta),  .q(acknowledge_seen));
    ips_sync_cell u_flag_meta        (.clk(clk), .d(flag),              .q(flag_meta));
    ips_sync_cell u_flag_sync        (.clk(clk), .d(flag_meta),         .q(flag_seen));
    ips_sync_cell u_tick_meta        (.clk(clk), .d(tick),              .q(tick_meta));
    ips_sync_cell u_tick_sync        (.clk(clk), .d(tick_meta),         .q(tick_seen));

    wire [31:0] gray_meta;
    wire [31:0] gray_seen;

    genvar i;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_gray
            ips_sync_cell u_meta (.clk(clk), .d(capture[i]),   .q(gray_meta[i]));
            ips_sync_cell u_sync (.clk(clk), .d(gray_meta[i]), .q(gray_seen[i]));
        end
    endgenerate

    // reset request and acknowledge
    // the request drops on any acknowledge seen during a restart and rises again only once no acknowledge is
    // seen, so the handshake that ends a restart is answered by a request of its own, even one left high at power-up
    wire restart = reset_q | ~release_seen;

    reg pending;

    always @(posedge clk) begin
        if (restart)
            pending <= 1'b1;
        else if (request & acknowledge_seen)
            pending <= 1'b0;

        if (request & acknowledge_seen)
            request <= 1'b0;
        else if ((pending | restart) & ~acknowledge_seen)
            request <= 1'b1;
    end

    // tod_clk watchdog
    // a stopped tod_clk freezes the capture, so time valid drops once eight clk cycles pass without
    // a tick; a tick comes every five clk cycles or so, and eight keeps the time within its window
    reg       tick_last;
    reg [3:0] quiet;

    wire alive = ~quiet[3];

    always @(posedge clk) begin
        tick_last <= tick_seen;
        if (reset_q)
            quiet <= 4'd8;
        else if (tick_seen ^ tick_last)
            quiet <= 4'd0;
        else if (alive)
            quiet <= quiet + 1'b1;
    end

    // gray to binary
    reg [31:0] binary;

    integer b;

    always @* begin
        for (b = 0; b < 32; b = b + 1)
            binary[b] = ^(gray_seen >> b);
    end

    // time registers
    wire usable = flag_seen & alive & ~pending & ~restart;

    always @(posedge clk) begin
        time_valid  <= usable;
        time_of_day <= usable ? binary : 32'd0;
    end

endmodule

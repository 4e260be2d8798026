module ips #(
    parameter LANES = 8
) (
    input          clk,
    input          rst_n,

    input          upd_valid,
    input  [95:0]  upd_data,
    output         upd_ready,

    output         imp_valid,
    output [175:0] imp_data,
    input          imp_ready,

    input          tod_clk,
    input          tod_rst_n,
    input  [31:0]  tod_gray,

    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // credit depths, shared by each sender and receiver
    localparam WRITE_DEPTH   = 8;
    localparam REQUEST_DEPTH = 4;
    localparam INTAKE_DEPTH  = 8;
    localparam RESULT_DEPTH  = 4;

    // bus widths
    localparam WRITE_BITS    = 128;
    localparam REQUEST_BITS  = 96;
    localparam INVALID_BITS  = 24;
    localparam RESULT_BITS   = 152;
    localparam READBACK_BITS = 78;

    // chains are stitched after placement
    assign scan_out = 16'd0;

    // core reset synchronizer
    wire reset_meta;
    wire reset_sync;
    reg  reset;

    ips_sync_cell u_reset_sync0 (.clk(clk), .d(rst_n),      .q(reset_meta));
    ips_sync_cell u_reset_sync1 (.clk(clk), .d(reset_meta), .q(reset_sync));

    always @(posedge clk)
        reset <= ~reset_sync;

    // unit buses
    wire                           write_valid;
    wire [WRITE_BITS-1:0]          write_word;
    wire [LANES-1:0]               write_credit;

    wire                           request_valid;
    wire [REQUEST_BITS-1:0]        request_word;
    wire                           request_credit;

    wire [LANES-1:0]               invalid_valid;
    wire [LANES*INVALID_BITS-1:0]  invalid_word;
    wire [LANES-1:0]               invalid_credit;

    wire [LANES-1:0]               result_valid;
    wire [LANES*RESULT_BITS-1:0]   result_word;
    wire [LANES*16-1:0]            watermark;
    wire [LANES-1:0]               result_credit;

    wire [LANES:0]                 readback_valid;
    wire [(LANES+1)*READBACK_BITS-1:0] readback_word;

    wire [15:0]                    oldest;
    wire                           read_done;
    wire [15:0]                    sequencer_oldest;
    wire                           sequencer_read_done;

    wire                           walker_readback_valid;
    wire [READBACK_BITS-1:0]       walker_readback_word;

    wire [31:0]                    time_of_day;
    wire                           time_valid;

    // lanes in the east half take a spine stage on the way in
    wire                           write_valid_east;
    wire [WRITE_BITS-1:0]          write_word_east;

    ips_pipe #(.WIDTH(1 + WRITE_BITS), .STAGES(1)) u_spine_write (
        .clk (clk),
        .in  ({write_valid, write_word}),
        .out ({write_valid_east, write_word_east})
    );

    ips_ingress #(
        .LANES         (LANES),
        .WRITE_DEPTH   (WRITE_DEPTH),
        .REQUEST_DEPTH (REQUEST_DEPTH)
    ) u_ingress (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (scan_en),
        .upd_valid      (upd_valid),
        .upd_data       (upd_data),
        .upd_ready      (upd_ready),
        .write_valid    (write_valid),
        .write_word     (write_word),
        .write_credit   (write_credit),
        .request_valid  (request_valid),
        .request_word   (request_word),
        .request_credit (request_credit),
        .oldest         (oldest),
        .read_done      (read_done)
    );

    ips_walker #(
        .LANES         (LANES),
        .REQUEST_DEPTH (REQUEST_DEPTH),
        .INTAKE_DEPTH  (INTAKE_DEPTH)
    ) u_walker (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (scan_en),
        .request_valid  (request_valid),
        .request_word   (request_word),
        .request_credit (request_credit),
        .invalid_valid  (invalid_valid),
        .invalid_word   (invalid_word),
        .invalid_credit (invalid_credit),
        .readback_valid (walker_readback_valid),
        .readback_word  (walker_readback_word)
    );

    // walker readback crosses the die to the sequencer
    ips_pipe #(.WIDTH(1 + READBACK_BITS), .STAGES(2)) u_spine_readback (
        .clk (clk),
        .in  ({walker_readback_valid, walker_readback_word}),
        .out ({readback_valid[LANES], readback_word[LANES*READBACK_BITS +: READBACK_BITS]})
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
            localparam EAST      = (lane >= LANES / 2);
            localparam IN_STAGES = EAST ? 1 : 0;
            localparam OUT_STAGES = EAST ? 0 : 1;

            wire                     lane_write_valid = EAST ? write_valid_east : write_valid;
            wire [WRITE_BITS-1:0]    lane_write_word  = EAST ? write_word_east  : write_word;
            wire                     lane_write_credit;
            wire                     lane_invalid_valid;
            wire [INVALID_BITS-1:0]  lane_invalid_word;
            wire                     lane_invalid_credit;
            wire                     lane_result_valid;
            wire [RESULT_BITS-1:0]   lane_result_word;
            wire [15:0]              lane_watermark;
            wire                     lane_result_credit;
            wire                     lane_readback_valid;
            wire [READBACK_BITS-1:0] lane_readback_word;

            // spine toward the lane
            ips_pipe #(.WIDTH(1 + INVALID_BITS), .STAGES(IN_STAGES)) u_spine_in (
                .clk (clk),
                .in  ({invalid_valid[lane], invalid_word[lane*INVALID_BITS +: INVALID_BITS]}),
                .out ({lane_invalid_valid, lane_invalid_word})
            );

            ips_pipe #(.WIDTH(2), .STAGES(IN_STAGES)) u_spine_credit (
                .clk (clk),
                .in  ({lane_write_credit, lane_invalid_credit}),
                .out ({write_credit[lane], invalid_credit[lane]})
            );

            ips_lane #(
                .LANE         (lane),
                .WRITE_DEPTH  (WRITE_DEPTH),
                .INTAKE_DEPTH (INTAKE_DEPTH),
                .RESULT_DEPTH (RESULT_DEPTH)
            ) u_unit (
                .clk            (clk),
                .reset          (reset),
                .test_enable    (scan_en),
                .write_valid    (lane_write_valid),
                .write_word     (lane_write_word),
                .write_credit   (lane_write_credit),
                .invalid_valid  (lane_invalid_valid),
                .invalid_word   (lane_invalid_word),
                .invalid_credit (lane_invalid_credit),
                .result_valid   (lane_result_valid),
                .result_word    (lane_result_word),
                .result_credit  (lane_result_credit),
                .watermark      (lane_watermark),
                .readback_valid (lane_readback_valid),
                .readback_word  (lane_readback_word)
            );

            // spine toward the sequencer; the watermark rides with the results
            ips_pipe #(.WIDTH(1 + RESULT_BITS + 16 + 1 + READBACK_BITS), .STAGES(OUT_STAGES)) u_spine_out (
                .clk (clk),
                .in  ({lane_result_valid, lane_result_word, lane_watermark, lane_readback_valid, lane_readback_word}),
                .out ({result_valid[lane],
                       result_word[lane*RESULT_BITS +: RESULT_BITS],
                       watermark[lane*16 +: 16],
                       readback_valid[lane],
                       readback_word[lane*READBACK_BITS +: READBACK_BITS]})
            );

            ips_pipe #(.WIDTH(1), .STAGES(OUT_STAGES)) u_spine_result_credit (
                .clk (clk),
                .in  (result_credit[lane]),
                .out (lane_result_credit)
            );
        end
    endgenerate

    ips_sequencer #(
        .LANES        (LANES),
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_sequencer (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (scan_en),
        .result_valid   (result_valid),
        .result_word    (result_word),
        .watermark      (watermark),
        .result_credit  (result_credit),
        .readback_valid (readback_valid),
        .readback_word  (readback_word),
        .time_of_day    (time_of_day),
        .time_valid     (time_valid),
        .oldest         (sequencer_oldest),
        .read_done      (sequencer_read_done),
        .imp_valid      (imp_valid),
        .imp_data       (imp_data),
        .imp_ready      (imp_ready)
    );

    // return path across the die to the ingress
    ips_pipe #(.WIDTH(17), .STAGES(2)) u_spine_return (
        .clk (clk),
        .in  ({sequencer_oldest, sequencer_read_done}),
        .out ({oldest, read_done})
    );

    ips_tod_sync u_tod (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .tod_clk     (tod_clk),
        .tod_rst_n   (tod_rst_n),
        .tod_gray    (tod_gray),
        .time_of_day (time_of_day),
        .time_valid  (time_valid)
    );

endmodule

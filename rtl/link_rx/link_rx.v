module link_rx #(
    parameter MIN_EYE        = 16,
    parameter SETTLE         = 10,
    parameter DWELL          = 8,
    parameter RECENTER_LIMIT = 11429
) (
    input         clk,
    input         rst,
    input         power_rst,

    input  [83:0] phy_data,
    output [11:0] phy_slip,
    output [11:0] delay_loadn,
    output [11:0] delay_move,
    output [11:0] delay_direction,
    input  [11:0] delay_cflag,

    input  [31:0] ts_rx,
    input         ts_valid,

    output        entry_valid,
    output [71:0] entry_data,
    input         entry_ready,

    output        aligned,
    output reg    lost,
    output        scanning,
    output [31:0] frames_good,
    output [31:0] headers_bad,
    output [31:0] frames_bad,
    output [31:0] format_errors,
    output [31:0] link_losses,
    output [31:0] overflows
);

    localparam LANES = 12;

    wire        loadn;
    wire        scan_clear;
    wire        dwell;
    wire        tap_end;
    wire        move_scan;
    wire        move_position;
    wire [6:0]  tap;
    wire        last_tap = (tap == 7'd127);
    wire [11:0] tap_ok;
    wire [11:0] center_load;
    wire [6:0]  center_value;
    wire        eye_busy;
    wire        eyes_ok;
    wire        align_clear;
    wire        watch;
    wire        slip_now;
    wire        delay_load;
    wire [1:0]  late_index;
    wire [11:0] locked;
    wire [11:0] exact;
    wire [23:0] index;
    wire [83:0] word;

    wire        word_idle;
    wire        word_agree;
    wire [1:0]  word_index;
    wire        loss;

    // local copies of the rx reset, asserted with it and released one clock later: three for
    // the lanes, one each for the eye tracker, the controller and the framer
    reg [5:0] reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            reset <= 6'b111111;
        else
            reset <= 6'b000000;

    wire reset_eye = reset[3];
    wire reset_align = reset[4];
    wire reset_frame = reset[5];

    // only upward moves are used, and LOADN returns a lane to its base setting
    assign delay_loadn = {LANES{loadn}};
    assign delay_direction = {LANES{1'b0}};

    genvar n;
    generate
        for (n = 0; n < LANES; n = n + 1) begin : g_lane
            link_rx_lane u_lane (
                .clk           (clk),
                .rst           (reset[n / 4]),
                .phy_chunk     (phy_data[7*n +: 7]),
                .delay_cflag   (delay_cflag[n]),
                .delay_move    (delay_move[n]),
                .slip          (phy_slip[n]),
                .scan_clear    (scan_clear),
                .dwell         (dwell),
                .tap_end       (tap_end),
                .tap           (tap),
                .last_tap      (last_tap),
                .move_scan     (move_scan),
                .move_position (move_position),
                .tap_ok        (tap_ok[n]),
                .center_load   (center_load[n]),
                .center_value  (center_value),
                .align_clear   (align_clear),
                .watch         (watch),
                .slip_now      (slip_now),
                .locked        (locked[n]),
                .exact         (exact[n]),
                .index         (index[2*n +: 2]),
                .delay_load    (delay_load),
                .late_index    (late_index),
                .word_chunk    (word[7*n +: 7])
            );
        end
    endgenerate

    link_rx_eye #(
        .LANES   (LANES),
        .MIN_EYE (MIN_EYE)
    ) u_eye (
        .clk          (clk),
        .rst          (reset_eye),
        .tap_end      (tap_end),
        .tap          (tap),
        .lane_ok      (tap_ok),
        .center_load  (center_load),
        .center_value (center_value),
        .eyes_ok      (eyes_ok),
        .busy         (eye_busy)
    );

    link_rx_align #(
        .LANES          (LANES),
        .SETTLE         (SETTLE),
        .DWELL          (DWELL),
        .RECENTER_LIMIT (RECENTER_LIMIT)
    ) u_align (
        .clk           (clk),
        .rst           (reset_align),
        .power_rst     (power_rst),
        .delay_loadn   (loadn),
        .scan_clear    (scan_clear),
        .dwell         (dwell),
        .tap_end       (tap_end),
        .move_scan     (move_scan),
        .move_position (move_position),
        .tap           (tap),
        .eye_busy      (eye_busy),
        .eyes_ok       (eyes_ok),
        .align_clear   (align_clear),
        .watch         (watch),
        .slip_now      (slip_now),
        .lanes_locked  (&locked),
        .lane_exact    (exact),
        .lane_index    (index),
        .delay_load    (delay_load),
        .late_index    (late_index),
        .word_idle     (word_idle),
        .word_agree    (word_agree),
        .word_index    (word_index),
        .loss          (loss),
        .aligned       (aligned),
        .scanning      (scanning)
    );

    link_rx_frame u_frame (
        .clk           (clk),
        .rst           (reset_frame),
        .word          (word),
        .active        (aligned),
        .ts_rx         (ts_rx),
        .ts_valid      (ts_valid),
        .word_idle     (word_idle),
        .word_agree    (word_agree),
        .word_index    (word_index),
        .loss          (loss),
        .entry_valid   (entry_valid),
        .entry_data    (entry_data),
        .entry_ready   (entry_ready),
        .frames_good   (frames_good),
        .headers_bad   (headers_bad),
        .frames_bad    (frames_bad),
        .format_errors (format_errors),
        .link_losses   (link_losses),
        .overflows     (overflows)
    );

    always @(posedge clk or posedge reset_frame) begin
        if (reset_frame)
            lost <= 1'b0;
        else
            lost <= loss;
    end

endmodule

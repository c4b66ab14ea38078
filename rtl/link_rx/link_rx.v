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
    input         entry_open,

    output        aligned,
    output reg    lost,
    output        scanning,
    output [31:0] frames_good,
    output [31:0] headers_bad,
    output [31:0] frames_bad,
    output [31:0] format_errors,
    output [31:0] link_losses,
    output [31:0] overflows,

    input  [11:0]  polarity,
    input          settings_load,
    input          settings_check,
    input  [95:0]  settings_offsets,
    input  [7:0]   settings_number,
    output [31:0]  link_status,
    output [383:0] lane_status,
    output [383:0] prbs_errors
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

    wire [7:0]  width_value;
    wire        target_load;
    wire        cut;
    wire        check_mode;
    wire        move_busy;
    wire        check_clear;
    wire [15:0] scans;
    wire [7:0]  applied;
    wire [83:0] line_chunk;
    wire [11:0] offset_held;
    wire [11:0] prbs_locked;
    wire [11:0] prbs_lock_lost;
    wire [11:0] prbs_inverted;
    wire [11:0] prbs_marker;
    wire [47:0] names;
    wire [11:0] name_valid;
    wire        names_valid;

    // offsets of the next move, zero when the check bit of the load is clear
    reg [95:0] offsets;

    always @(posedge clk) begin
        if (settings_load)
            offsets <= settings_check ? settings_offsets : 96'd0;
    end

    // local copies of the rx reset, asserted with it and released one clock later: three for
    // the lanes, one each for the eye tracker, the controller and the framer, and three for
    // the PRBS checkers
    reg [8:0] reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            reset <= 9'b111111111;
        else
            reset <= 9'b000000000;

    wire reset_eye = reset[3];
    wire reset_align = reset[4];
    wire reset_frame = reset[5];

    // only upward moves are used, and LOADN returns a lane to its base setting
    assign delay_loadn = {LANES{loadn}};
    assign delay_direction = {LANES{1'b0}};

    genvar n;
    generate
        for (n = 0; n < LANES; n = n + 1) begin : g_lane
            wire [6:0] center;
            wire [7:0] width;
            wire       late;
            wire [2:0] slips;

            link_rx_lane u_lane (
                .clk           (clk),
                .rst           (reset[n / 4]),
                .power_rst     (power_rst),
                .phy_chunk     (phy_data[7*n +: 7]),
                .polarity      (polarity[n]),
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
                .width_value   (width_value),
                .target_load   (target_load),
                .offset        (offsets[8*n +: 8]),
                .align_clear   (align_clear),
                .watch         (watch),
                .slip_now      (slip_now),
                .locked        (locked[n]),
                .exact         (exact[n]),
                .index         (index[2*n +: 2]),
                .delay_load    (delay_load),
                .late_index    (late_index),
                .word_chunk    (word[7*n +: 7]),
                .line_chunk    (line_chunk[7*n +: 7]),
                .center        (center),
                .width         (width),
                .late          (late),
                .slips         (slips),
                .offset_held   (offset_held[n])
            );

            // lock is gained and lost only at the centre and outside moves
            link_rx_prbs u_prbs (
                .clk       (clk),
                .rst       (reset[6 + n / 4]),
                .chunk     (line_chunk[7*n +: 7]),
                .enable    (check_mode),
                .clear     (check_clear),
                .hold      (move_busy || offset_held[n]),
                .count     (!move_busy),
                .locked    (prbs_locked[n]),
                .lock_lost (prbs_lock_lost[n]),
                .inverted  (prbs_inverted[n]),
                .errors    (prbs_errors[32*n +: 32]),
                .marker    (prbs_marker[n])
            );

            // a realignment can skip the hunt after a failed confirmation and leave the lanes
            // hunting, so an aligned link also counts as every lane on its boundary
            assign lane_status[32*n +: 32] = {names[4*n +: 4], name_valid[n], prbs_inverted[n],
                                              prbs_lock_lost[n], prbs_locked[n], 2'b00,
                                              locked[n] || aligned, slips, late, width < MIN_EYE,
                                              width, 1'b0, center};
        end
    endgenerate

    link_rx_names u_names (
        .clk         (clk),
        .rst         (reset_align),
        .enable      (check_mode),
        .marker      (prbs_marker),
        .locked      (prbs_locked),
        .names       (names),
        .name_valid  (name_valid),
        .names_valid (names_valid)
    );

    // the move shows one clock late, when its cleared error counts have reached the outputs
    reg move_shown;

    always @(posedge clk or posedge reset_align)
        if (reset_align)
            move_shown <= 1'b0;
        else
            move_shown <= move_busy;

    assign link_status = {applied, 5'd0, names_valid, move_shown, check_mode, scans};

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
        .width_value  (width_value),
        .eyes_ok      (eyes_ok),
        .busy         (eye_busy)
    );

    link_rx_align #(
        .LANES          (LANES),
        .SETTLE         (SETTLE),
        .DWELL          (DWELL),
        .RECENTER_LIMIT (RECENTER_LIMIT)
    ) u_align (
        .clk             (clk),
        .rst             (reset_align),
        .power_rst       (power_rst),
        .delay_loadn     (loadn),
        .scan_clear      (scan_clear),
        .dwell           (dwell),
        .tap_end         (tap_end),
        .move_scan       (move_scan),
        .move_position   (move_position),
        .tap             (tap),
        .eye_busy        (eye_busy),
        .eyes_ok         (eyes_ok),
        .align_clear     (align_clear),
        .watch           (watch),
        .slip_now        (slip_now),
        .lanes_locked    (&locked),
        .lane_exact      (exact),
        .lane_index      (index),
        .delay_load      (delay_load),
        .late_index      (late_index),
        .word_idle       (word_idle),
        .word_agree      (word_agree),
        .word_index      (word_index),
        .loss            (loss),
        .aligned         (aligned),
        .scanning        (scanning),
        .settings_load   (settings_load),
        .settings_check  (settings_check),
        .settings_number (settings_number),
        .target_load     (target_load),
        .cut             (cut),
        .check_mode      (check_mode),
        .move_busy       (move_busy),
        .check_clear     (check_clear),
        .scans           (scans),
        .applied         (applied)
    );

    link_rx_frame u_frame (
        .clk           (clk),
        .rst           (reset_frame),
        .word          (word),
        .active        (aligned),
        .cut           (cut),
        .ts_rx         (ts_rx),
        .ts_valid      (ts_valid),
        .word_idle     (word_idle),
        .word_agree    (word_agree),
        .word_index    (word_index),
        .loss          (loss),
        .entry_valid   (entry_valid),
        .entry_data    (entry_data),
        .entry_ready   (entry_ready),
        .entry_open    (entry_open),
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

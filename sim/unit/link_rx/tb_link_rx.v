`timescale 1ns / 1ps

module tb_link_rx;

`include "params.vh"

    localparam UI_PS        = 1786;
    localparam TAP_PS       = 25;
    localparam EDGE_PS      = 300;
    localparam LAG          = 4;
    localparam RESET_CYCLES = 6;
    localparam STALL_CYCLES = 8;
    localparam TS_LATENCY   = 1;
    localparam FULL_LIMIT   = 4000;
    localparam FAST_LIMIT   = 400;
    localparam MIN_MARGIN   = 500;
    localparam POSITION     = 7;
    localparam LINE_TO_PHY  = 2;
    // the receiver leaves reset one clock after rst, and a deskew, flush and confirmation
    // in progress when the realignment limit runs out finish first
    localparam RELEASE_CLOCKS = 1;
    localparam ATTEMPT_CLOCKS = 64 + 4 + 256;

    localparam [3:0] HEAD = 4'd0, DATA = 4'd1, GOOD = 4'd2, BAD = 4'd3, LOST = 4'd5, ALIVE = 4'd6;
    localparam [3:0] EXACT = 4'd0, GOOD_OP = 4'd1, RESET_OP = 4'd2, CLOSE_OP = 4'd3;

    // the entry bits that each kind defines; the payload of every other kind is undefined
    function [71:0] defined_bits(input [3:0] kind);
        case (kind)
            HEAD:    defined_bits = {4'hf, {33{1'b1}}, 35'd0};
            DATA:    defined_bits = {4'hf, 4'h0, {64{1'b1}}};
            GOOD:    defined_bits = {4'hf, 35'd0, {33{1'b1}}};
            default: defined_bits = {4'hf, 68'd0};
        endcase
    endfunction
    localparam [7:0] POWER = 8'd0, KEPT = 8'd1, RESTART = 8'd2, MOVED = 8'd3, INTERRUPTED = 8'd4,
                     FARTHEST = 8'd5, POLARITY = 8'd6, IN_MODE = 8'd7;
    localparam [3:0] EXIT_KEPT = 4'd1, EXIT_SCAN = 4'd2;
    localparam [7:0] PROBE_CENTRE = 8'd1, PROBE_OFFSETS = 8'd2, PROBE_MOVING = 8'd3,
                     PROBE_INVERTED = 8'd4, PROBE_UNLOCKED = 8'd5;
    localparam MIN_EYE = 16;
    // LOADN high for a clock and low for four, then the targets
    localparam CAPTURE = 6;

    reg clk = 1'b0;
    always #6.25 clk = ~clk;

    reg  [83:0]  stream   [0:NUM_WORDS-1];
    reg  [75:0]  expected [0:NUM_EXPECTED-1];
    reg  [247:0] resets   [0:NUM_RESETS-1];
    reg  [63:0]  closures [0:NUM_CLOSURES-1];

    reg          rst = 1'b1;
    reg          power_rst = 1'b1;
    reg  [83:0]  phy_data = 84'd0;
    reg  [83:0]  phy_pipe = 84'd0;
    reg  [11:0]  delay_cflag = 12'd0;
    reg  [31:0]  ts_rx = 32'd0;
    reg          ts_valid = 1'b1;
    reg          entry_ready = 1'b1;
    reg  [11:0]  polarity = LINE_INVERT;
    reg          settings_load = 1'b0;
    reg          settings_check = 1'b0;
    reg  [95:0]  settings_offsets = 96'd0;
    reg  [7:0]   settings_number = 8'd0;

    wire [11:0]  phy_slip;
    wire [11:0]  delay_loadn;
    wire [11:0]  delay_move;
    wire [11:0]  delay_direction;
    wire         entry_valid;
    wire [71:0]  entry_data;
    wire         aligned;
    wire         lost;
    wire         scanning;
    wire [31:0]  frames_good;
    wire [31:0]  headers_bad;
    wire [31:0]  frames_bad;
    wire [31:0]  format_errors;
    wire [31:0]  link_losses;
    wire [31:0]  overflows;
    wire [31:0]  link_status;
    wire [383:0] lane_status;
    wire [383:0] prbs_errors;

`ifdef PLANT_EYES_RESET
    wire         dut_power_rst = power_rst || rst;
`else
    wire         dut_power_rst = power_rst;
`endif

    // the receive FIFO takes nothing while it is closed
    reg          entry_open = 1'b1;
    wire         fifo_ready = entry_ready && entry_open;

    link_rx dut (
        .clk              (clk),
        .rst              (rst),
        .power_rst        (dut_power_rst),
        .phy_data         (phy_data),
        .phy_slip         (phy_slip),
        .delay_loadn      (delay_loadn),
        .delay_move       (delay_move),
        .delay_direction  (delay_direction),
        .delay_cflag      (delay_cflag),
        .ts_rx            (ts_rx),
        .ts_valid         (ts_valid),
        .entry_valid      (entry_valid),
        .entry_data       (entry_data),
        .entry_ready      (fifo_ready),
        .entry_open       (entry_open),
        .aligned          (aligned),
        .lost             (lost),
        .scanning         (scanning),
        .frames_good      (frames_good),
        .headers_bad      (headers_bad),
        .frames_bad       (frames_bad),
        .format_errors    (format_errors),
        .link_losses      (link_losses),
        .overflows        (overflows),
        .polarity         (polarity),
        .settings_load    (settings_load),
        .settings_check   (settings_check),
        .settings_offsets (settings_offsets),
        .settings_number  (settings_number),
        .link_status      (link_status),
        .lane_status      (lane_status),
        .prbs_errors      (prbs_errors)
    );

    wire [191:0] counters = {frames_good, headers_bad, frames_bad, format_errors, link_losses, overflows};

    // lane model
    integer skew [0:11];
    integer phase [0:11];
    integer tap [0:11];
    integer rotation [0:11];
    reg     direction_held [0:11];
    reg     move_before [0:11];
    reg     slip_before [0:11];
    reg [31:0] noise = 32'h2545f491;

    integer errors = 0;
    integer cycle = 0;
    integer lane;
    integer position;

    // reset schedule
    integer reset_index = 0;
    wire [247:0] reset_line = resets[reset_index < NUM_RESETS ? reset_index : 0];
    wire signed [31:0] reset_word = reset_line[247:216];
    wire [15:0]  reset_cycles = reset_line[215:200];
    wire [7:0]   reset_kind = reset_line[199:192];
    wire [191:0] reset_counters = reset_line[191:0];
    reg          interrupt_armed = 1'b0;
    integer      interrupt_end = -1;

    function integer floor_div(input integer value, input integer divisor);
        begin
            floor_div = value / divisor;
            if (value % divisor != 0 && value < 0)
                floor_div = floor_div - 1;
        end
    endfunction

    function [83:0] word_at(input integer index);
        integer k;
        reg [6:0] pattern;
        begin
            if (index >= 0 && index < NUM_WORDS) begin
                word_at = stream[index];
            end else begin
                k = ((index % 4) + 4) % 4;
                pattern = (k == 0) ? 7'b1110000 : (k == 1) ? 7'b1111000 :
                          (k == 2) ? 7'b1100000 : 7'b1111100;
                word_at = {12{pattern}};
            end
        end
    endfunction

    function idle_word(input [83:0] word);
        idle_word = word == {12{7'b1110000}} || word == {12{7'b1111000}} ||
                    word == {12{7'b1100000}} || word == {12{7'b1111100}};
    endfunction

    // bit b of a lane as it arrives, with the one-bit slips inserted
    function line_bit(input integer lane_number, input integer bit_index);
        integer b;
        integer w;
        reg [83:0] word;
        begin
            b = bit_index;
            if ((lane_number == SLIP0_LANE && b >= 7 * SLIP0_WORD) ||
                (lane_number == SLIP1_LANE && b >= 7 * SLIP1_WORD))
                b = b - 1;
            w = floor_div(b, 7);
            word = word_at(w);
            line_bit = word[7 * lane_number + 6 - (b - 7 * w)];
        end
    endfunction

    function [31:0] next_noise(input [31:0] state);
        reg [31:0] x;
        begin
            x = state ^ (state << 13);
            x = x ^ (x >> 17);
            next_noise = x ^ (x << 5);
        end
    endfunction

    function integer margin_of(input integer lane_number);
        integer offset;
        integer fraction;
        begin
            offset = phase[lane_number] - tap[lane_number] * TAP_PS;
            fraction = offset - UI_PS * floor_div(offset, UI_PS);
            margin_of = (fraction - EDGE_PS < UI_PS - EDGE_PS - fraction) ?
                        fraction - EDGE_PS : UI_PS - EDGE_PS - fraction;
        end
    endfunction

    // widest clean window of the model, {start, width}, the earlier one on a tie
    function [15:0] window_of(input integer lane_number);
        integer scan_tap;
        integer offset_ps;
        integer fraction_ps;
        integer run_first;
        integer run_width;
        integer best_first;
        integer best_width;
        begin
            run_first = 0;
            run_width = 0;
            best_first = 0;
            best_width = 0;
            for (scan_tap = 0; scan_tap < 128; scan_tap = scan_tap + 1) begin
                offset_ps = phase[lane_number] - scan_tap * TAP_PS;
                fraction_ps = offset_ps - UI_PS * floor_div(offset_ps, UI_PS);
                if (fraction_ps >= EDGE_PS && fraction_ps < UI_PS - EDGE_PS) begin
                    if (run_width == 0)
                        run_first = scan_tap;
                    run_width = run_width + 1;
                    if (run_width > best_width) begin
                        best_width = run_width;
                        best_first = run_first;
                    end
                end else begin
                    run_width = 0;
                end
            end
            window_of = {best_first[7:0], best_width[7:0]};
        end
    endfunction

    // the lane samples cleanly and in the same bit as at its centre
    function same_bit(input integer lane_number, input integer centre);
        integer offset_ps;
        begin
            offset_ps = phase[lane_number] - tap[lane_number] * TAP_PS;
            same_bit = margin_of(lane_number) > 0 &&
                       floor_div(offset_ps, UI_PS) ==
                       floor_div(phase[lane_number] - centre * TAP_PS, UI_PS);
        end
    endfunction

    genvar flag_lane;
    generate
        for (flag_lane = 0; flag_lane < 12; flag_lane = flag_lane + 1) begin : g_cflag
            always @(posedge clk)
                delay_cflag[flag_lane] <= direction_held[flag_lane] ? (tap[flag_lane] == 0)
                                                                     : (tap[flag_lane] == 127);
        end
    endgenerate

    initial begin
        $readmemh("words.hex", stream);
        $readmemh("expected.hex", expected);
        $readmemh("resets.hex", resets);
        $readmemh("closures.hex", closures);
        skew[0] = SKEW0;   phase[0] = PHASE0;
        skew[1] = SKEW1;   phase[1] = PHASE1;
        skew[2] = SKEW2;   phase[2] = PHASE2;
        skew[3] = SKEW3;   phase[3] = PHASE3;
        skew[4] = SKEW4;   phase[4] = PHASE4;
        skew[5] = SKEW5;   phase[5] = PHASE5;
        skew[6] = SKEW6;   phase[6] = PHASE6;
        skew[7] = SKEW7;   phase[7] = PHASE7;
        skew[8] = SKEW8;   phase[8] = PHASE8;
        skew[9] = SKEW9;   phase[9] = PHASE9;
        skew[10] = SKEW10; phase[10] = PHASE10;
        skew[11] = SKEW11; phase[11] = PHASE11;
        for (position = 0; position < 12; position = position + 1) begin
            tap[position] = 0;
            rotation[position] = 0;
            direction_held[position] = 1'b0;
            move_before[position] = 1'b0;
            slip_before[position] = 1'b0;
        end
    end

    // line, DELAYF and ALIGNWD models
    integer offset;
    integer shift;
    integer fraction;
    integer base;
    integer b;
    reg     sample;
    reg [83:0] chunks;
    wire signed [31:0] t = cycle - LAG;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        ts_rx <= cycle + 1;
        ts_valid <= !(t + 1 >= TS_LOW_FROM && t + 1 <= TS_LOW_TO);

        // a gearing restart leaves every lane at a new word boundary, at worst six slips
        // from the right one
        if (reset_index < NUM_RESETS && t == reset_word &&
                (reset_kind == RESTART || reset_kind == MOVED || reset_kind == FARTHEST)) begin
            for (lane = 0; lane < 12; lane = lane + 1) begin
                noise = next_noise(noise);
                if (reset_kind == FARTHEST)
                    rotation[lane] = (rotation[lane] + SLIP_STEP) % 7;
                else
                    rotation[lane] = noise[10:0] % 7;
                if (reset_kind == MOVED)
                    phase[lane] = phase[lane] + UI_PS / 2;
            end
        end

        for (lane = 0; lane < 12; lane = lane + 1) begin
            if (!delay_loadn[lane]) begin
                tap[lane] = 0;
            end else begin
                if (delay_move[lane] && !move_before[lane])
                    direction_held[lane] = delay_direction[lane];
                if (!delay_move[lane] && move_before[lane]) begin
                    if (!direction_held[lane] && tap[lane] != 127)
                        tap[lane] = tap[lane] + 1;
                    else if (direction_held[lane] && tap[lane] != 0)
                        tap[lane] = tap[lane] - 1;
                end
            end
            move_before[lane] = delay_move[lane];
            if (phy_slip[lane] && !slip_before[lane])
                rotation[lane] = (rotation[lane] + SLIP_STEP) % 7;
            slip_before[lane] = phy_slip[lane];

            offset = phase[lane] - tap[lane] * TAP_PS;
            shift = floor_div(offset, UI_PS);
            fraction = offset - shift * UI_PS;
            base = 7 * t - skew[lane] - rotation[lane] + shift;
            for (position = 0; position < 7; position = position + 1) begin
                b = base + position;
                noise = next_noise(noise);
                if (fraction < EDGE_PS)
                    sample = noise[7] ? line_bit(lane, b - 1) : line_bit(lane, b);
                else if (fraction >= UI_PS - EDGE_PS)
                    sample = noise[7] ? line_bit(lane, b) : line_bit(lane, b + 1);
                else
                    sample = line_bit(lane, b);
                chunks[7 * lane + 6 - position] = sample ^ LINE_INVERT[lane];
            end
        end
        phy_pipe <= chunks;
        phy_data <= phy_pipe;
    end

    // resets from the schedule, and one more while the lanes are positioned after an
    // interrupted power reset
    always @(posedge clk) begin
        if (cycle == 5) begin
            rst <= 1'b0;
            power_rst <= 1'b0;
        end
        if (reset_index < NUM_RESETS) begin
            if (t == reset_word) begin
                rst <= 1'b1;
                power_rst <= (reset_kind == POWER || reset_kind == INTERRUPTED);
                interrupt_armed <= (reset_kind == INTERRUPTED);
                if (reset_kind == POLARITY)
                    polarity <= polarity & ~LINE_INVERT;
            end
            if (t == reset_word + reset_cycles) begin
                rst <= 1'b0;
                power_rst <= 1'b0;
                reset_index <= reset_index + 1;
            end
        end
        if (interrupt_armed && !rst && dut.u_align.state == POSITION && dut.u_align.tap == 7'd64) begin
            rst <= 1'b1;
            interrupt_armed <= 1'b0;
            interrupt_end <= cycle + RESET_CYCLES;
        end
        if (cycle == interrupt_end)
            rst <= 1'b0;
    end

    // the FIFO closes for a core reset at a line word, or, with bit 31 set, three clocks into
    // the stall that starts when the entry numbered in the other bits is taken. It opens again
    // at a line word.
    integer     close_index = 0;
    integer     hold_fall = -1;
    wire [31:0] close_from = closures[close_index < NUM_CLOSURES ? close_index : 0][63:32];
    wire [31:0] close_to = closures[close_index < NUM_CLOSURES ? close_index : 0][31:0];
    wire        close_held = close_index < NUM_CLOSURES && close_from[31];

    always @(posedge clk)
        if (close_index < NUM_CLOSURES) begin
            if (entry_open && ((!close_held && t == close_from) || (close_held && cycle == hold_fall)))
                entry_open <= 1'b0;
            if (!entry_open && t == close_to) begin
                entry_open <= 1'b1;
                close_index <= close_index + 1;
            end
        end

    // while the eyes are kept, the fabric's centre of each lane is the DELAYF setting
    wire [6:0] kept_center [0:11];
    genvar kept_lane;
    generate
        for (kept_lane = 0; kept_lane < 12; kept_lane = kept_lane + 1) begin : g_kept
            assign kept_center[kept_lane] = dut.g_lane[kept_lane].u_lane.center;
        end
    endgenerate

    // entry checks
    integer expect_index = 0;
    integer closures_seen = 0;
    reg     open_before = 1'b1;
    reg     reopened = 1'b0;
    integer last_data_cycle = 0;
    integer last_alive = -1000;
    integer silent = 0;
    integer stall = 0;
    integer rst_after = 0;
    integer run_start = 0;
    integer run_length = 0;
    integer alignments = 0;
    integer late_lanes;
    integer check_lane;
    reg     frame_open = 1'b0;
    reg     was_aligned = 1'b0;
    reg     full_scan = 1'b0;
    reg     checked_deskew = 1'b0;
    reg [75:0] want;
    reg     was_rst = 1'b1;
    reg     center_reported = 1'b0;
    reg     was_scanning = 1'b0;
    integer release_cycle = 0;
    integer scan_start = 0;
    integer align_from;
    reg [7:0] last_kind = POWER;
    reg     expect_scan = 1'b1;
    reg     forbid_scan = 1'b0;
    reg     await_run = 1'b0;
    integer worst_realign = 0;
    integer fallback_seen = 0;
    integer line_run = 0;
    integer line_start = 0;

    // status registers
    integer slips_seen [0:11];
    reg [11:0] slip_was = 12'd0;
    reg        pulse_was = 1'b0;
    integer scan_pulses = 0;
    integer passes = 0;
    integer centre_now [0:11];
    reg [15:0] window;
    reg [31:0] status;
    reg [7:0]  applied_was = 8'd0;
    integer    moves_seen = 0;
    reg [11:0] locked_seen = 12'd0;

    // link test settings, probes and moves
`ifdef LINK_TEST
    reg  [167:0] settings_list [0:NUM_SETTINGS-1];
    reg  [39:0]  probes [0:NUM_PROBES-1];
    initial begin
        $readmemh("settings.hex", settings_list);
        $readmemh("probes.hex", probes);
    end
`endif
    integer setting_index = 0;
    integer probe_index = 0;
    reg [167:0] setting;
    reg [95:0]  move_offsets;
    reg [95:0]  kept_offsets = 96'd0;
    reg [7:0]   move_number;
    reg [7:0]   kept_number = 8'd0;
    reg         stored = 1'b0;
    reg         mode_known = 1'b0;
    reg         move_pending = 1'b0;
    reg         move_running = 1'b0;
    reg         move_ended = 1'b0;
    reg         move_owed_start = 1'b0;
    reg         model_busy = 1'b0;
    reg         model_shown = 1'b0;
    integer     move_from = 0;
    integer     move_end_at = -10;
    integer     busy_from = 0;
    integer     moves_after_errors = 0;
    reg [2:0]   meets_seen = 3'd0;
    integer     failed_passes = 0;
    integer     pass_idle = 0;
    reg         in_mode = 1'b0;
    integer     mode_from = 0;
    reg         exit_owed = 1'b0;
    reg [3:0]   exit_expect = 4'd0;
    integer     exit_deadline = -1;
    integer     target;
    integer     clean_lanes;
    integer     dirty_lanes;

    integer init_lane;
    initial
        for (init_lane = 0; init_lane < 12; init_lane = init_lane + 1) begin
            slips_seen[init_lane] = 0;
            centre_now[init_lane] = 64;
        end

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("tb_link_rx: cycle %0d: %0s (expected entry %0d, got %h)",
                         cycle, what, expect_index, entry_data);
        end
    endtask

    always @(posedge clk) begin
        rst_after <= rst ? 2 : (rst_after > 0 ? rst_after - 1 : 0);

        // nothing leaves during a reset or in the clock after it, and LOADN stays high
        if ((rst || rst_after == 1) && cycle > 1) begin
            if (entry_valid !== 1'b0 || aligned !== 1'b0 || phy_slip !== 12'd0 ||
                delay_move !== 12'd0 || delay_loadn !== 12'hfff)
                fail("output active in or just after reset");
        end
        if (rst)
            center_reported = 1'b0;
        if (!rst && cycle > 6 && dut.u_align.eyes_kept === 1'b1 && !center_reported) begin
            for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
                if (tap[check_lane] != kept_center[check_lane] && !center_reported) begin
                    $display("tb_link_rx: lane %0d DELAYF tap %0d, kept centre %0d", check_lane,
                             tap[check_lane], kept_center[check_lane]);
                    fail("kept centre differs from the DELAYF setting");
                    center_reported = 1'b1;
                end
            end
        end
        if (!rst && cycle > 6) begin
            if (^{entry_valid, aligned, lost, scanning, phy_slip, delay_loadn, delay_move,
                  delay_direction, counters} === 1'bx)
                fail("unknown control output");
            if (entry_valid && ^(entry_data & defined_bits(entry_data[71:68])) === 1'bx)
                fail("unknown entry");
            if (^{link_status, lane_status, prbs_errors} === 1'bx)
                fail("unknown status output");
        end

        // the power reset gives every lane centre 64 and width 0, and no scan counted
        if (dut_power_rst && cycle > 2) begin
            passes = 0;
            for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
                centre_now[check_lane] = 64;
                status = lane_status[32 * check_lane +: 32];
                if (status[15:0] !== 16'h0040 || status[16] !== 1'b1)
                    fail("lane status after a power reset");
            end
            if (link_status[15:0] !== 16'd0)
                fail("scan count after a power reset");
        end

        // ALIGNWD requests since the rx reset, and scan passes that reached the last tap, as
        // seen at the ports
        for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
            if (rst)
                slips_seen[check_lane] = 0;
            else if (phy_slip[check_lane] && !slip_was[check_lane])
                slips_seen[check_lane] = slips_seen[check_lane] + 1;
            if (rst)
                locked_seen[check_lane] = 1'b0;
            else if (lane_status[32 * check_lane + 21])
                locked_seen[check_lane] = 1'b1;
        end
        slip_was = phy_slip;
        // a pass that saw no IDLE word on the line finds no clean tap, so every lane fails
        // with centre 0 and width 0
        if (delay_loadn !== 12'hfff) begin
            scan_pulses = 0;
            pass_idle = 0;
        end else if (scanning && delay_move === 12'hfff && !pulse_was) begin
            scan_pulses = scan_pulses + 1;
            if (scan_pulses == 127) begin
                passes = passes + 1;
                if (pass_idle == 0)
                    failed_passes = failed_passes + 1;
                for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
                    window = pass_idle == 0 ? 16'd0 : window_of(check_lane);
                    centre_now[check_lane] = window[15:8] + window[7:1];
                end
            end
        end
        if (idle_word(word_at(t)))
            pass_idle = pass_idle + 1;
        pulse_was = (delay_move === 12'hfff);

        // IDLE runs on the line, for the realignment times
        if (t >= 0 && t < NUM_WORDS && stream[t][83:82] == 2'b11) begin
            if (run_length == 0)
                run_start = cycle;
            run_length = run_length + 1;
        end else begin
            run_length = 0;
        end

        // what each reset must lead to
        if (was_rst && !rst) begin
            release_cycle = cycle;
            full_scan = 1'b0;
            if (reset_index > 0 && cycle > interrupt_end + 2)
                last_kind = resets[reset_index - 1][199:192];
            else if (cycle <= interrupt_end + 2)
                last_kind = INTERRUPTED;
            expect_scan = (last_kind == POWER || last_kind == INTERRUPTED || last_kind == MOVED);
            forbid_scan = (last_kind == KEPT || last_kind == RESTART || last_kind == FARTHEST ||
                           last_kind == POLARITY);
            await_run = forbid_scan && last_kind != POLARITY;
            if ((forbid_scan || last_kind == MOVED) && dut.u_align.eyes_kept !== 1'b1)
                fail("eyes not kept through an rx reset");
        end
        was_rst = rst;

        if (scanning && !was_scanning) begin
            scan_start = cycle;
            if (forbid_scan)
                fail("eye scan after an rx reset with kept eyes");
            if (last_kind == MOVED) begin
                fallback_seen = fallback_seen + 1;
                $display("tb_link_rx: fallback scan %0d clocks after the reset", cycle - release_cycle);
                if (cycle - release_cycle < RECENTER_LIMIT + RELEASE_CLOCKS ||
                        cycle - release_cycle > RECENTER_LIMIT + RELEASE_CLOCKS + ATTEMPT_CLOCKS + 8)
                    fail("fallback scan at the wrong time");
            end
        end
        was_scanning = scanning;
        if (scanning)
            full_scan = 1'b1;

        // the first run of 160 IDLE words on the line after a reset with kept eyes must
        // realign the link before it ends
        if (t >= 0 && t < NUM_WORDS && stream[t][83:82] == 2'b11) begin
            if (line_run == 0)
                line_start = cycle;
            line_run = line_run + 1;
        end else begin
            if (await_run && !rst && line_run >= PERIOD_RUN && line_start > release_cycle) begin
                if (!aligned)
                    fail("no realignment within the first IDLE run after an rx reset");
                await_run = 1'b0;
            end
            line_run = 0;
        end

        if (aligned && !was_aligned) begin
            alignments = alignments + 1;
            align_from = run_start;
            if (release_cycle > align_from)
                align_from = release_cycle;
            if (full_scan && scan_start > align_from)
                align_from = scan_start;
            $display("tb_link_rx: aligned at cycle %0d, %0d clocks after the IDLE run began (%0s)",
                     cycle, cycle - align_from, full_scan ? "eye scan" : "realignment");
            if (cycle - align_from > (full_scan ? FULL_LIMIT : FAST_LIMIT))
                fail("alignment too slow");
            if (expect_scan && !full_scan)
                fail("no eye scan after a power reset or a failed realignment");
            if (forbid_scan && cycle - align_from > worst_realign)
                worst_realign = cycle - align_from;
            expect_scan = 1'b0;
            forbid_scan = 1'b0;
            if (full_scan) begin
                for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
                    if (margin_of(check_lane) < MIN_MARGIN) begin
                        $display("tb_link_rx: lane %0d tap %0d margin %0d ps", check_lane,
                                 tap[check_lane], margin_of(check_lane));
                        fail("lane not centred in its eye");
                    end
                end
            end
            if (full_scan) begin
                for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1)
                    $display("tb_link_rx: lane %0d tap %0d rotation %0d margin %0d ps", check_lane,
                             tap[check_lane], rotation[check_lane], margin_of(check_lane));
            end
            // lane status of the aligned link
            for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
                status = lane_status[32 * check_lane +: 32];
                window = window_of(check_lane);
                if (status[21] !== 1'b1)
                    fail("word boundary bit clear on an aligned link");
                if (status[20:18] !== slips_seen[check_lane] % 7) begin
                    $display("tb_link_rx: lane %0d slips %0d, status %0d", check_lane,
                             slips_seen[check_lane], status[20:18]);
                    fail("slip count");
                end
                if (status[6:0] !== tap[check_lane])
                    fail("status centre differs from the DELAYF setting");
                if (full_scan && (status[6:0] !== window[15:8] + window[7:1] ||
                                  status[15:8] !== window[7:0] ||
                                  status[16] !== (window[7:0] < MIN_EYE))) begin
                    $display("tb_link_rx: lane %0d status centre %0d width %0d failed %0d, model window %0d to %0d",
                             check_lane, status[6:0], status[15:8], status[16], window[15:8],
                             window[15:8] + window[7:0] - 1);
                    fail("status window after a scan");
                end
`ifdef LINK_TEST
                if (status[17] !== LATE_MASK[check_lane])
                    fail("status deskew bit");
`else
                if (!checked_deskew && status[17] !== LATE_MASK[check_lane])
                    fail("status deskew bit");
`endif
            end
            if (link_status[15:0] !== passes[15:0]) begin
                $display("tb_link_rx: scans %0d, passes seen %0d", link_status[15:0], passes);
                fail("scan count");
            end

            if (!checked_deskew) begin
                late_lanes = 0;
                if (dut.g_lane[0].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[1].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[2].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[3].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[4].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[5].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[6].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[7].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[8].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[9].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[10].u_lane.late) late_lanes = late_lanes + 1;
                if (dut.g_lane[11].u_lane.late) late_lanes = late_lanes + 1;
                $display("tb_link_rx: %0d lanes delayed by one word", late_lanes);
                if (late_lanes == 0 || late_lanes == 12)
                    fail("deskew not exercised");
                checked_deskew = 1'b1;
            end
            full_scan = 1'b0;
        end
        was_aligned = aligned;

`ifdef LINK_TEST
        // moves run on a fixed schedule: a move starts in the clock after its load, or after
        // the end of the move before, takes the settings of the last load CAPTURE clocks after
        // it starts and ends MOVE_END - MOVE_START clocks after it starts
        if (rst) begin
            applied_was = 8'd0;
            move_pending = 1'b0;
            move_running = 1'b0;
            move_ended = 1'b0;
            model_busy = 1'b0;
            model_shown = 1'b0;
            in_mode = 1'b0;
            exit_owed = 1'b0;
            stored = 1'b0;
            mode_known = 1'b0;
        end else begin
            // outputs of the clock before; the move bit shows one clock after the move is owed
            if (link_status[17] !== model_shown)
                fail("move bit");
            model_shown = model_busy;
            if (!link_status[17])
                busy_from = cycle + 1;
            else if (prbs_errors !== 384'd0) begin
                $display("tb_link_rx: cycle %0d, clock %0d with bit 17 set, lane 0 errors %0d", cycle,
                         cycle - busy_from + 1, prbs_errors[31:0]);
                fail("error count during a move");
            end
            if (stored) begin
                if (link_status[31:24] !== settings_number)
                    fail("settings outside the mode not applied at once");
                stored = 1'b0;
            end else if (move_ended) begin
                // a completed move leaves every lane at its centre plus its offset, limited to
                // the line, and shows the number of the settings it applied
                moves_seen = moves_seen + 1;
                if (link_status[31:24] !== move_number) begin
                    $display("tb_link_rx: settings number %0d after a move, expected %0d",
                             link_status[31:24], move_number);
                    fail("settings number of a move");
                end
                for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
                    target = centre_now[check_lane] + $signed(move_offsets[8 * check_lane +: 8]);
                    target = target < 0 ? 0 : target > 127 ? 127 : target;
                    if (tap[check_lane] != target) begin
                        $display("tb_link_rx: lane %0d DELAYF tap %0d after a move, expected %0d", check_lane,
                                 tap[check_lane], target);
                        fail("DELAYF setting after a move");
                    end
                end
                if (!move_pending && exit_owed) begin
                    // the mode ends with this move, and the receiver realigns or scans
                    in_mode = 1'b0;
                    exit_owed = 1'b0;
                    release_cycle = cycle;
                    full_scan = 1'b0;
                    expect_scan = (exit_expect == EXIT_SCAN);
                    forbid_scan = (exit_expect == EXIT_KEPT);
                end
            end else if (link_status[31:24] !== applied_was) begin
                fail("settings number changed outside the end of a move");
            end
            applied_was = link_status[31:24];
            move_ended = 1'b0;

            // the move schedule of this clock. a move waits while the window tracker makes
            // its last visit of a scan
            if (move_pending && !move_running && !dut.u_align.last_visit) begin
                move_running = 1'b1;
                move_pending = 1'b0;
                move_owed_start = (cycle == move_end_at + 1);
                move_from = cycle;
                if (prbs_errors !== 384'd0)
                    moves_after_errors = moves_after_errors + 1;
            end else if (move_running && cycle == move_from + CAPTURE) begin
                move_offsets = kept_offsets;
                move_number = kept_number;
            end else if (move_running && cycle == move_from + MOVE_END - MOVE_START) begin
                move_running = 1'b0;
                move_ended = 1'b1;
                move_end_at = cycle;
            end
        end
        if (exit_deadline >= 0 && t == exit_deadline) begin
            if (!aligned)
                fail("no realignment after leaving the mode");
            exit_deadline = -1;
        end
        if (in_mode && cycle > mode_from + 2 && aligned)
            fail("aligned in the link test mode");
        if (lost)
            fail("lost pulse in the link test stream");

        if (settings_load) begin
            setting = settings_list[setting_index];
            if (move_running && cycle == move_from)
                meets_seen = meets_seen | (move_owed_start ? 3'b010 : 3'b001);
            if (move_ended)
                meets_seen = meets_seen | 3'b100;
            if (settings_check && !in_mode) begin
                in_mode = 1'b1;
                mode_from = cycle;
            end
            if (!settings_check && in_mode) begin
                exit_owed = 1'b1;
                exit_expect = setting[131:128];
                exit_deadline = setting[127:96];
            end
            kept_offsets = settings_check ? settings_offsets : 96'd0;
            kept_number = settings_number;
            if (!settings_check && !in_mode && !move_pending && !move_running)
                stored = 1'b1;
            else
                move_pending = 1'b1;
            setting_index = setting_index + 1;
            settings_load <= 1'b0;
            mode_known = 1'b1;
        end else if (!rst && mode_known && link_status[16] !== settings_list[setting_index - 1][132]) begin
            fail("mode bit");
        end
        model_busy = move_running || move_pending;

        // a load may follow in the next clock
        if (setting_index < NUM_SETTINGS) begin
            setting = settings_list[setting_index];
            if (t == setting[167:136]) begin
                settings_load <= 1'b1;
                settings_check <= setting[132];
                settings_offsets <= setting[95:0];
                settings_number <= settings_number + 8'd1;
            end
        end

        // checker and naming probes
        if (probe_index < NUM_PROBES && t == probes[probe_index][39:8]) begin
            clean_lanes = 0;
            dirty_lanes = 0;
            for (check_lane = 0; check_lane < 12; check_lane = check_lane + 1) begin
                status = lane_status[32 * check_lane +: 32];
                case (probes[probe_index][7:0])
                    PROBE_CENTRE: begin
                        if (status[26:24] !== 3'b001 || prbs_errors[32 * check_lane +: 32] !== 32'd0)
                            fail("checker not locked without errors at the centre");
                        if (status[27] !== 1'b1 || status[31:28] !== LANE_SOURCE[4 * check_lane +: 4])
                            fail("lane name");
                    end
                    PROBE_MOVING: begin
                        if (prbs_errors[32 * check_lane +: 32] !== 32'd0)
                            fail("error count during a move");
                    end
                    PROBE_OFFSETS: begin
                        $display("tb_link_rx: lane %0d centre %0d tap %0d margin %0d ps, %0d errors",
                                 check_lane, centre_now[check_lane], tap[check_lane],
                                 margin_of(check_lane), prbs_errors[32 * check_lane +: 32]);
                        if (status[26:24] !== 3'b001)
                            fail("checker lock changed away from the centre");
                        if (same_bit(check_lane, centre_now[check_lane])) begin
                            clean_lanes = clean_lanes + 1;
                            if (prbs_errors[32 * check_lane +: 32] !== 32'd0)
                                fail("errors on a lane sampling its own bit cleanly");
                        end else begin
                            dirty_lanes = dirty_lanes + 1;
                            if (prbs_errors[32 * check_lane +: 32] === 32'd0)
                                fail("no errors on a lane moved out of its eye");
                        end
                    end
                    PROBE_UNLOCKED: begin
                        if (locked_seen[check_lane] !== !LINE_INVERT[check_lane])
                            fail("word boundary bit with the polarity bit cleared");
                    end
                    default: begin
                        if (status[26:24] !== (LINE_INVERT[check_lane] ? 3'b100 : 3'b001))
                            fail("inverted flag");
                    end
                endcase
            end
            // probes come where no entry is due, so every entry before them has been seen
            if (expect_index < NUM_EXPECTED && expected[expect_index][75:72] != RESET_OP)
                fail("entries missing before a probe");
            if (probes[probe_index][7:0] == PROBE_CENTRE && link_status[18] !== 1'b1)
                fail("names not valid");
            if (probes[probe_index][7:0] == PROBE_MOVING && link_status[17] !== 1'b1)
                fail("no move running at the probe");
            if (probes[probe_index][7:0] == PROBE_OFFSETS && (clean_lanes == 0 || dirty_lanes == 0))
                fail("offsets probe without lanes of both kinds");
            if (probes[probe_index][7:0] == PROBE_UNLOCKED && aligned)
                fail("aligned with the polarity bit cleared");
            $display("tb_link_rx: probe %0d at cycle %0d, link status %h", probes[probe_index][7:0],
                     cycle, link_status);
            probe_index = probe_index + 1;
        end
`endif

        // the reset drops whatever the frame in progress still owed
        if (reset_index < NUM_RESETS && t == reset_word && counters !== reset_counters) begin
            $display("tb_link_rx: counters %h, expected %h", counters, reset_counters);
            fail("counters before reset");
        end
        if (reset_index < NUM_RESETS && t == reset_word + 1) begin
            while (expect_index < NUM_EXPECTED && expected[expect_index][75:72] != RESET_OP)
                expect_index = expect_index + 1;
            expect_index = expect_index + 1;
            frame_open = 1'b0;
        end

        if (stall > 0) begin
            stall = stall - 1;
            if (stall == 0)
                entry_ready <= 1'b1;
        end

        if (aligned && !rst && stall == 0 && entry_open)
            silent = silent + 1;
        else
            silent = 0;

        // nothing is offered from the clock after the FIFO closes, and the entries not taken
        // before it closed are dropped with the rest of their frame
        if (!open_before && entry_valid)
            fail("entry offered while the FIFO is closed");
        if (!entry_open && open_before) begin
            closures_seen = closures_seen + 1;
            while (expect_index < NUM_EXPECTED && expected[expect_index][75:72] != CLOSE_OP)
                expect_index = expect_index + 1;
            expect_index = expect_index + 1;
            frame_open = 1'b0;
        end
        if (entry_open && !open_before)
            reopened = 1'b1;
        open_before = entry_open;

        if (entry_valid && fifo_ready && !rst) begin
            silent = 0;
            // after the FIFO opens, the first entry starts a frame or is an ALIVE
            if (reopened && entry_data[71:68] != HEAD && entry_data[71:68] != ALIVE)
                fail("first entry after the FIFO opens starts no frame");
            reopened = 1'b0;
            if (entry_data[71:68] == ALIVE) begin
                if (frame_open)
                    fail("ALIVE inside a frame");
                if (cycle - last_alive < 56) begin
                    $display("tb_link_rx: ALIVE %0d clocks after the last", cycle - last_alive);
                    fail("ALIVE too often");
                end
                last_alive = cycle;
            end else if (expect_index >= NUM_EXPECTED) begin
                fail("entry beyond the expected list");
            end else begin
                want = expected[expect_index];
                if (want[75:72] == RESET_OP)
                    fail("entry where a reset was expected");
                else if (want[75:72] == CLOSE_OP)
                    fail("entry where the FIFO closes");
                else if (want[75:72] == GOOD_OP) begin
                    if ({entry_data[71:68], entry_data[32]} !== {want[71:68], want[32]})
                        fail("GOOD entry");
                    else if (last_data_cycle - entry_data[31:0] != TS_LATENCY)
                        fail("GOOD timestamp");
                end else if (((entry_data ^ want[71:0]) & defined_bits(want[71:68])) !== 72'd0) begin
                    fail("entry mismatch");
                end
                if (entry_data[71:68] == HEAD)
                    frame_open = 1'b1;
                if (entry_data[71:68] == GOOD || entry_data[71:68] == BAD || entry_data[71:68] == LOST)
                    frame_open = 1'b0;
                if (entry_data[71:68] == DATA)
                    last_data_cycle = cycle;
                if (expect_index == STALL_AT || (close_held && expect_index == close_from[30:0])) begin
                    stall = STALL_CYCLES;
                    entry_ready <= 1'b0;
                end
                if (close_held && expect_index == close_from[30:0])
                    hold_fall = cycle + 3;
                expect_index = expect_index + 1;
            end
        end
        if (silent > 70) begin
            fail("no entry for too long while aligned");
            silent = 0;
        end

        if (t == NUM_WORDS - 20) begin
            if (expect_index != NUM_EXPECTED)
                fail("entries missing at the end");
            if (counters !== EXPECT_COUNTERS) begin
                $display("tb_link_rx: counters %h, expected %h", counters, EXPECT_COUNTERS);
                fail("counters at the end");
            end
            if (alignments != EXPECT_ALIGNMENTS)
                fail("number of alignments");
            if (closures_seen != EXPECT_CLOSURES || close_index != EXPECT_CLOSURES)
                fail("number of FIFO closures");
`ifdef LINK_TEST
            if (setting_index != NUM_SETTINGS || probe_index != NUM_PROBES)
                fail("settings or probes left over");
            if (moves_seen != NUM_MOVES)
                fail("number of moves");
            if (moves_after_errors == 0)
                fail("no move started with errors counted");
            if (meets_seen != 3'b111)
                fail("loads did not meet the start and end of a move");
            if (failed_passes == 0)
                fail("no scan failed on the pattern");
            $display("tb_link_rx: %0d moves, %0d started with errors counted, %0d scans failed on the pattern",
                     moves_seen, moves_after_errors, failed_passes);
`else
            if (fallback_seen != 1)
                fail("fallback scan not seen");
            if (interrupt_end < 0)
                fail("no reset while the lanes were positioned");
`endif
            $display("tb_link_rx: slowest realignment after an rx reset with kept eyes: %0d clocks after the run reached phy_data",
                     worst_realign - LINE_TO_PHY);
            $display("tb_link_rx: %0d of %0d entries matched, %0d alignments, %0d FIFO closures, %0d errors",
                     expect_index, NUM_EXPECTED, alignments, closures_seen, errors);
            if (errors == 0)
                $display("tb_link_rx: PASS");
            else
                $display("tb_link_rx: FAIL");
            $finish;
        end
    end

endmodule

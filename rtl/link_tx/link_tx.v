module link_tx #(
    parameter [31:0] LATE_LIMIT = 32'd880,
    parameter [12:0] HOLD_LIMIT = 13'd640
) (
    input             clk,
    input             rst,
    input             flush,

    input             fifo_valid,
    input      [83:0] fifo_data,
    output            fifo_ready,

    output reg [83:0] tx_word,
    output reg        start_hold,

    input      [11:0] polarity,
    input             prbs_send,
    input             crc_inject,

    input      [31:0] time_count,
    input             time_valid,
    output reg        latency_valid,
    output reg [31:0] latency,

    output reg [31:0] symbols_out,
    output reg [31:0] blocks_out,
    output reg [31:0] blocks_lost,
    output reg [31:0] entry_errors,
    output reg [31:0] symbols_late,
    output reg [31:0] crcs_corrupted,
    output reg [31:0] symbols_discarded
);

    localparam [3:0] KIND_HEAD         = 4'd1;
    localparam [3:0] KIND_DATA         = 4'd2;
    localparam [3:0] KIND_END          = 4'd3;
    localparam [3:0] KIND_SYMBOL_END   = 4'd4;
    localparam [3:0] KIND_SYMBOL_START = 4'd5;

    localparam [3:0] TYPE_HDR  = 4'b0001;
    localparam [3:0] TYPE_DATA = 4'b0010;
    localparam [3:0] TYPE_FILL = 4'b0011;
    localparam [3:0] TYPE_CRC  = 4'b0100;

    // IDLE runs that a receiver needs: after reset for its eye scan, after every symbol to
    // realign after a reset of its own
    localparam [12:0] IDLES_AFTER_RESET  = 13'd6144;
    localparam [12:0] IDLES_AFTER_SYMBOL = 13'd160;

    function [83:0] idle_word(input [1:0] index);
        case (index)
            2'd0:    idle_word = {12{7'b1110000}};
            2'd1:    idle_word = {12{7'b1111000}};
            2'd2:    idle_word = {12{7'b1100000}};
            default: idle_word = {12{7'b1111100}};
        endcase
    endfunction

    `include "rtl/link_tx/link_tx_prbs_seeds.vh"

    // local copy of the tx reset, asserted with it and released one clock later. it keeps
    // the framer off the synchronizer's net, and no fifo transfer happens in the clock
    // after the release.
    reg reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            reset <= 1'b1;
        else
            reset <= 1'b0;

    // start_hold keeps a symbol whose input is still arriving in the core while a long IDLE
    // run is owed or the test mode is on. Its stamp is not known yet, so the late rule could
    // not judge it here. testing covers the clock in which the mode ends.

    // framer decision
    reg         in_frame;
    reg         resync;
    reg         dropping;
    reg         restart_recent;
    reg   [1:0] idle_index;
    reg  [12:0] idles_owed;
    reg         frame_lost;
    reg         symbol_open;
    reg         testing;

    wire  [3:0] head_kind = fifo_data[83:80];

    wire [15:0] header_crc;
    crc_par #(
        .WIDTH      (16),
        .POLY       (16'h1021),
        .DATA_WIDTH (68)
    ) header_check (
        .crc_in  (16'hffff),
        .data    ({TYPE_HDR, fifo_data[79:16]}),
        .crc_out (header_crc)
    );

    // late rule: the symbol's first HDR can leave once the owed IDLE words are out, and a
    // full 64QAM symbol then needs 2,312 words. a stamp above the count while the count is
    // new was taken before the count restarted, and cannot be judged.
    wire        stamp_valid = fifo_data[32];
    wire        stamp_stale = fifo_data[33];
    wire [31:0] stamp = fifo_data[31:0];
    wire [31:0] stamp_age = time_count + {19'd0, idles_owed} - stamp;
    wire        stamp_unknown = restart_recent && stamp > time_count;
    wire        symbol_late = stamp_stale || (stamp_valid && !stamp_unknown && stamp_age > LATE_LIMIT);

    // the test mode begins only outside a frame and ends at once. in the mode the framer
    // stays in its dropping state, which discards every entry.
    wire        test_next = !reset && prbs_send && (testing || !in_frame);
    wire        enter = test_next && !testing;
    wire        leave = testing && !test_next;
    wire        head_valid = !reset && fifo_valid;

    reg         take;
    reg         send_idle;
    reg         send_header;
    reg         send_data;
    reg         send_crc;
    reg         cut_frame;
    reg         symbol_end;
    reg         symbol_start;
    reg         drop_end;
    reg         discard_start;
    reg         bad_entry;

    always @* begin
        take          = 1'b0;
        send_header   = 1'b0;
        send_data     = 1'b0;
        send_crc      = 1'b0;
        cut_frame     = 1'b0;
        symbol_end    = 1'b0;
        symbol_start  = 1'b0;
        drop_end      = 1'b0;
        discard_start = 1'b0;
        bad_entry     = 1'b0;

        // a core reset empties the fifo, so the frame being sent can never be closed
        if (flush)
            cut_frame = in_frame;
        else if (head_valid && dropping) begin
            take = 1'b1;
            if (head_kind == KIND_SYMBOL_END)
                drop_end = 1'b1;
            else if (head_kind == KIND_SYMBOL_START)
                symbol_start = 1'b1;
        end else if (head_valid) begin
            case (head_kind)
                KIND_HEAD:
                    if (in_frame) begin
                        cut_frame = 1'b1;
                        bad_entry = 1'b1;
                    end else if (idles_owed == 13'd0) begin
                        take        = 1'b1;
                        send_header = 1'b1;
                    end
                KIND_DATA: begin
                    take      = 1'b1;
                    send_data = in_frame;
                    bad_entry = !in_frame && !resync;
                end
                KIND_END: begin
                    take      = 1'b1;
                    send_crc  = in_frame;
                    bad_entry = !in_frame && !resync;
                end
                KIND_SYMBOL_END: begin
                    take       = 1'b1;
                    symbol_end = 1'b1;
                end
                KIND_SYMBOL_START: begin
                    take         = 1'b1;
                    symbol_start = !in_frame;
                    bad_entry    = in_frame;
                end
                default: begin
                    take      = 1'b1;
                    bad_entry = 1'b1;
                end
            endcase
        end

        send_idle = (!in_frame || cut_frame) && !send_header;

        // nothing is taken in the clock in which the test mode begins. the decision of
        // that clock still selects the word, which the pattern then replaces, so that the
        // entry does not lengthen the path to tx_word.
        if (enter) begin
            take         = 1'b0;
            symbol_end   = 1'b0;
            symbol_start = 1'b0;
            drop_end     = 1'b0;
            bad_entry    = 1'b0;
        end

        discard_start = symbol_start && testing;
    end

    wire header_taken = send_header && !enter;
    wire idle_sent = send_idle && !test_next;

    // the late rule's compare comes from carry chains whose delay ABC does not see, so the
    // other terms of the drop state are kept apart and the compare meets them in one LUT
    (* keep *) wire judged = symbol_start && !testing;
    (* keep *) wire dropping_else;

    assign fifo_ready = take;

    // frame check sequence
    // The CRC register runs one word behind tx_word, and the CRC word takes
    // the combined value so that it can follow the last DATA word directly.
    // The register itself starts again at every HDR and needs no reset.
    reg  [31:0] crc_acc;
    reg         word_counted;
    reg         word_first;
    wire [31:0] crc_step;
    wire [31:0] crc_now;

    crc_par #(
        .WIDTH      (32),
        .POLY       (32'h04c11db7),
        .DATA_WIDTH (84)
    ) frame_check (
        .crc_in  (word_first ? 32'hffffffff : crc_acc),
        .data    (tx_word),
        .crc_out (crc_step)
    );

    // tx_word holds the inverted lanes, and the CRC covers the word before inversion. the
    // CRC is linear, so the inversion's own term is added back from a register.
    wire [83:0] polarity_mask;
    wire [31:0] polarity_term;
    reg  [31:0] crc_polarity;

    genvar lane;
    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : g_polarity
            assign polarity_mask[7*lane +: 7] = {7{polarity[lane]}};
        end
    endgenerate

    crc_par #(
        .WIDTH      (32),
        .POLY       (32'h04c11db7),
        .DATA_WIDTH (84)
    ) polarity_check (
        .crc_in  (32'd0),
        .data    (polarity_mask),
        .crc_out (polarity_term)
    );

    assign crc_now = word_counted ? crc_step ^ crc_polarity : crc_acc;

    always @(posedge clk) begin
        crc_polarity <= polarity_term;
        crc_acc      <= crc_now;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            word_counted <= 1'b0;
            word_first   <= 1'b0;
        end else begin
            word_counted <= header_taken || send_data;
            word_first   <= header_taken;
        end

    // test pattern
    // outside the mode the generators hold their seeds, so that the mode always begins
    // with word 0
    reg  [179:0] prbs_state;
    wire  [83:0] pattern;
    genvar       position;

    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : g_generator
            for (position = 0; position < 7; position = position + 1) begin : g_bit
                assign pattern[7*lane + position] = !(prbs_state[15*lane + 7 + position]
                                                      ^ prbs_state[15*lane + 8 + position]);
            end

            always @(posedge clk)
                if (test_next)
                    prbs_state[15*lane +: 15] <= {prbs_state[15*lane +: 8], pattern[7*lane +: 7]};
                else
                    prbs_state[15*lane +: 15] <= PRBS_SEEDS[15*lane +: 15];
        end
    endgenerate

    // crc injection
    reg crc_waiting;
    reg frame_corrupt;

    always @(posedge clk or posedge reset)
        if (reset) begin
            crc_waiting   <= 1'b0;
            frame_corrupt <= 1'b0;
        end else begin
            crc_waiting <= crc_inject || (crc_waiting && !header_taken);
            if (header_taken)
                frame_corrupt <= crc_waiting;
        end

    // word multiplexer
    reg [83:0] word;

    always @* begin
        if (test_next)
            word = pattern;
        else if (send_header)
            word = {TYPE_HDR, fifo_data[79:16], header_crc};
        else if (send_data)
            word = {TYPE_DATA, fifo_data[79:0]};
        else if (send_crc)
            word = {TYPE_CRC, ~crc_now ^ {32{frame_corrupt}}, 48'd0};
        else if (send_idle)
            word = idle_word(idle_index);
        else
            word = {TYPE_FILL, 80'd0};
    end

    // output word
    // The link shows IDLE 0 while in reset, so the rotation resumes at 1.
    always @(posedge clk or posedge reset)
        if (reset) begin
            tx_word        <= idle_word(2'd0);
            start_hold     <= 1'b1;
            in_frame       <= 1'b0;
            resync         <= 1'b1;
            dropping       <= 1'b0;
            restart_recent <= 1'b1;
            idle_index     <= 2'd1;
            idles_owed     <= IDLES_AFTER_RESET;
            frame_lost     <= 1'b0;
            symbol_open    <= 1'b0;
            testing        <= 1'b0;
        end else begin
            tx_word <= word ^ polarity_mask;
            testing <= test_next;
            start_hold <= testing || test_next || idles_owed > HOLD_LIMIT;

            if (idle_sent)
                idle_index <= idle_index + 2'd1;

            // the IDLE word sent with a SYMBOL_END or at the end of the test mode counts
            // towards its run, a FILL does not
            if (leave)
                idles_owed <= IDLES_AFTER_RESET - 13'd1;
            else if (symbol_end && idle_sent && idles_owed < IDLES_AFTER_SYMBOL)
                idles_owed <= IDLES_AFTER_SYMBOL - 13'd1;
            else if (symbol_end && !idle_sent && idles_owed < IDLES_AFTER_SYMBOL)
                idles_owed <= IDLES_AFTER_SYMBOL;
            else if (send_crc && idles_owed == 13'd0)
                idles_owed <= 13'd1;
            else if (idle_sent && idles_owed != 13'd0)
                idles_owed <= idles_owed - 13'd1;

            if (header_taken) begin
                in_frame   <= 1'b1;
                resync     <= 1'b0;
                frame_lost <= fifo_data[60];
            end

            if (send_crc)
                in_frame <= 1'b0;

            if (cut_frame)
                in_frame <= 1'b0;

            if (flush || enter)
                resync <= 1'b1;

            dropping <= judged ? symbol_late : dropping_else;

            if (flush || symbol_end || drop_end)
                symbol_open <= 1'b0;
            else if (symbol_start)
                symbol_open <= 1'b1;

            // the count restarts from zero whenever time_valid falls, and every entry queued
            // before that has left the fifo long before bit 16 of the new count is set
            if (!time_valid)
                restart_recent <= 1'b1;
            else if (time_count[16])
                restart_recent <= 1'b0;
        end

    // a dropped symbol's entries are read and discarded up to its SYMBOL_END, and so are
    // those of a symbol still open when the test mode ends
    assign dropping_else = enter ? 1'b1 :
                           leave && !flush ? discard_start || (symbol_open && !drop_end) :
                           !testing && (flush || drop_end) ? 1'b0 : dropping;

    // latency measurement
    // A count that restarts (time_valid low) makes earlier send times useless,
    // so a symbol is only measured if its last DATA word went out since then.
    reg  [31:0] last_data_time;
    reg         data_sent;
    reg         data_on_wire;
    wire [31:0] data_time = data_on_wire ? time_count : last_data_time;
    wire        data_seen = (data_on_wire || data_sent) && time_valid;

    // a symbol whose last block left before its last input sample gives a negative
    // difference, which is no measurement rather than a huge one
    wire [31:0] difference = data_time - fifo_data[31:0];

    always @(posedge clk) begin
        if (data_on_wire)
            last_data_time <= time_count;
        if (symbol_end)
            latency <= difference;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            data_on_wire  <= 1'b0;
            data_sent     <= 1'b0;
            latency_valid <= 1'b0;
        end else begin
            // tx_word is not decoded, since it may have inverted lanes or the pattern
            data_on_wire  <= send_data;
            latency_valid <= symbol_end && fifo_data[32] && data_seen && !difference[31];

            if (!time_valid || symbol_end || drop_end)
                data_sent <= 1'b0;
            else if (data_on_wire)
                data_sent <= 1'b1;
        end

    // counters. a drop is counted a clock after its decision, which keeps the late rule's
    // arithmetic off the counter's enable. a stale SYMBOL_START with bit 34 set stands for
    // the number of symbols in its low word, which the core passed over without entries.
    reg         dropped;
    reg  [31:0] drop_count;
    wire [31:0] start_count = fifo_data[34] ? fifo_data[31:0] : 32'd1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            symbols_out       <= 32'd0;
            blocks_out        <= 32'd0;
            blocks_lost       <= 32'd0;
            entry_errors      <= 32'd0;
            symbols_late      <= 32'd0;
            crcs_corrupted    <= 32'd0;
            symbols_discarded <= 32'd0;
            dropped           <= 1'b0;
            drop_count        <= 32'd1;
        end else begin
            if (symbol_end)
                symbols_out <= symbols_out + 32'd1;
            if (send_crc)
                blocks_out <= blocks_out + 32'd1;
            if (send_crc && frame_lost)
                blocks_lost <= blocks_lost + 32'd1;
            if (bad_entry)
                entry_errors <= entry_errors + 32'd1;
            dropped <= judged && symbol_late;
            drop_count <= start_count;
            if (dropped)
                symbols_late <= symbols_late + drop_count;
            if (send_crc && frame_corrupt)
                crcs_corrupted <= crcs_corrupted + 32'd1;

            // a symbol already being sent when the mode begins counts at entry, unless the
            // late rule is dropping it
            if (discard_start)
                symbols_discarded <= symbols_discarded + start_count;
            else if (enter && symbol_open && !dropping && !flush)
                symbols_discarded <= symbols_discarded + 32'd1;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (bad_entry)
            $error("link_tx: fifo entry of kind %0d %s", head_kind,
                   head_kind == KIND_HEAD || head_kind == KIND_SYMBOL_START ? "inside a frame" :
                   "outside a frame or unknown");
`endif

endmodule

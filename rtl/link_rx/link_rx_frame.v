module link_rx_frame (
    input             clk,
    input             rst,

    input      [83:0] word,
    input             active,
    input             cut,
    input      [31:0] ts_rx,
    input             ts_valid,

    output reg        word_idle,
    output reg        word_agree,
    output reg [1:0]  word_index,
    output            loss,

    output reg        entry_valid,
    output reg [71:0] entry_data,
    input             entry_ready,
    input             entry_open,

    output reg [31:0] frames_good,
    output reg [31:0] headers_bad,
    output reg [31:0] frames_bad,
    output reg [31:0] format_errors,
    output reg [31:0] link_losses,
    output reg [31:0] overflows
);

    localparam [3:0] HEAD       = 4'd0;
    localparam [3:0] DATA       = 4'd1;
    localparam [3:0] GOOD       = 4'd2;
    localparam [3:0] BAD        = 4'd3;
    localparam [3:0] HEADER_BAD = 4'd4;
    localparam [3:0] LOST       = 4'd5;
    localparam [3:0] ALIVE      = 4'd6;

    // word checks, one clock ahead of the framer
    wire [15:0] header_crc;
    wire [31:0] word_term;
    wire [11:0] header_end = {1'b0, word[65:55]} + {4'd0, word[54:47]};
    reg  [1:0]  lane_index;
    reg         lane_exact;
    reg         lanes_same;
    integer     lane;

    // only HDR and DATA words are used, and their type fields are fed as constants to
    // keep the XOR trees small
    wire        header_type = !word[81];

    crc_par #(.WIDTH(16), .POLY(16'h1021), .DATA_WIDTH(68)) u_header_crc (
        .crc_in  (16'hffff),
        .data    ({4'b0001, word[79:16]}),
        .crc_out (header_crc)
    );

    crc_par #(.WIDTH(32), .POLY(32'h04c11db7), .DATA_WIDTH(84)) u_word_term (
        .crc_in  (32'd0),
        .data    ({2'b00, !header_type, header_type, word[79:0]}),
        .crc_out (word_term)
    );

    always @* begin
        lane_exact = 1'b1;
        lane_index = 2'd0;
        case (word[83:77])
            7'b1110000: lane_index = 2'd0;
            7'b1111000: lane_index = 2'd1;
            7'b1100000: lane_index = 2'd2;
            7'b1111100: lane_index = 2'd3;
            default:    lane_exact = 1'b0;
        endcase
        lanes_same = 1'b1;
        for (lane = 0; lane < 11; lane = lane + 1)
            if (word[7*lane +: 7] != word[83:77])
                lanes_same = 1'b0;
    end

    reg [79:0] held;
    reg        is_header;
    reg        is_data;
    reg        is_check;
    reg        is_invalid;
    reg        fields_ok;
    reg [15:0] header_crc_held;
    reg [31:0] word_term_held;

    always @(posedge clk) begin
        held <= word[79:0];
        header_crc_held <= header_crc;
        word_term_held <= word_term;
        is_header <= (word[83:80] == 4'b0001);
        is_data <= (word[83:80] == 4'b0010);
        is_check <= (word[83:80] == 4'b0100);
        is_invalid <= (word[83:82] != 2'b11) && (word[83:80] > 4'b0100 || word[83:80] == 4'b0000);
        word_idle <= (word[83:82] == 2'b11);
        word_agree <= lanes_same && lane_exact;
        word_index <= lane_index;
        fields_ok <= (word[71:68] <= 4'd13) && !word[47] && (word[54:47] >= 8'd2) &&
                     (word[54:47] <= 8'd128) && (header_end <= 12'd1200);
    end

    // framer
    localparam OUTSIDE = 2'd0;
    localparam BODY    = 2'd1;
    localparam TAIL    = 2'd2;
    localparam SKIP    = 2'd3;

    reg  [1:0]  state;
    reg  [6:0]  remaining;
    reg  [31:0] crc;
    reg  [32:0] stamp;
    reg  [1:0]  last_index;
    reg         dropping;
    reg         close_pending;
    reg         lost_pending;
    reg         alive_pending;
    reg  [5:0]  alive_count;
    reg  [6:0]  error_age0;
    reg  [6:0]  error_age1;
    reg  [6:0]  error_age2;
    reg  [2:0]  error_seen;

    wire        header_good = fields_ok && (header_crc_held == held[15:0]);
    wire        in_frame = (state == BODY) || (state == TAIL);
    wire        idle_bad = word_idle && !(word_agree && word_index == last_index + 2'd1);
    wire        crc_good = ((crc ^ 32'hffffffff) == held[79:48]);
    wire [31:0] crc_carry;

    crc_par #(.WIDTH(32), .POLY(32'h04c11db7), .DATA_WIDTH(84)) u_carry (
        .crc_in  (is_header ? 32'hffffffff : crc),
        .data    (84'd0),
        .crc_out (crc_carry)
    );

    // what the word does to the frame
    reg        close_frame;
    reg        close_checked;
    reg        data_entry;
    reg        open_frame;
    reg        header_reject;
    reg        format_error;
    reg  [1:0] next_state;

    always @* begin
        close_frame = 1'b0;
        close_checked = 1'b0;
        data_entry = 1'b0;
        open_frame = 1'b0;
        header_reject = 1'b0;
        format_error = is_invalid;
        next_state = state;

        case (state)
            // an interrupting header closes the frame and its own frame is skipped
            BODY: begin
                if (is_data) begin
                    data_entry = 1'b1;
                    if (remaining == 7'd1)
                        next_state = TAIL;
                end else if (is_header || is_check || word_idle) begin
                    close_frame = 1'b1;
                    format_error = 1'b1;
                    next_state = is_header ? SKIP : OUTSIDE;
                end
            end
            TAIL: begin
                if (is_check) begin
                    close_frame = 1'b1;
                    close_checked = 1'b1;
                    next_state = OUTSIDE;
                end else if (is_data || is_header || word_idle) begin
                    close_frame = 1'b1;
                    format_error = 1'b1;
                    next_state = word_idle ? OUTSIDE : SKIP;
                end
            end
            SKIP: begin
                if (word_idle)
                    next_state = OUTSIDE;
            end
            default: begin
                if (is_data || is_check)
                    format_error = 1'b1;
                if (is_header) begin
                    open_frame = header_good;
                    header_reject = !header_good;
                    next_state = header_good ? BODY : SKIP;
                end
            end
        endcase
    end

    // four format errors within 64 words
    function [6:0] older(input [6:0] age);
        older = (age == 7'd127) ? age : age + 7'd1;
    endfunction

    wire burst = format_error && error_seen[2] && error_age2 < 7'd63;
    assign loss = active && (is_invalid || idle_bad || burst);

    // the link test mode cuts the link in the clock after it stops being active, so the
    // frame closes and LOST goes out as after a loss, while nothing is counted
    wire lose = loss || cut;

    // one entry a clock at most, and a full FIFO costs the frame in progress. While the
    // FIFO is closed by a core reset nothing is passed or owed to the core.
    wire       room = entry_open && (!entry_valid || entry_ready);
    wire       frame_entry = (active && (data_entry || close_frame)) || (lose && in_frame);
    wire       new_entry = active && !lose && (open_frame || header_reject);
    wire       close_good = close_checked && crc_good;
    wire       overflow = entry_open && !room && ((frame_entry && !dropping) ||
                                    (new_entry && !close_pending && !lost_pending));
    wire       take = room && ((frame_entry && !dropping) ||
                               (new_entry && !close_pending && !lost_pending));
    wire       owed = room && !take && (close_pending || lost_pending);
    wire       alive_push = room && !take && !owed && alive_pending && active && !lose &&
                            !in_frame && !open_frame;

    reg  [3:0] kind;

    always @* begin
        if (lose || close_frame)
            kind = (close_good && !lose) ? GOOD : BAD;
        else if (data_entry)
            kind = DATA;
        else if (open_frame)
            kind = HEAD;
        else
            kind = HEADER_BAD;
    end

    // the IDLE index and the error ages are only read once a confirmed IDLE run or the error
    // history has written them, so they have no reset
    always @(posedge clk) begin
        if (word_idle && word_agree)
            last_index <= word_index;

        if (active && !lose) begin
            if (format_error) begin
                error_age0 <= 7'd0;
                error_age1 <= older(error_age0);
                error_age2 <= older(error_age1);
            end else begin
                error_age0 <= older(error_age0);
                error_age1 <= older(error_age1);
                error_age2 <= older(error_age2);
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            entry_valid <= 1'b0;
            state <= OUTSIDE;
            dropping <= 1'b0;
            close_pending <= 1'b0;
            lost_pending <= 1'b0;
            alive_pending <= 1'b0;
            alive_count <= 6'd0;
            error_seen <= 3'd0;
            frames_good <= 32'd0;
            headers_bad <= 32'd0;
            frames_bad <= 32'd0;
            format_errors <= 32'd0;
            link_losses <= 32'd0;
            overflows <= 32'd0;
        end else begin
            // output register
            if (take || owed || alive_push)
                entry_valid <= 1'b1;
            else if (entry_ready)
                entry_valid <= 1'b0;

            // what is dropped, and what is owed to the core afterwards
            if (frame_entry && (close_frame || lose))
                dropping <= 1'b0;
            if (overflow) begin
                lost_pending <= 1'b1;
                if (frame_entry) begin
                    close_pending <= 1'b1;
                    dropping <= !close_frame && !lose;
                end else begin
                    dropping <= open_frame;
                end
                if (!close_pending && !lost_pending)
                    overflows <= overflows + 32'd1;
            end else if (new_entry) begin
                dropping <= open_frame && (close_pending || lost_pending);
            end
            if (owed) begin
                if (close_pending)
                    close_pending <= 1'b0;
                else
                    lost_pending <= 1'b0;
            end
            if (lose)
                lost_pending <= 1'b1;

            // an entry held for a core in reset is dropped, and so is the rest of its frame
            if (!entry_open) begin
                entry_valid <= 1'b0;
                close_pending <= 1'b0;
                lost_pending <= 1'b0;
                dropping <= open_frame || (in_frame && !close_frame && !lose);
            end

            alive_count <= alive_count + 6'd1;
            if (alive_push || !active || lose || open_frame || in_frame)
                alive_pending <= 1'b0;
            else if (alive_count == 6'd63)
                alive_pending <= 1'b1;

            if (!active || lose) begin
                state <= OUTSIDE;
                error_seen <= 3'd0;
            end else begin
                state <= next_state;
                if (format_error)
                    error_seen <= {error_seen[1:0], 1'b1};
            end

            if (active) begin
                if (close_checked && crc_good)
                    frames_good <= frames_good + 32'd1;
                if (close_checked && !crc_good)
                    frames_bad <= frames_bad + 32'd1;
                if (header_reject && !lose)
                    headers_bad <= headers_bad + 32'd1;
                if (format_error)
                    format_errors <= format_errors + 32'd1;
                if (lose)
                    link_losses <= link_losses + 32'd1;
            end
        end
    end

    // the payload follows the held word alone: only HEAD, DATA and GOOD carry one, and
    // each finds its own fields. no field is cleared, which keeps the entry register off
    // the set and reset inputs and the framer decision out of its data path.
    wire [67:0] payload = {held[79:76], is_header ? held[75:47] : held[63:35], held[34:33],
                           is_data ? held[32:0] : stamp};

    always @(posedge clk) begin
        if (room)
            entry_data <= {take ? kind : owed ? (close_pending ? BAD : LOST) : ALIVE, payload};

        if (active && (is_header || is_data))
            crc <= crc_carry ^ word_term_held;
        if (open_frame)
            remaining <= held[54:48];
        else if (data_entry)
            remaining <= remaining - 7'd1;
        if (data_entry)
            stamp <= {ts_valid, ts_rx};
    end

endmodule

module core_ingest (
    input              clk,
    input              rst,

    input              rx_valid,
    input      [71:0]  rx_data,
    output reg         rx_ready,
    input              rx_reset,
    input      [7:0]   generation,

    output reg         table_apply,
    input              table_staged,
    input      [1:0]   active_bank,
    input      [1:0]   staged_bank,
    input      [27:0]  bank_counts,
    input      [15:0]  bank_layers,

    input      [1:0]   free_first,
    input      [1:0]   free_second,
    input              free_any,
    input              free_two,

    output reg         lost_open,
    output reg [1:0]   lost_d,
    output     [1:0]   lost_bank,
    output reg [7:0]   lost_slot,
    output reg [3:0]   lost_symbol,
    output reg         real_open,
    output reg [1:0]   real_d,
    output     [1:0]   real_bank,
    output reg [7:0]   real_slot,
    output reg [3:0]   real_symbol,

    output reg         good,
    output reg [1:0]   good_d,
    output reg [1:0]   good_layer,
    output reg [6:0]   good_rbs,
    output reg         good_position,
    output reg [40:0]  good_stamp,
    output             layer_start,
    output     [1:0]   layer_d,
    output     [1:0]   layer_layer,
    output             layer_dropped,
    output reg         close,
    output reg [1:0]   close_d,
    output reg         close_normal,

    output             walk_start,
    output             walk_writes,
    output             walk_data_valid,
    output     [63:0]  walk_data,
    input              walk_filled,
    input      [6:0]   walk_rbs,

    output reg         plane_take,
    output reg [3:0]   plane_take_slot,
    input              plane_ok,
    output reg         plane_close,
    output reg [3:0]   plane_close_slot,
    output reg [4:0]   plane_close_jobs,
    input      [3:0]   plane_slot,

    output     [223:0] counters,
    output reg         symbol_dropped,
    output reg         slot_overflow
);

    localparam [3:0] HEAD       = 4'd0;
    localparam [3:0] DATA       = 4'd1;
    localparam [3:0] GOOD       = 4'd2;
    localparam [3:0] BAD        = 4'd3;
    localparam [3:0] HEADER_BAD = 4'd4;
    localparam [3:0] LOST       = 4'd5;

    localparam [1:0] SKIP_RESET = 2'd0;
    localparam [1:0] IDLE       = 2'd1;
    localparam [1:0] OPEN       = 2'd2;
    localparam [1:0] SKIP_DROP  = 2'd3;

    localparam [11:0] SYMBOL_IDS   = 12'd3584;
    localparam [7:0]  QUIET_CLOCKS = 8'd180;

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    always @(posedge clk or posedge reset_local)
        if (reset_local)
            rx_ready <= 1'b0;
        else
            rx_ready <= 1'b1;

    function [11:0] symbol_id(input [7:0] slot, input [3:0] symbol);
        symbol_id = {slot, 4'd0} - {3'd0, slot, 1'b0} + {8'd0, symbol};
    endfunction

    // entry queue. A HEAD takes two clocks and the first HEAD of a layer three, so the
    // queue absorbs the few entries that arrive meanwhile.
    wire        entry_valid;
    wire [3:0]  kind;
    wire [67:0] payload;
    wire        entries_ready;
    reg         head_second;
    reg         stall;
    wire        entry_done = entry_valid && !stall && (kind != HEAD || head_second);

    core_fifo #(.WIDTH(72), .ADDR_WIDTH(3)) entries (
        .clk       (clk),
        .rst       (reset_local),
        .in_valid  (rx_valid && rx_ready),
        .in_ready  (entries_ready),
        .in_data   (rx_data),
        .out_valid (entry_valid),
        .out_data  ({kind, payload}),
        .out_ready (entry_done)
    );

    wire [7:0]  head_slot   = payload[67:60];
    wire [3:0]  head_symbol = payload[59:56];
    wire [1:0]  head_layer  = payload[55:54];
    wire [10:0] head_first  = payload[53:43];
    wire [7:0]  head_count  = payload[42:35];

    wire is_head  = head_second;
    wire is_data  = entry_valid && !stall && kind == DATA;
    wire is_good  = entry_valid && !stall && kind == GOOD;
    wire is_close = entry_valid && !stall && (kind == BAD || kind == HEADER_BAD || kind == LOST);
    wire idle     = !entry_valid && !stall;

    // window state
    reg  [1:0]  mode;
    reg  [1:0]  open_d;
    reg  [7:0]  open_slot;
    reg  [3:0]  open_symbol;
    reg  [6:0]  open_count;
    reg  [3:0]  open_layers;
    reg  [1:0]  expect_layer;
    reg  [10:0] expect_first;
    reg  [10:0] frame_end;
    reg         frame_pending;
    reg  [7:0]  closed_slot;
    reg  [3:0]  closed_symbol;
    reg         expect_valid;
    reg  [7:0]  expect_slot;
    reg  [3:0]  expect_symbol;
    reg         last_valid;
    reg  [7:0]  last_slot;
    reg  [7:0]  quiet;
    reg  [3:0]  layer_plane;
    reg         layer_writes;
    reg  [4:0]  layer_received;
    reg  [4:0]  frame_filled;
    reg  [6:0]  symbol_received;
    reg         symbol_has_drop;

    // first clock of a HEAD: its fields against the window state, which nothing else
    // changes while the HEAD is handled
    reg         frame_next;
    reg         matches_open;
    reg         matches_closed;
    reg         matches_expected;
    reg         first_frame;
    reg         slot_is_last;
    reg         slot_is_expected;
    reg         expected_is_last;
    reg  [11:0] head_id;

    always @(posedge clk) begin
        frame_next <= mode == OPEN && head_slot == open_slot && head_symbol == open_symbol &&
                      head_layer == expect_layer && head_first == expect_first;
        matches_open <= head_slot == open_slot && head_symbol == open_symbol;
        matches_closed <= head_slot == closed_slot && head_symbol == closed_symbol;
        matches_expected <= head_slot == expect_slot && head_symbol == expect_symbol;
        first_frame <= head_layer == 2'd0 && head_first == 11'd0;
        slot_is_last <= head_slot == last_slot;
        slot_is_expected <= head_slot == expect_slot;
        expected_is_last <= expect_slot == last_slot;
        head_id <= symbol_id(head_slot, head_symbol);
    end

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            head_second <= 1'b0;
            stall <= 1'b0;
        end else begin
            head_second <= entry_valid && !stall && kind == HEAD && !head_second;
            stall <= is_head && head_first == 11'd0;
        end

    // second clock of a HEAD: the decision, from the compare bits and the mode alone
    wire        head_close = mode == OPEN && !frame_next;
    wire        head_after_drop = head_close || mode == SKIP_DROP;
    wire        head_closed_match = head_close ? matches_open : matches_closed;
    wire        head_opening = !frame_next && first_frame && !(head_after_drop && head_closed_match);
    wire        head_gap = head_opening && expect_valid && !matches_expected;
    wire        head_lost = head_gap && free_two;
    wire        head_open = head_opening && (head_lost || free_any);
    wire        head_lost_start = head_lost && (!last_valid || !expected_is_last);
    wire        head_real_start = head_opening && (!(last_valid || head_lost) ||
                                                   !(head_lost ? slot_is_expected : slot_is_last));

    wire        head_closes = is_head && head_close;
    reg         counting;
    wire        quiet_closes = idle && !counting && mode == OPEN && (rx_reset || quiet == QUIET_CLOCKS);
    wire        marker_closes = is_close && mode == OPEN;
    wire        closes = head_closes || marker_closes || quiet_closes;
    wire [1:0]  mode_after = closes ? SKIP_DROP : mode;
    wire        opening = is_head && head_opening;
    wire        skipping = is_head && !frame_next && !head_opening;
    wire        gap_seen = is_head && head_gap;
    wire        make_lost = is_head && head_lost;
    wire        refused = opening && !head_open;
    wire        open_real = is_head && head_open;
    wire        lost_slot_start = is_head && head_lost_start;
    wire        real_slot_start = is_head && head_real_start;
    wire        accepted = is_head && (frame_next || head_open);
    wire        good_frame = is_good && mode == OPEN && frame_pending;
    wire        frame_last = frame_end == 11'd1200;
    wire        normal_close = good_frame && frame_last && expect_layer == 2'd3;
    wire [4:0]  frame_total = frame_filled + {4'd0, walk_filled};
    wire        first_frame_of_layer = head_first == 11'd0;

    // the walk is a clock behind the sequencer, so the allocations that a good frame
    // completed are counted in the clock after its GOOD, and its actions follow in the
    // clock after that, together with a normal close
    reg         count_last;
    reg         count_writes;
    reg         count_normal;
    reg  [1:0]  count_d;
    reg  [1:0]  count_layer;
    reg  [40:0] count_stamp;

    always @(posedge clk or posedge reset_local)
        if (reset_local)
            counting <= 1'b0;
        else
            counting <= good_frame;

    always @(posedge clk) begin
        count_last <= frame_last;
        count_writes <= layer_writes;
        count_normal <= normal_close;
        count_d <= open_d;
        count_layer <= expect_layer;
        count_stamp <= {generation, payload[32:0]};
    end

    // actions, made from these registers in the clock after the decision
    wire        layer_wanted;
    reg         act_close;
    reg         act_lost_slot_start;
    reg         act_layer_start;
    reg         act_skip;
    reg         act_refused;
    reg         act_gap;
    reg  [11:0] act_gap_count;

    wire [11:0] expect_id = symbol_id(expect_slot, expect_symbol);
    wire [11:0] gap_raw = head_id - expect_id;

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            act_close <= 1'b0;
            lost_open <= 1'b0;
            real_open <= 1'b0;
            act_layer_start <= 1'b0;
            act_skip <= 1'b0;
            act_refused <= 1'b0;
            act_gap <= 1'b0;
            good <= 1'b0;
            close <= 1'b0;
            table_apply <= 1'b0;
            plane_close <= 1'b0;
            plane_take <= 1'b0;
        end else begin
            act_close <= closes || (counting && count_normal);
            lost_open <= make_lost;
            real_open <= open_real;
            act_layer_start <= accepted && first_frame_of_layer;
            act_skip <= skipping || refused;
            act_refused <= refused;
            act_gap <= gap_seen;
            table_apply <= lost_slot_start || real_slot_start;
            good <= counting;
            close <= closes || (counting && count_normal);
            plane_close <= (closes && layer_writes) || (counting && count_last && count_writes);
            plane_take <= layer_wanted && plane_ok;
        end

    always @(posedge clk) begin
        act_lost_slot_start <= lost_slot_start;
        act_gap_count <= head_id >= expect_id ? gap_raw : gap_raw + SYMBOL_IDS;
        lost_d <= free_first;
        lost_slot <= expect_slot;
        lost_symbol <= expect_symbol;
        real_d <= make_lost ? free_second : free_first;
        real_slot <= head_slot;
        real_symbol <= head_symbol;
        good_d <= count_d;
        good_layer <= count_layer;
        good_rbs <= walk_rbs;
        good_position <= count_writes;
        good_stamp <= count_stamp;
        close_d <= counting ? count_d : open_d;
        close_normal <= counting && count_normal;
        plane_close_slot <= layer_plane;
        plane_take_slot <= plane_slot;
        plane_close_jobs <= counting ? layer_received + frame_total : layer_received;
    end

    // the bank of a new descriptor follows the table applied in the same clock
    wire        applied = table_apply && table_staged;
    assign      lost_bank = (act_lost_slot_start && table_staged) ? staged_bank : active_bank;
    assign      real_bank = applied ? staged_bank : active_bank;
    wire [6:0]  counts [0:3];
    wire [3:0]  layers [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            assign counts[bank] = bank_counts[7*bank +: 7];
            assign layers[bank] = bank_layers[4*bank +: 4];
        end
    endgenerate

    wire [6:0]  lost_count = counts[lost_bank];
    wire [6:0]  real_count = counts[real_bank];
    wire [3:0]  real_layers = layers[real_bank];

    // layer start, in the third clock of the layer's first HEAD. Whether the layer's row
    // is empty is looked up in the second clock for the open symbol and for both banks a
    // new symbol can take, so the third only selects.
    reg        row_open;
    reg        row_staged;
    reg        row_active;

    always @(posedge clk) begin
        row_open <= open_layers[head_layer];
        row_staged <= layers[staged_bank][head_layer];
        row_active <= layers[active_bank][head_layer];
    end

    assign     layer_wanted = act_layer_start && (real_open ? (applied ? row_staged : row_active) : row_open);
    wire       overflow = layer_wanted && !plane_ok;

    assign walk_start = act_layer_start;
    assign walk_writes = layer_wanted && plane_ok;
    assign walk_data_valid = is_data && mode == OPEN && frame_pending;
    assign walk_data = payload[63:0];
    assign layer_start = layer_wanted;
    assign layer_d = open_d;
    assign layer_layer = expect_layer;
    assign layer_dropped = !plane_ok;

    // a close counts a dropped symbol when an allocation was never received
    wire close_drops = act_close && (symbol_has_drop || symbol_received != open_count);
    wire lost_counts = lost_open && lost_count != 7'd0;

    // counter steps, registered so that each counter's adder sees only registers
    reg               step_in;
    reg               step_close_drop;
    reg               step_lost_drop;
    reg               step_lost;
    reg        [13:0] step_missing;
    reg               step_skip;
    reg               step_overflow;
    reg               step_applied;

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            step_in <= 1'b0;
            step_close_drop <= 1'b0;
            step_lost_drop <= 1'b0;
            step_lost <= 1'b0;
            step_missing <= 14'd0;
            step_skip <= 1'b0;
            step_overflow <= 1'b0;
            step_applied <= 1'b0;
        end else begin
            step_in <= real_open;
            step_close_drop <= close_drops;
            step_lost_drop <= lost_counts;
            step_lost <= lost_open;
            step_missing <= (act_gap ? {2'd0, act_gap_count} - {13'd0, lost_open} : 14'd0) +
                            {13'd0, act_refused};
            step_skip <= act_skip;
            step_overflow <= overflow;
            step_applied <= applied;
        end

    // counters
    reg [31:0] symbols_in;
    reg [31:0] symbols_dropped;
    reg [31:0] symbols_lost;
    reg [31:0] symbols_missing;
    reg [31:0] frames_skipped;
    reg [31:0] slot_overflows;
    reg [31:0] tables_applied;

    assign counters = {tables_applied, slot_overflows, frames_skipped, symbols_missing,
                       symbols_lost, symbols_dropped, symbols_in};

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            symbol_dropped <= 1'b0;
            slot_overflow <= 1'b0;
            symbols_in <= 32'd0;
            symbols_dropped <= 32'd0;
            symbols_lost <= 32'd0;
            symbols_missing <= 32'd0;
            frames_skipped <= 32'd0;
            slot_overflows <= 32'd0;
            tables_applied <= 32'd0;
        end else begin
            symbol_dropped <= step_close_drop || step_lost_drop;
            slot_overflow <= step_overflow;
            if (step_in)
                symbols_in <= symbols_in + 32'd1;
            if (step_close_drop || step_lost_drop)
                symbols_dropped <= symbols_dropped + {31'd0, step_close_drop} + {31'd0, step_lost_drop};
            if (step_lost)
                symbols_lost <= symbols_lost + 32'd1;
            symbols_missing <= symbols_missing + {{18{step_missing[13]}}, step_missing};
            if (step_skip)
                frames_skipped <= frames_skipped + 32'd1;
            if (step_overflow)
                slot_overflows <= slot_overflows + 32'd1;
            if (step_applied)
                tables_applied <= tables_applied + 32'd1;
        end

    // window state, updated by each decision
    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            mode <= SKIP_RESET;
            frame_pending <= 1'b0;
            expect_valid <= 1'b0;
            last_valid <= 1'b0;
            quiet <= 8'd0;
            layer_writes <= 1'b0;
            frame_filled <= 5'd0;
        end else begin
            // timer of the open window, restarted by every entry
            if (entry_valid || mode != OPEN)
                quiet <= 8'd0;
            else if (quiet != QUIET_CLOCKS)
                quiet <= quiet + 8'd1;

            // allocations completed in the frame, counted as they fill
            if (counting || closes || accepted)
                frame_filled <= 5'd0;
            else if (walk_filled)
                frame_filled <= frame_filled + 5'd1;

            if (good_frame) begin
                frame_pending <= 1'b0;
                if (frame_last) begin
                    expect_layer <= expect_layer + 2'd1;
                    expect_first <= 11'd0;
                    layer_writes <= 1'b0;
                end else
                    expect_first <= frame_end;
            end

            if (closes) begin
                closed_slot <= open_slot;
                closed_symbol <= open_symbol;
                frame_pending <= 1'b0;
                layer_writes <= 1'b0;
            end

            mode <= normal_close ? IDLE : mode_after;

            if (opening) begin
                expect_valid <= 1'b1;
                expect_slot <= (head_symbol == 4'd13) ? head_slot + 8'd1 : head_slot;
                expect_symbol <= (head_symbol == 4'd13) ? 4'd0 : head_symbol + 4'd1;
                last_valid <= 1'b1;
                last_slot <= head_slot;
                if (refused) begin
                    mode <= SKIP_DROP;
                    closed_slot <= head_slot;
                    closed_symbol <= head_symbol;
                end
            end

            if (open_real) begin
                mode <= OPEN;
                open_d <= make_lost ? free_second : free_first;
                open_slot <= head_slot;
                open_symbol <= head_symbol;
            end

            if (accepted) begin
                frame_pending <= 1'b1;
                frame_end <= head_first + {3'd0, head_count};
                expect_layer <= head_layer;
                expect_first <= head_first;
            end

            if (act_layer_start) begin
                layer_plane <= plane_slot;
                layer_writes <= layer_wanted && plane_ok;
            end
        end

    // receive counts of the open symbol and its layer
    always @(posedge clk) begin
        if (counting) begin
            symbol_received <= symbol_received + {2'd0, frame_total};
            layer_received <= layer_received + frame_total;
        end
        if (act_layer_start)
            layer_received <= 5'd0;
        if (real_open) begin
            open_count <= real_count;
            open_layers <= real_layers;
            symbol_received <= 7'd0;
            symbol_has_drop <= 1'b0;
        end
        if (overflow)
            symbol_has_drop <= 1'b1;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!reset_local && rx_valid && rx_ready && !entries_ready) begin
            $display("%m: receive entry queue full at %0t", $time);
            $fatal(1);
        end
`endif

endmodule

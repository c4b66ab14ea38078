module core_pack (
    input             clk,
    input             rst,

    input             cmd_valid,
    output            cmd_ready,
    input      [2:0]  cmd_kind,
    input      [63:0] cmd_data,

    input      [1:0]  rd_valid,
    input      [35:0] rd_even0,
    input      [35:0] rd_odd0,
    input      [35:0] rd_even1,
    input      [35:0] rd_odd1,
    output reg        rd_allow,

    input             tx_reset,
    input      [7:0]  generation,
    input      [7:0]  tx_generation,

    output            tx_valid,
    output     [83:0] tx_data,
    input             tx_ready
);

    localparam [2:0] CMD_HEAD         = 3'd0;
    localparam [2:0] CMD_READ         = 3'd1;
    localparam [2:0] CMD_ZERO         = 3'd2;
    localparam [2:0] CMD_END          = 3'd3;
    localparam [2:0] CMD_SYMBOL_END   = 3'd4;
    localparam [2:0] CMD_SYMBOL_START = 3'd5;

    localparam [3:0] FIFO_HEAD         = 4'd1;
    localparam [3:0] FIFO_DATA         = 4'd2;
    localparam [3:0] FIFO_END          = 4'd3;
    localparam [3:0] FIFO_SYMBOL_END   = 4'd4;
    localparam [3:0] FIFO_SYMBOL_START = 4'd5;

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    // commands
    wire        head_valid;
    wire [2:0]  head_kind;
    wire [63:0] head_data;
    wire        head_pop;

    core_fifo #(.WIDTH(67), .ADDR_WIDTH(3)) commands (
        .clk       (clk),
        .rst       (reset_local),
        .in_valid  (cmd_valid),
        .in_ready  (cmd_ready),
        .in_data   ({cmd_kind, cmd_data}),
        .out_valid (head_valid),
        .out_data  ({head_kind, head_data}),
        .out_ready (head_pop)
    );

    // pair queue: two interleaved banks take the one or two pairs of a clock
    reg  [71:0] pair_bank0 [0:15];
    reg  [71:0] pair_bank1 [0:15];
    reg  [5:0]  pair_write;
    reg  [5:0]  pair_read;
    reg  [5:0]  pair_count;
    reg         pair_valid;
    reg  [71:0] pair;
    wire        pair_take;

    wire        write_two = rd_valid[1];
    wire        write_any = rd_valid[0];
    wire [71:0] pair0 = {rd_even0, rd_odd0};
    wire [71:0] pair1 = {rd_even1, rd_odd1};
    wire [4:0]  bank0_slot = pair_write[5:1] + pair_write[0];
    wire [4:0]  bank1_slot = pair_write[5:1];

    always @(posedge clk) begin
        if (write_any && (!pair_write[0] || write_two))
            pair_bank0[bank0_slot[3:0]] <= pair_write[0] ? pair1 : pair0;
        if (write_any && (pair_write[0] || write_two))
            pair_bank1[bank1_slot[3:0]] <= pair_write[0] ? pair0 : pair1;
    end

    wire        pair_stored = pair_count != 6'd0;
    wire        pair_refill = (!pair_valid || pair_take) && pair_stored;
    wire [1:0]  pair_in = write_two ? 2'd2 : write_any ? 2'd1 : 2'd0;
    wire [5:0]  pair_count_next = pair_count + pair_in - pair_refill;

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            pair_write <= 6'd0;
            pair_read <= 6'd0;
            pair_count <= 6'd0;
            pair_valid <= 1'b0;
            rd_allow <= 1'b0;
        end else begin
            pair_write <= pair_write + pair_in;
            if (pair_refill)
                pair_read <= pair_read + 6'd1;
            pair_count <= pair_count_next;
            if (!pair_valid || pair_take)
                pair_valid <= pair_stored;
            // the allow follows the count of the clock before, which can be two pairs
            // short, and five clocks of grants are still on their way when it falls
            rd_allow <= pair_count <= 6'd18;
        end

    always @(posedge clk)
        if (pair_refill)
            pair <= pair_read[0] ? pair_bank1[pair_read[4:1]] : pair_bank0[pair_read[4:1]];

    // ring of 26 LLR slots, two words of 13, written a pair of slots at a time. The
    // decisions below use flags registered from the fill, and the words leave into a
    // queue of two whose room is registered, so no decision waits for tx_ready.
    reg  [5:0]  slot [0:25];
    reg  [3:0]  write_pair;
    reg         read_half;
    reg  [4:0]  fill;
    reg         word_ready;
    reg         fill_empty;
    reg         fits;
    reg         out_room;
    reg         discard;
    reg         in_symbol;

    // command in progress: a READ counts pairs and a ZERO counts LLRs, 12 a clock and the
    // rest in its last clock. A command carries whether its count takes one append and the
    // size of its first append, as 1, 2 or 3 for 4, 8 or 12 LLRs; later sizes are
    // registered.
    reg  [12:0] remaining;
    reg         started;
    reg         remaining_last;
    reg  [1:0]  remaining_size;
    wire        run_kind = head_valid && (head_kind == CMD_READ || head_kind == CMD_ZERO);
    wire        run_read = head_kind == CMD_READ;
    wire [1:0]  run_modulation = head_data[14:13];
    wire        run_last = started ? remaining_last : head_data[15];
    wire [1:0]  run_size = started ? remaining_size : head_data[17:16];
    wire [12:0] run_left = started ? remaining : head_data[12:0];

    // a ring holding more than 14 LLRs has a word ready, so a room of 12 is enough for
    // every append and the size stays out of the decision
    wire        out_free = out_room || discard;
    wire        emit_full = out_free && word_ready;
    wire        at_end = head_valid && head_kind == CMD_END;
    wire        flush = out_free && !word_ready && at_end && !fill_empty;
    wire        emit_data = emit_full || flush;
    wire        append = run_kind && (!run_read || pair_valid) && (emit_full || fits);
    wire        emit_end = out_free && !word_ready && at_end && fill_empty;
    wire        emit_head = out_free && !emit_full && head_valid && head_kind == CMD_HEAD;
    wire        emit_symbol = out_free && !emit_full && head_valid && head_kind == CMD_SYMBOL_END;
    wire        emit_start = out_free && !emit_full && head_valid && head_kind == CMD_SYMBOL_START;
    wire        block_end = flush || emit_end;

    assign pair_take = append && run_read;
    assign head_pop = emit_end || emit_head || emit_symbol || emit_start || (append && run_last);

    // LLR pairs of the pair in link order, even sample first: group g of the six holds
    // bits 71-12g of the pair for g < 3 and bits 35-12(g-3) for the odd sample. Every block
    // starts at slot 0 and appends an even number of LLRs, so writes start on even slots.
    wire [11:0] group [0:5];

    assign group[0] = pair[71:60];
    assign group[1] = pair[59:48];
    assign group[2] = pair[47:36];
    assign group[3] = pair[35:24];
    assign group[4] = pair[23:12];
    assign group[5] = pair[11:0];

    // group that the pair of slots at a given offset takes for each modulation, as tables
    // so that no comparator lands in the data path
    function [5:0] group_select(input [1:0] modulation, input [3:0] offset);
        case ({modulation, offset})
            {2'd2, 4'd0}: group_select = 6'b000001;
            {2'd2, 4'd1}: group_select = 6'b000010;
            {2'd2, 4'd2}: group_select = 6'b000100;
            {2'd2, 4'd3}: group_select = 6'b001000;
            {2'd2, 4'd4}: group_select = 6'b010000;
            {2'd2, 4'd5}: group_select = 6'b100000;
            {2'd1, 4'd0}: group_select = 6'b000001;
            {2'd1, 4'd1}: group_select = 6'b000010;
            {2'd1, 4'd2}: group_select = 6'b001000;
            {2'd1, 4'd3}: group_select = 6'b010000;
            {2'd0, 4'd0}: group_select = 6'b000001;
            {2'd0, 4'd1}: group_select = 6'b001000;
            default:      group_select = 6'b000000;
        endcase
    endfunction

    // slot pairs that an append of 2, 4 or 6 pairs covers from the write position
    function covers(input [1:0] size, input [3:0] offset);
        case (offset)
            4'd0, 4'd1: covers = size != 2'd0;
            4'd2, 4'd3: covers = size[1];
            4'd4, 4'd5: covers = size == 2'd3;
            default:    covers = 1'b0;
        endcase
    endfunction

    // offset of each slot pair from the write position, as logic of the position alone
    function [3:0] rotation(input integer position, input [3:0] start);
        integer k;
        begin
            rotation = 4'd0;
            for (k = 0; k < 13; k = k + 1)
                if (start == k)
                    rotation = (position + 13 - k) % 13;
        end
    endfunction

    reg  [3:0]  offset [0:12];
    reg  [12:0] slot_write;
    integer     position;
    integer     slot_index;

    always @*
        for (position = 0; position < 13; position = position + 1) begin
            offset[position] = rotation(position, write_pair);
            slot_write[position] = append && covers(run_size, offset[position]);
        end

    reg  [11:0] slot_data [0:12];
    reg  [5:0]  chosen;
    integer     data_index;
    integer     source;

    always @*
        for (data_index = 0; data_index < 13; data_index = data_index + 1) begin
            chosen = run_read ? group_select(run_modulation, offset[data_index]) : 6'd0;
            slot_data[data_index] = 12'd0;
            for (source = 0; source < 6; source = source + 1)
                if (chosen[source])
                    slot_data[data_index] = slot_data[data_index] | group[source];
        end

    always @(posedge clk)
        for (slot_index = 0; slot_index < 13; slot_index = slot_index + 1)
            if (slot_write[slot_index]) begin
                slot[2*slot_index]     <= slot_data[slot_index][11:6];
                slot[2*slot_index + 1] <= slot_data[slot_index][5:0];
            end

    // slots of a block's last word that hold LLRs, below the fill
    function [12:0] filled_slots(input [4:0] value);
        case (value)
            5'd0:    filled_slots = 13'h0000;
            5'd1:    filled_slots = 13'h0001;
            5'd2:    filled_slots = 13'h0003;
            5'd3:    filled_slots = 13'h0007;
            5'd4:    filled_slots = 13'h000f;
            5'd5:    filled_slots = 13'h001f;
            5'd6:    filled_slots = 13'h003f;
            5'd7:    filled_slots = 13'h007f;
            5'd8:    filled_slots = 13'h00ff;
            5'd9:    filled_slots = 13'h01ff;
            5'd10:   filled_slots = 13'h03ff;
            5'd11:   filled_slots = 13'h07ff;
            5'd12:   filled_slots = 13'h0fff;
            default: filled_slots = 13'h1fff;
        endcase
    endfunction

    wire [12:0] kept = word_ready ? 13'h1fff : filled_slots(fill);
    reg  [77:0] word;
    integer     word_index;

    always @*
        for (word_index = 0; word_index < 13; word_index = word_index + 1)
            word[77 - 6*word_index -: 6] = !kept[word_index] ? 6'd0 :
                                           read_half ? slot[13 + word_index] : slot[word_index];

    // fill and its flags for the next clock, formed for each outcome and then selected
    wire [4:0]  fill_kept = fill;
    wire [4:0]  fill_sent = fill - 5'd13;
    wire [4:0]  fill_added = fill + {1'b0, run_size, 2'b00};
    wire [4:0]  fill_both = fill_sent + {1'b0, run_size, 2'b00};
    wire [4:0]  fill_next = block_end ? 5'd0 :
                            append ? (emit_full ? fill_both : fill_added) :
                            emit_full ? fill_sent : fill_kept;

    // ready (13 or more), empty and room for 12 (14 or less), as a table so that no
    // comparator follows the adders
    function [2:0] flags(input [4:0] value);
        case (value)
            5'd0:                 flags = 3'b011;
            5'd13, 5'd14:         flags = 3'b101;
            5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12:
                                  flags = 3'b001;
            default:              flags = 3'b100;
        endcase
    endfunction

    wire [2:0]  flags_next = block_end ? 3'b011 :
                             append ? (emit_full ? flags(fill_both) : flags(fill_added)) :
                             emit_full ? flags(fill_sent) : flags(fill_kept);
    wire [4:0]  write_added = {1'b0, write_pair} + {2'd0, run_size, 1'b0};
    wire [3:0]  write_wrapped = (write_added >= 5'd13) ? write_added[3:0] - 4'd13 : write_added[3:0];

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            write_pair <= 4'd0;
            read_half <= 1'b0;
            fill <= 5'd0;
            word_ready <= 1'b0;
            fill_empty <= 1'b1;
            fits <= 1'b1;
            started <= 1'b0;
        end else begin
            if (block_end)
                read_half <= 1'b0;
            else if (emit_data)
                read_half <= !read_half;
            if (block_end)
                write_pair <= 4'd0;
            else if (append)
                write_pair <= write_wrapped;
            fill <= fill_next;
            {word_ready, fill_empty, fits} <= flags_next;
            if (append)
                started <= !run_last;
        end

    wire [12:0] zero_after = run_left - 13'd12;

    always @(posedge clk)
        if (append) begin
            remaining <= run_read ? run_left - 13'd1 : zero_after;
            remaining_last <= run_read ? run_left == 13'd2 : run_left <= 13'd24;
            remaining_size <= run_read ? run_size : (run_left <= 13'd24) ? zero_after[3:2] : 2'd3;
        end

    // output queue of two entries. A stamp is good while no rx or tx reset has risen
    // since it was taken, and a symbol is stale once a tx reset has risen since the
    // generation that the readout gave. A tx reset empties the queue, so that no entry
    // from before it reaches the restarted transmitter.
    wire        stamp_good = head_data[32] && head_data[40:33] == generation;
    wire        stale = head_data[49] || head_data[48:41] != tx_generation;
    wire        push = emit_data || emit_end || emit_head || emit_symbol || emit_start;
    reg  [83:0] entry;
    reg  [83:0] queue_data [0:1];
    reg  [1:0]  queue_valid;
    wire        dropping = discard || tx_reset;
    wire        pop = queue_valid[0] && tx_ready;

    assign tx_valid = queue_valid[0];
    assign tx_data = queue_data[0];

    // the entry is chosen from registers alone; the emit conditions only decide the push
    always @*
        if (word_ready || (at_end && !fill_empty))
            entry = {FIFO_DATA, word, 2'b00};
        else
            case (head_kind)
                CMD_HEAD:       entry = {FIFO_HEAD, head_data, 16'd0};
                CMD_END:        entry = {FIFO_END, 80'd0};
                CMD_SYMBOL_END: entry = {FIFO_SYMBOL_END, 47'd0, stamp_good, head_data[31:0]};
                default:        entry = {FIFO_SYMBOL_START, 45'd0, head_data[50], stale, stamp_good,
                                         head_data[31:0]};
            endcase

    wire [1:0] queue_next;

    assign queue_next[0] = !dropping && (pop ? queue_valid[1] || push : queue_valid[0] || push);
    assign queue_next[1] = !dropping && (pop ? queue_valid[1] && push :
                                               queue_valid[0] && (queue_valid[1] || push));

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            queue_valid <= 2'b00;
            out_room <= 1'b1;
            discard <= 1'b0;
            in_symbol <= 1'b0;
        end else begin
            if (emit_symbol)
                discard <= 1'b0;
            else if (tx_reset && in_symbol)
                discard <= 1'b1;
            if (emit_start)
                in_symbol <= 1'b1;
            else if (emit_symbol)
                in_symbol <= 1'b0;
            queue_valid <= queue_next;
            out_room <= !queue_next[1];
        end

    always @(posedge clk) begin
        if (pop)
            queue_data[0] <= (push && !queue_valid[1]) ? entry : queue_data[1];
        else if (push && !queue_valid[0])
            queue_data[0] <= entry;
        if (push && (pop ? queue_valid[1] : queue_valid[0]))
            queue_data[1] <= entry;
    end

endmodule

module core_readout (
    input              clk,
    input              rst,

    input      [7:0]   order,
    input      [2:0]   tail,
    input      [3:0]   window,
    input      [3:0]   normal,
    input      [7:0]   banks,
    input      [31:0]  slots,
    input      [15:0]  symbols,
    input      [111:0] received,
    input      [15:0]  dropped,
    input      [163:0] stamps,
    input      [31:0]  close_generations,
    input      [3:0]   closed_stale,
    input      [7:0]   tx_generation,
    input              hold_all,
    input              hold_open,
    output reg         output_set,
    output reg [1:0]   output_d,

    input      [3:0]   last_valid,
    input      [27:0]  last_job,
    input              live_valid,
    input      [8:0]   live_tag,
    input      [9:0]   live_pairs,

    output     [1:0]   union_address,
    input      [23:0]  union_row,
    output     [3:0]   row_address,
    input      [23:0]  row,
    output     [8:0]   record_address,
    input      [31:0]  record,

    output reg         rq_valid,
    input              rq_ready,
    output reg [4:0]   rq_slot,
    output reg [6:0]   rq_first_rb,
    output reg [9:0]   rq_end_k,
    output reg [9:0]   rq_progress,
    input      [1:0]   rd_valid,
    input              rd_last,

    output reg         cmd_valid,
    input              cmd_ready,
    output reg [2:0]   cmd_kind,
    output reg [63:0]  cmd_data
);

`include "core_header.vh"
`include "core_lowest.vh"

    localparam [2:0] CMD_HEAD         = 3'd0;
    localparam [2:0] CMD_READ         = 3'd1;
    localparam [2:0] CMD_ZERO         = 3'd2;
    localparam [2:0] CMD_END          = 3'd3;
    localparam [2:0] CMD_SYMBOL_END   = 3'd4;
    localparam [2:0] CMD_SYMBOL_START = 3'd5;

    localparam [3:0] S_IDLE   = 4'd0;
    localparam [3:0] S_START  = 4'd1;
    localparam [3:0] S_NEXT   = 4'd2;
    localparam [3:0] S_FETCH  = 4'd3;
    localparam [3:0] S_STATE  = 4'd4;
    localparam [3:0] S_HEAD   = 4'd5;
    localparam [3:0] S_ALLOC  = 4'd6;
    localparam [3:0] S_END    = 4'd7;
    localparam [3:0] S_FINISH = 4'd8;
    localparam [3:0] S_DRAIN  = 4'd9;
    localparam [3:0] S_SETTLE = 4'd10;
    localparam [3:0] S_NOTICE = 4'd11;
    localparam [3:0] S_NOTICE_END = 4'd12;

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    // next layer of a mask at or above a layer, 4 for none
    function [2:0] layer_from(input [3:0] mask, input [2:0] from);
        integer index;
        begin
            layer_from = 3'd4;
            for (index = 3; index >= 0; index = index - 1)
                if (mask[index] && index >= from)
                    layer_from = index[2:0];
        end
    endfunction

    reg  [3:0]  phase;
    reg  [2:0]  pointer;
    reg  [1:0]  d;
    reg  [4:0]  user;
    reg  [23:0] users_left;
    reg  [1:0]  bank;

    // descriptor fields by descriptor
    wire [27:0] received_of [0:3];
    wire [40:0] stamp_of [0:3];
    wire [6:0]  last_job_of [0:3];

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : fields
            assign received_of[index] = received[28*index +: 28];
            assign stamp_of[index] = stamps[41*index +: 41];
            assign last_job_of[index] = last_job[7*index +: 7];
        end
    endgenerate

    // descriptor registers of the symbol, one clock old
    reg  [27:0] view_received;
    reg  [3:0]  view_dropped;
    reg         view_window;
    reg         view_last_valid;
    reg  [6:0]  view_last_job;

    always @(posedge clk) begin
        view_received <= received_of[d];
        view_dropped <= dropped[4*d +: 4];
        view_window <= window[d];
        view_last_valid <= last_valid[d];
        view_last_job <= last_job_of[d];
    end

    // records and rows of the user's layers, one layer a clock. A record is registered as
    // it leaves the table copy and its fields are formed in the clock after.
    reg  [2:0]  fetch;
    reg  [1:0]  fetched_layer;
    reg         fetched_present;
    reg         fetched;
    reg  [31:0] record_q;
    reg  [1:0]  record_layer;
    reg         record_present;
    reg         record_valid;
    reg  [3:0]  present;
    reg  [6:0]  end_rb [0:3];
    reg  [6:0]  first_rb [0:3];
    reg  [9:0]  pairs [0:3];
    reg  [12:0] zero_llrs [0:3];
    reg  [1:0]  zero_size [0:3];
    reg         zero_single [0:3];
    reg  [11:0] block_pairs;
    reg  [1:0]  modulation;

    assign union_address = bank;
    assign row_address = {bank, fetch[1:0]};
    assign record_address = {bank, fetch[1:0], user};

    wire [6:0]  record_end = record_q[31:25];
    wire [6:0]  record_rbs = record_q[24:18];
    wire [1:0]  record_modulation = record_q[17:16];
    wire [9:0]  record_pairs = {1'b0, record_rbs, 2'b00} + {2'd0, record_rbs, 1'b0};
    // an allocation gives 24, 48 or 72 zero LLRs per RB, so a ZERO is never a single append
    wire [12:0] record_pairs_24 = {1'b0, record_rbs, 5'd0} - {3'd0, record_rbs, 3'd0};
    wire [12:0] record_zeros = (record_modulation == 2'd0) ? record_pairs_24 :
                               (record_modulation == 2'd1) ? {record_pairs_24[11:0], 1'b0} :
                               {record_pairs_24[11:0], 1'b0} + record_pairs_24;

    // allocation states from the descriptor registers, registered
    reg  [3:0] state_received;
    reg  [3:0] state_dropped;
    integer    layer;

    always @(posedge clk)
        for (layer = 0; layer < 4; layer = layer + 1) begin
            state_received[layer] <= !view_dropped[layer] &&
                                     end_rb[layer] <= view_received[7*layer +: 7];
            state_dropped[layer] <= view_dropped[layer] ||
                                    (end_rb[layer] > view_received[7*layer +: 7] && !view_window);
        end

    wire        all_final = ((state_received | state_dropped) & present) == present;
    reg  [3:0]  lost_layers;
    reg  [1:0]  alloc_layer;
    reg         cmd_sent;
    reg         rq_sent;
    wire        cmd_free = !cmd_valid || cmd_ready;
    wire [1:0]  pair_size = (modulation == 2'd2) ? 2'd3 : (modulation == 2'd1) ? 2'd2 : 2'd1;
    wire        rq_taken = rq_valid && rq_ready;
    wire [2:0]  next_layer = layer_from(present, {1'b0, alloc_layer} + 3'd1);
    wire [40:0] stamp = stamp_of[d];
    wire        stamp_valid = normal[d] && stamp[32];

    // a symbol that is stale at its start is passed over without an entry of its own: its
    // allocations are waited for until written, and nothing is read. The symbols passed
    // are counted, and one stale SYMBOL_START carries the count to the framer once the
    // output link is out of reset.
    reg  [3:0]  stale_of;
    reg  [3:0]  window_seen;
    reg  [7:0]  generation_seen;
    reg         passing;
    reg  [31:0] passed;
    reg         passed_any;
    wire        written = view_last_valid && {alloc_layer, user} <= view_last_job;
    integer     stale_d;

    // the stale bits are a clock old, so a start waits while the window or the
    // generation that they were formed from has just changed
    always @(posedge clk) begin
        for (stale_d = 0; stale_d < 4; stale_d = stale_d + 1)
            stale_of[stale_d] <= !window[stale_d] && (closed_stale[stale_d] ||
                                 close_generations[8*stale_d +: 8] != tx_generation);
        window_seen <= window;
        generation_seen <= tx_generation;
    end

    wire        settled = window[d] == window_seen[d] && tx_generation == generation_seen;

    // requests outstanding, and the allocation whose writes rq_progress follows
    reg  [2:0]  outstanding;
    reg         tracking;
    reg  [6:0]  tracked;
    reg  [9:0]  tracked_pairs;
    wire        request_ends = rd_valid != 2'b00 && rd_last;
    wire        covered = view_last_valid && tracked <= view_last_job;
    wire        live_match = live_valid && live_tag == {d, tracked};

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            phase <= S_IDLE;
            pointer <= 3'd0;
            fetch <= 3'd4;
            fetched <= 1'b0;
            fetched_present <= 1'b0;
            record_valid <= 1'b0;
            rq_valid <= 1'b0;
            cmd_valid <= 1'b0;
            output_set <= 1'b0;
            outstanding <= 3'd0;
            tracking <= 1'b0;
            rq_progress <= 10'd0;
            passing <= 1'b0;
            passed <= 32'd0;
            passed_any <= 1'b0;
        end else begin
            output_set <= 1'b0;
            if (cmd_ready)
                cmd_valid <= 1'b0;
            if (rq_taken)
                rq_valid <= 1'b0;

            // records arrive one clock after their address
            fetched <= fetch != 3'd4;
            fetched_present <= fetch != 3'd4 && row[user];
            fetched_layer <= fetch[1:0];
            record_valid <= fetched;
            if (fetch != 3'd4)
                fetch <= fetch + 3'd1;

            // progress of the request taken last
            outstanding <= outstanding + {2'd0, rq_taken} - {2'd0, request_ends};
            if (rq_taken) begin
                tracking <= 1'b1;
                tracked <= {alloc_layer, user};
                tracked_pairs <= pairs[alloc_layer];
                rq_progress <= 10'd0;
            end else if (tracking)
                rq_progress <= covered ? tracked_pairs : live_match ? live_pairs : 10'd0;

            case (phase)
                S_IDLE:
                    if (passed_any && !hold_all)
                        phase <= S_NOTICE;
                    else if (pointer != tail) begin
                        d <= order[2*pointer[1:0] +: 2];
                        bank <= banks[2*order[2*pointer[1:0] +: 2] +: 2];
                        phase <= S_START;
                    end

                // a stale symbol is passed over at once. A symbol still being received
                // starts only once the output link can send it in time, and one that starts
                // here is marked stale by core_pack only if a tx reset rises before the
                // entry. The decision takes the window from its register, which equals it
                // once settled.
                S_START: begin
                    users_left <= union_row;
                    if (!settled)
                        phase <= S_START;
                    else if (stale_of[d]) begin
                        passing <= 1'b1;
                        passed <= passed + 32'd1;
                        passed_any <= 1'b1;
                        phase <= S_NEXT;
                    end else if (passed_any && !hold_all)
                        phase <= S_IDLE;
                    else if (cmd_free && !hold_all && !(hold_open && window_seen[d])) begin
                        passing <= 1'b0;
                        cmd_valid <= 1'b1;
                        cmd_kind <= CMD_SYMBOL_START;
                        cmd_data <= {14'd0, 1'b0,
                                     window[d] ? tx_generation : close_generations[8*d +: 8],
                                     stamp[40:33], stamp_valid, stamp[31:0]};
                        phase <= S_NEXT;
                    end
                end

                S_NEXT:
                    if (users_left != 24'd0) begin
                        user <= lowest_user(users_left);
                        users_left <= users_left & (users_left - 24'd1);
                        fetch <= 3'd0;
                        phase <= S_FETCH;
                    end else
                        phase <= S_FINISH;

                S_FETCH:
                    if (record_valid && record_layer == 2'd3)
                        phase <= S_SETTLE;

                // the states are registered from the records written in the clock before
                S_SETTLE:
                    phase <= S_STATE;

                // the block starts once every allocation of the user is final
                S_STATE:
                    if (all_final) begin
                        lost_layers <= state_dropped & present;
                        phase <= S_HEAD;
                    end

                S_HEAD:
                    if (passing || cmd_free) begin
                        if (!passing) begin
                            cmd_valid <= 1'b1;
                            cmd_kind <= CMD_HEAD;
                            cmd_data <= header_body(slots[8*d +: 8], symbols[4*d +: 4], user,
                                                    modulation, present, lost_layers, block_pairs);
                        end
                        alloc_layer <= layer_from(present, 3'd0);
                        cmd_sent <= 1'b0;
                        rq_sent <= 1'b0;
                        phase <= S_ALLOC;
                    end

                // a dropped allocation gives zeros; a received one is read behind its writes
                S_ALLOC:
                    if (passing) begin
                        if (lost_layers[alloc_layer] || written) begin
                            if (next_layer == 3'd4)
                                phase <= S_END;
                            else
                                alloc_layer <= next_layer[1:0];
                        end
                    end else if (lost_layers[alloc_layer]) begin
                        if (cmd_free) begin
                            cmd_valid <= 1'b1;
                            cmd_kind <= CMD_ZERO;
                            cmd_data <= {46'd0, zero_size[alloc_layer], zero_single[alloc_layer],
                                         2'd0, zero_llrs[alloc_layer]};
                            if (next_layer == 3'd4)
                                phase <= S_END;
                            else
                                alloc_layer <= next_layer[1:0];
                        end
                    end else begin
                        if (!cmd_sent && cmd_free) begin
                            cmd_valid <= 1'b1;
                            cmd_kind <= CMD_READ;
                            cmd_data <= {46'd0, pair_size, pairs[alloc_layer] == 10'd1, modulation,
                                         3'd0, pairs[alloc_layer]};
                            cmd_sent <= 1'b1;
                        end
                        if (!rq_sent && !rq_valid) begin
                            rq_valid <= 1'b1;
                            rq_slot <= {1'b0, d, alloc_layer};
                            rq_first_rb <= first_rb[alloc_layer];
                            rq_end_k <= pairs[alloc_layer] - 10'd1;
                        end
                        if (rq_taken)
                            rq_sent <= 1'b1;
                        if ((cmd_sent || cmd_free) && (rq_sent || rq_taken)) begin
                            cmd_sent <= 1'b0;
                            rq_sent <= 1'b0;
                            if (next_layer == 3'd4)
                                phase <= S_END;
                            else
                                alloc_layer <= next_layer[1:0];
                        end
                    end

                S_END:
                    if (passing || cmd_free) begin
                        if (!passing) begin
                            cmd_valid <= 1'b1;
                            cmd_kind <= CMD_END;
                            cmd_data <= 64'd0;
                        end
                        phase <= S_NEXT;
                    end

                // the stamp is final once the window has closed
                S_FINISH:
                    if ((passing || cmd_free) && !view_window) begin
                        if (!passing) begin
                            cmd_valid <= 1'b1;
                            cmd_kind <= CMD_SYMBOL_END;
                            cmd_data <= {23'd0, stamp[40:33], stamp_valid, stamp[31:0]};
                        end
                        phase <= S_DRAIN;
                    end

                // the count of symbols passed, as a stale SYMBOL_START that the framer
                // counts and drops up to the SYMBOL_END behind it. The SYMBOL_END always
                // follows, because core_pack discards up to a SYMBOL_END once a tx reset
                // meets an entry it has begun.
                S_NOTICE:
                    if (hold_all)
                        phase <= S_IDLE;
                    else if (cmd_free) begin
                        cmd_valid <= 1'b1;
                        cmd_kind <= CMD_SYMBOL_START;
                        cmd_data <= {13'd0, 2'b11, tx_generation, 9'd0, passed};
                        passed <= 32'd0;
                        passed_any <= 1'b0;
                        phase <= S_NOTICE_END;
                    end

                S_NOTICE_END:
                    if (cmd_free) begin
                        cmd_valid <= 1'b1;
                        cmd_kind <= CMD_SYMBOL_END;
                        cmd_data <= 64'd0;
                        phase <= S_IDLE;
                    end

                // every request of the symbol read
                default:
                    if (outstanding == 3'd0 && !rq_valid) begin
                        output_set <= 1'b1;
                        output_d <= d;
                        tracking <= 1'b0;
                        pointer <= pointer + 3'd1;
                        phase <= S_IDLE;
                    end
            endcase
        end

`ifndef SYNTHESIS
    // the start of a symbol still being received, for the check in meagre_top
    wire starting_open = !reset_local && phase == S_START && cmd_free && !hold_all && !hold_open &&
                         window[d] && settled && !passed_any;
`endif

    always @(posedge clk) begin
        record_q <= record;
        record_layer <= fetched_layer;
        record_present <= fetched_present;
        if (record_valid) begin
            present[record_layer] <= record_present;
            end_rb[record_layer] <= record_end;
            first_rb[record_layer] <= record_end - record_rbs;
            pairs[record_layer] <= record_pairs;
            zero_llrs[record_layer] <= record_zeros;
            zero_single[record_layer] <= record_rbs == 7'd0;
            zero_size[record_layer] <= (record_rbs == 7'd0) ? 2'd0 : 2'd3;
            if (record_present) begin
                modulation <= record_modulation;
                block_pairs <= block_pairs + {2'd0, record_pairs};
            end
        end
        if (phase == S_NEXT) begin
            present <= 4'd0;
            block_pairs <= 12'd0;
        end
    end

endmodule

`timescale 1ns/1ps

module tb_commit;

    // clocks
    reg ctrl_clk = 1'b0;
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_clk = 1'b0;

    always #10 ctrl_clk = ~ctrl_clk;
    always #5.555 core_clk = ~core_clk;
    always #6.25 rx_clk = ~rx_clk;
    always #6.243 tx_clk = ~tx_clk;

    // reset generator model
    reg  reset_pin = 1'b1;
    reg  core_reset_source = 1'b0;
    reg  ctrl_reset_source = 1'b0;
    wire rx_soft_reset;
    wire core_soft_reset;
    wire tx_soft_reset;
    wire ctrl_soft_reset;

    wire rx_reset_in = reset_pin || rx_soft_reset;
    wire core_reset_in = reset_pin || core_reset_source || core_soft_reset;
    wire tx_reset_in = reset_pin || tx_soft_reset;
    wire ctrl_reset_in = reset_pin || ctrl_reset_source || ctrl_soft_reset;

    reg [1:0] rx_reset_flops;
    reg [1:0] core_reset_flops;
    reg [1:0] tx_reset_flops;
    reg [1:0] ctrl_reset_flops;

    always @(posedge rx_clk or posedge rx_reset_in)
        if (rx_reset_in) rx_reset_flops <= 2'b11; else rx_reset_flops <= {rx_reset_flops[0], 1'b0};
    always @(posedge core_clk or posedge core_reset_in)
        if (core_reset_in) core_reset_flops <= 2'b11; else core_reset_flops <= {core_reset_flops[0], 1'b0};
    always @(posedge tx_clk or posedge tx_reset_in)
        if (tx_reset_in) tx_reset_flops <= 2'b11; else tx_reset_flops <= {tx_reset_flops[0], 1'b0};
    always @(posedge ctrl_clk or posedge ctrl_reset_in)
        if (ctrl_reset_in) ctrl_reset_flops <= 2'b11; else ctrl_reset_flops <= {ctrl_reset_flops[0], 1'b0};

    wire rx_rst = rx_reset_flops[1];
    wire core_rst = core_reset_flops[1];
    wire tx_rst = tx_reset_flops[1];
    wire ctrl_rst = ctrl_reset_flops[1];

    // register port
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;
    wire        spi_miso_oe;
    wire        irq_n;

    wire        table_commit;
    wire        table_done;
    wire [6:0]  table_entry;
    wire [63:0] table_data;

    regs dut (
        .ctrl_clk            (ctrl_clk),
        .ctrl_rst            (ctrl_rst),
        .rx_clk              (rx_clk),
        .rx_rst              (rx_rst),
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .tx_clk              (tx_clk),
        .tx_rst              (tx_rst),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .spi_miso_oe         (spi_miso_oe),
        .irq_n               (irq_n),
        .rx_soft_reset       (rx_soft_reset),
        .core_soft_reset     (core_soft_reset),
        .tx_soft_reset       (tx_soft_reset),
        .ctrl_soft_reset     (ctrl_soft_reset),
        .rx_clock_present    (1'b1),
        .rx_aligned          (1'b1),
        .rx_link_lost        (1'b0),
        .rx_frame_bad        (1'b0),
        .rx_counters         (160'd0),
        .core_symbol_dropped (1'b0),
        .core_slot_overflow  (1'b0),
        .core_counters       (224'd0),
        .table_commit        (table_commit),
        .table_done          (table_done),
        .table_entry         (table_entry),
        .table_data          (table_data),
        .tx_counters         (128'd0),
        .tx_latency_valid    (1'b0),
        .tx_latency          (32'd0)
    );

    // core table
    reg         apply_random = 1'b0;
    reg         apply_shot = 1'b0;
    reg         apply_after_reset = 1'b0;
    // the core makes slot starts only out of reset
    wire        apply = (apply_random || apply_shot || apply_after_reset) && !core_rst;
    wire        staged;
    wire [1:0]  active_bank;
    wire [1:0]  staged_bank;
    wire [27:0] bank_counts;
    wire [15:0] bank_layers;
    wire [9:0]  start_data;
    wire [23:0] pack_row;
    wire [23:0] read_row;
    wire [23:0] read_union;
    wire [31:0] pack_record;
    wire [31:0] read_record;

    core_table tables (
        .clk                 (core_clk),
        .table_commit        (table_commit),
        .table_entry         (table_entry),
        .table_data          (table_data),
        .table_done          (table_done),
        .apply               (apply),
        .staged              (staged),
        .active_bank         (active_bank),
        .staged_bank         (staged_bank),
        .bank_counts         (bank_counts),
        .bank_layers         (bank_layers),
        .banks_held          (4'd0),
        .start_address       (9'd0),
        .start_data          (start_data),
        .pack_row_address    (4'd0),
        .pack_row            (pack_row),
        .pack_record_enable  (1'b0),
        .pack_record_address (9'd0),
        .pack_record         (pack_record),
        .read_row_address    (4'd0),
        .read_row            (read_row),
        .read_union_address  (2'd0),
        .read_union          (read_union),
        .read_record_address (9'd0),
        .read_record         (read_record)
    );

    // random numbers, the same in every simulator
    reg [31:0] host_state;
    reg [31:0] slot_state;

    function [31:0] xorshift(input [31:0] value);
        reg [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift = x;
        end
    endfunction

    function integer pick(input integer range);
        begin
            host_state = xorshift(host_state);
            pick = host_state % range;
        end
    endfunction

    // named checks
    localparam CHECK_STAGING    = 0;
    localparam CHECK_WITHDRAWAL = 1;
    localparam CHECK_APPLIED    = 2;
    localparam CHECK_REQUEST    = 3;
    localparam CHECK_READS      = 4;
    localparam CHECK_OUTCOME    = 5;
    localparam CHECK_CORE_RESET = 6;
    localparam CHECK_UNKNOWN    = 7;
    localparam CHECK_COUNT      = 8;

    integer evaluated [0:CHECK_COUNT-1];
    integer failed [0:CHECK_COUNT-1];
    integer errors = 0;
    integer check_index;

    function [8*40-1:0] check_name(input integer index);
        case (index)
            CHECK_STAGING:    check_name = "one staging and one apply per request";
            CHECK_WITHDRAWAL: check_name = "late withdrawal not acknowledged";
            CHECK_APPLIED:    check_name = "acknowledge of an applied copy";
            CHECK_REQUEST:    check_name = "request only while pending";
            CHECK_READS:      check_name = "reads while requested";
            CHECK_OUTCOME:    check_name = "commit outcome";
            CHECK_CORE_RESET: check_name = "commit kept through a core reset";
            default:          check_name = "no unknown output";
        endcase
    endfunction

    initial
        for (check_index = 0; check_index < CHECK_COUNT; check_index = check_index + 1) begin
            evaluated[check_index] = 0;
            failed[check_index] = 0;
        end

    task judge(input integer index, input good, input [8*72-1:0] what);
        begin
            evaluated[index] = evaluated[index] + 1;
            if (!good) begin
                failed[index] = failed[index] + 1;
                errors = errors + 1;
                if (failed[index] <= 5)
                    $display("FAIL %0.3f ns: %0s: %0s", $realtime, check_name(index), what);
                if ($test$plusargs("stop_on_fail"))
                    $fatal(1, "FAIL tb_commit: stopped at the first error");
            end
        end
    endtask

    // shadow table: entry i of a layer holds user i at RB 4i, so any set of valid entries
    // passes the rules, and each commit flips one entry to change the count
    reg     entry_valid [0:95];
    integer table_count = 0;
    integer entry_index;

    initial
        for (entry_index = 0; entry_index < 96; entry_index = entry_index + 1)
            entry_valid[entry_index] = 1'b0;

    function [31:0] entry_word(input integer index, input valid);
        reg [4:0] user;
        reg [6:0] first;
        reg [6:0] size;
        reg [1:0] modulation;
        begin
            user = index % 24;
            first = 4 * (index % 24);
            size = 1 + (index % 24 + index / 24) % 4;
            modulation = (index % 24) % 3;
            entry_word = {valid, 2'b00, user, 1'b0, first, 1'b0, size, 6'd0, modulation};
        end
    endfunction

    // spi host, mode 0 at 25 MHz, one word per write
    task spi_write(input [15:0] address, input [31:0] value);
        reg [55:0] frame;
        integer    bit_index;
        begin
            frame = {8'h02, address, value};
            spi_cs_n = 1'b0;
            #40;
            for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_mosi = frame[bit_index];
                #20 spi_sck = 1'b1;
                #20 spi_sck = 1'b0;
            end
            #40 spi_cs_n = 1'b1;
            #100;
        end
    endtask

    // commit bookkeeping
    integer commits = 0;
    integer committed_count = 0;
    integer cancelled = 0;
    integer completed = 0;
    integer commits_in_core_reset = 0;
    reg     commit_live = 1'b0;

    // slot starts: random ones unless the host holds them, one aimed by the host, and one in
    // each of the two clocks after a core reset, as the first symbol after it starts a slot
    reg apply_hold = 1'b0;
    reg core_rst_1 = 1'b1;
    reg core_rst_2 = 1'b1;
    integer starts_after_reset = 0;

    always @(negedge core_clk) begin
        slot_state = xorshift(slot_state);
        apply_random = !apply_hold && slot_state[3:0] == 4'd0;
        apply_after_reset = !core_rst && (core_rst_1 || core_rst_2) && !reset_pin;
        if (apply_after_reset)
            starts_after_reset = starts_after_reset + 1;
        core_rst_2 = core_rst_1;
        core_rst_1 = core_rst;
    end

    // requests as numbered at the ctrl end, each raised once by an accepted commit and
    // lowered by its acknowledge or by a ctrl reset
    localparam REQUESTS = 4096;

    integer  request_id = 0;
    reg      request_live [0:REQUESTS-1];
    reg      request_withdrawn [0:REQUESTS-1];
    integer  request_applies [0:REQUESTS-1];
    reg      request_acknowledged [0:REQUESTS-1];
    realtime request_fall_time = 0;
    integer  request_index;

    initial
        for (request_index = 0; request_index < REQUESTS; request_index = request_index + 1) begin
            request_live[request_index] = 1'b0;
            request_withdrawn[request_index] = 1'b0;
            request_applies[request_index] = 0;
            request_acknowledged[request_index] = 1'b0;
        end

    // core side, sampled before each edge, with _1 and _2 one and two clocks earlier
    reg     table_commit_1 = 1'b0;
    reg     table_commit_2 = 1'b0;
    reg     request_core_1 = 1'b0;
    reg     commit_1 = 1'b0;
    reg     applied_1 = 1'b0;
    reg     staged_valid_1 = 1'b0;
    reg     seen_next = 1'b0;
    reg     seen_known = 1'b0;
    integer core_request = 0;
    reg     copy_valid = 1'b0;
    integer copy_request = -1;
    reg     copy_held = 1'b0;
    reg     copy_reset = 1'b0;

    integer applies = 0;
    integer acknowledged = 0;
    integer unacknowledged = 0;
    integer late_applies = 0;
    integer applies_before_fall = 0;
    integer reapplies = 0;
    integer copies_dropped = 0;
    integer late_starts = 0;
    integer kept_copies = 0;
    integer kept_stagings = 0;
    integer applies_after_reset = 0;

    wire apply_now = tables.applying;
    wire start_now = tables.start_load;
    wire [6:0] staged_count = bank_counts[7*staged_bank +: 7];
    wire [6:0] active_count = bank_counts[7*active_bank +: 7];

    always @(posedge core_clk) begin
        if (!reset_pin)
            judge(CHECK_UNKNOWN, ^{table_commit, table_done, table_entry, staged, active_bank,
                                   bank_counts} !== 1'bx, "unknown core table output");

        // a request reaches the core at most once, unless a ctrl reset withdrew it before the
        // core sampled it
        if (dut.commit_request_core && !request_core_1) begin
            judge(CHECK_REQUEST, request_id > core_request, "request reached the core twice");
            core_request = request_id;
        end

        // table_commit rises only with a new request, and only while it is pending at the ctrl
        // end or lowered there less than three core clocks before
        if (table_commit && !table_commit_1) begin
            judge(CHECK_REQUEST, dut.commit_request_core && !request_core_1,
                  "table_commit rose without a new request");
            judge(CHECK_REQUEST, request_live[core_request % REQUESTS] ||
                  $realtime - request_fall_time < 33.4, "table_commit rose for a request that is not pending");
        end

        // commit_seen is cleared after the request falls and set only by an acknowledge
        if (seen_known)
            judge(CHECK_WITHDRAWAL, dut.commit_seen === seen_next, "commit_seen changed without an acknowledge");
        seen_next = !dut.commit_request_core ? 1'b0 : (table_commit && table_done) ? 1'b1 : dut.commit_seen;
        seen_known = !reset_pin;

        // a copy is dropped in the clock after the register falls, and otherwise kept until
        // it is applied, through a core reset too
        if (tables.staged_valid && !tables.commit) begin
            judge(CHECK_WITHDRAWAL, commit_1, "staged copy kept after the withdrawal");
            if (commit_1)
                copies_dropped = copies_dropped + 1;
        end
        if (staged_valid_1 && !tables.staged_valid)
            judge(CHECK_CORE_RESET, !commit_1 || table_done, "staged copy lost without an apply or a withdrawal");

        // entries are kept only from reads while table_commit is high or in the clock after
        if (tables.entry_write)
            judge(CHECK_READS, table_commit_1 || table_commit_2, "entry kept from a read while table_commit was low");

        // table_done in exactly the clock after an apply
        judge(CHECK_APPLIED, table_done === applied_1, "table_done not in the clock after an apply");
        if (table_done) begin
            if (table_commit) begin
                acknowledged = acknowledged + 1;
                request_acknowledged[core_request % REQUESTS] = 1'b1;
            end else begin
                unacknowledged = unacknowledged + 1;
                judge(CHECK_WITHDRAWAL, !dut.commit_request_core,
                      "apply without acknowledge while the request stands");
                if (table_commit_1)
                    applies_before_fall = applies_before_fall + 1;
                else
                    late_applies = late_applies + 1;
            end
        end

        if (start_now) begin
            judge(CHECK_STAGING, request_applies[core_request % REQUESTS] == 0 && copy_request != core_request,
                  "second staging on one request");
            if (!table_commit)
                late_starts = late_starts + 1;
        end

        if (apply_now) begin
            applies = applies + 1;
            judge(CHECK_REQUEST, dut.pending || $realtime - request_fall_time < 50.0,
                  "apply for a request that is not pending");
            request_applies[core_request % REQUESTS] = request_applies[core_request % REQUESTS] + 1;
            if (request_applies[core_request % REQUESTS] > 1)
                reapplies = reapplies + 1;
            judge(CHECK_STAGING, request_applies[core_request % REQUESTS] == 1, "second apply on one request");
            judge(CHECK_APPLIED, copy_valid && copy_held && copy_request == core_request,
                  "apply of a copy not staged for the current request");
            judge(CHECK_OUTCOME, staged_count == committed_count, "applied table differs from the last committed");
            if (copy_reset) begin
                kept_copies = kept_copies + 1;
                if (core_rst_2)
                    applies_after_reset = applies_after_reset + 1;
            end
            copy_valid = 1'b0;
        end

        // the staging of the current request, and whether a core reset met it
        if (start_now) begin
            copy_valid = 1'b1;
            copy_request = core_request;
            copy_held = table_commit;
            copy_reset = 1'b0;
        end else if (copy_valid) begin
            copy_held = copy_held && table_commit;
            if (core_rst && !copy_reset) begin
                copy_reset = 1'b1;
                if (tables.loading || tables.capture)
                    kept_stagings = kept_stagings + 1;
            end
        end

        applied_1 = apply_now;
        table_commit_2 = table_commit_1;
        table_commit_1 = table_commit;
        request_core_1 = dut.commit_request_core;
        commit_1 = tables.commit;
        staged_valid_1 = tables.staged_valid;
    end

    // requests, taken from the level itself, since a ctrl reset can end one within a clock
    integer withdrawn = 0;
    integer withdrawn_applied = 0;

    always @(posedge dut.commit_request) begin
        judge(CHECK_REQUEST, dut.pending === 1'b1, "request raised while no commit is pending");
        request_id = request_id + 1;
        request_live[request_id % REQUESTS] = 1'b1;
    end

    always @(negedge dut.commit_request)
        if (request_live[request_id % REQUESTS]) begin
            request_live[request_id % REQUESTS] = 1'b0;
            request_fall_time = $realtime;
            if (dut.commit_reset) begin
                request_withdrawn[request_id % REQUESTS] = 1'b1;
                withdrawn = withdrawn + 1;
            end
        end

    // ctrl side, judged from pending and EVENTS rather than from the acknowledge decode
    reg     waiting_1 = 1'b0;
    reg     events_1 = 1'b0;
    reg     clear_1 = 1'b0;
    reg     ctrl_known = 1'b0;
    reg     pending_cleared;
    integer acknowledged_ctrl = 0;

    always @(posedge ctrl_clk) begin
        pending_cleared = ctrl_known && !dut.commit_reset && waiting_1 && !dut.pending;
        if (ctrl_known && !dut.status_reset)
            judge(CHECK_OUTCOME, dut.events[4] === ((events_1 && !clear_1) || pending_cleared),
                  "EVENTS bit 4 not following the acknowledge");

        // pending clears only once its request's copy has been applied and acknowledged
        if (pending_cleared) begin
            acknowledged_ctrl = acknowledged_ctrl + 1;
            judge(CHECK_REQUEST, request_applies[request_id % REQUESTS] == 1 &&
                                 request_acknowledged[request_id % REQUESTS],
                  "pending cleared without an acknowledged apply of its request");
            judge(CHECK_OUTCOME, active_count == committed_count,
                  "pending cleared without the committed table active");
        end

        waiting_1 = dut.commit_state == 2'd3;
        events_1 = dut.events[4];
        clear_1 = dut.event_clear[4];
        ctrl_known = !dut.status_reset && !dut.commit_reset && !reset_pin;
    end

    // reset placement, classified by the state that the reset meets
    localparam AT_CHECK       = 0;
    localparam AT_WAITING     = 1;
    localparam AT_STAGING     = 2;
    localparam AT_STAGED      = 3;
    localparam AT_ACKNOWLEDGE = 4;
    localparam AT_IDLE        = 5;

    integer ctrl_resets [0:5];
    integer core_resets [0:5];
    integer state_index;

    initial
        for (state_index = 0; state_index < 6; state_index = state_index + 1) begin
            ctrl_resets[state_index] = 0;
            core_resets[state_index] = 0;
        end

    task classify(output integer state);
        begin
            if (!dut.pending)
                state = AT_IDLE;
            else if (dut.commit_state == 2'd1)
                state = AT_CHECK;
            else if (dut.commit_state == 2'd3 && (dut.commit_seen || request_acknowledged[request_id % REQUESTS]))
                state = AT_ACKNOWLEDGE;
            else if (tables.staged_valid)
                state = AT_STAGED;
            else if (tables.loading || tables.capture)
                state = AT_STAGING;
            else
                state = AT_WAITING;
        end
    endtask

    reg [7:0] ctrl_reset_length = 8'd0;
    reg [7:0] core_reset_length = 8'd0;
    event     ctrl_reset_go;
    event     core_reset_go;

    reg       reset_busy = 1'b0;

    integer ctrl_reset_state;
    integer core_reset_state;
    integer pending_across = 0;
    reg     pending_at_reset;

    always @(ctrl_reset_go) begin
        classify(ctrl_reset_state);
        ctrl_resets[ctrl_reset_state] = ctrl_resets[ctrl_reset_state] + 1;
        if (ctrl_reset_state != AT_IDLE && commit_live) begin
            cancelled = cancelled + 1;
            commit_live = 1'b0;
        end
        ctrl_reset_source = 1'b1;
        #(ctrl_reset_length);
        ctrl_reset_source = 1'b0;
        reset_busy = 1'b0;
    end

    // a core reset changes nothing at the ctrl end: a commit pending at its start is still
    // pending at its end unless it was acknowledged before the reset
    always @(core_reset_go) begin
        classify(core_reset_state);
        core_resets[core_reset_state] = core_resets[core_reset_state] + 1;
        pending_at_reset = dut.pending && core_reset_state != AT_ACKNOWLEDGE;
        core_reset_source = 1'b1;
        #(core_reset_length);
        core_reset_source = 1'b0;
        @(negedge core_rst);
        if (pending_at_reset) begin
            pending_across = pending_across + 1;
            judge(CHECK_CORE_RESET, dut.pending || request_acknowledged[request_id % REQUESTS],
                  "commit no longer pending after a core reset");
        end
        reset_busy = 1'b0;
    end

    task ctrl_reset(input integer length);
        begin
            ctrl_reset_length = length;
            reset_busy = 1'b1;
            -> ctrl_reset_go;
        end
    endtask

    task core_reset(input integer length);
        begin
            core_reset_length = length;
            reset_busy = 1'b1;
            -> core_reset_go;
        end
    endtask

    task wait_core(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1) @(posedge core_clk);
        end
    endtask

    task wait_ctrl(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1) @(posedge ctrl_clk);
        end
    endtask

    // a slot start aimed 1 to 5 core clocks after the reset, around the fall of table_commit
    task aimed_start;
        begin
            @(negedge core_clk);
            wait_core(pick(5));
            @(negedge core_clk);
            apply_shot = 1'b1;
            @(negedge core_clk);
            apply_shot = 1'b0;
            apply_hold = 1'b0;
        end
    endtask

    // commits with resets around the check, the staging, the staged copy and the acknowledge
    localparam PLAN_PLAIN          = 0;
    localparam PLAN_CHECK          = 1;
    localparam PLAN_STAGING        = 2;
    localparam PLAN_STAGED         = 3;
    localparam PLAN_ACKNOWLEDGE    = 4;
    localparam PLAN_IN_CORE_RESET  = 5;
    localparam PLAN_REQUEST        = 6;

    integer commit_target;
    integer seed;
    integer plan;
    integer only_plan;
    integer ctrl_side;
    integer waited;
    integer flip;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("commits=%d", commit_target))
            commit_target = 400;
        if (!$value$plusargs("plan=%d", only_plan))
            only_plan = -1;
        host_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
        slot_state = 32'h6C8E9CF5 ^ (seed * 32'h85EBCA6B);
        if (host_state == 0) host_state = 1;
        if (slot_state == 0) slot_state = 1;

        #200;
        reset_pin = 1'b0;

        while (commits < commit_target) begin
            // resets over and no commit pending
            waited = 0;
            while ((reset_busy || ctrl_rst || core_rst || dut.pending) && waited < 10000) begin
                @(posedge ctrl_clk);
                waited = waited + 1;
            end
            judge(CHECK_OUTCOME, waited < 10000, "commit port not idle after 200 us");
            wait_ctrl(pick(20));

            flip = pick(96);
            entry_valid[flip] = !entry_valid[flip];
            table_count = entry_valid[flip] ? table_count + 1 : table_count - 1;
            spi_write(16'h0100 + 2 * flip, entry_word(flip, entry_valid[flip]));
            spi_write(16'h0006, 32'h10);

            plan = pick(14);
            if (plan == 13)
                plan = PLAN_STAGED;
            else if (plan > PLAN_REQUEST)
                plan = PLAN_PLAIN;
            if (only_plan >= 0)
                plan = only_plan;
            ctrl_side = pick(2);

            if (plan == PLAN_IN_CORE_RESET) begin
                core_reset_source = 1'b1;
                commits_in_core_reset = commits_in_core_reset + 1;
            end
            if (plan == PLAN_STAGING || plan == PLAN_STAGED)
                apply_hold = 1'b1;

            spi_write(16'h0003, 32'h1);
            waited = 0;
            while (!dut.pending && waited < 50) begin
                @(posedge ctrl_clk);
                waited = waited + 1;
            end
            judge(CHECK_OUTCOME, dut.pending, "COMMIT write not taken");
            commits = commits + 1;
            committed_count = table_count;
            commit_live = 1'b1;

            case (plan)
                PLAN_CHECK: begin
                    wait_ctrl(pick(300));
                    #(pick(200) * 0.1);
                    if (ctrl_side) ctrl_reset(5 + pick(50)); else core_reset(5 + pick(50));
                end

                PLAN_STAGING: begin
                    waited = 0;
                    while (!tables.loading && waited < 20000) begin
                        @(negedge core_clk);
                        waited = waited + 1;
                    end
                    wait_core(pick(100));
                    #(pick(111) * 0.1);
                    if (ctrl_side) ctrl_reset(5 + pick(50)); else core_reset(5 + pick(50));
                    aimed_start;
                end

                PLAN_STAGED: begin
                    waited = 0;
                    while (!staged && waited < 20000) begin
                        @(negedge core_clk);
                        waited = waited + 1;
                    end
                    wait_core(pick(6));
                    #(pick(111) * 0.1);
                    if (ctrl_side) ctrl_reset(5 + pick(50)); else core_reset(5 + pick(50));
                    aimed_start;
                end

                PLAN_ACKNOWLEDGE: begin
                    waited = 0;
                    while (!table_done && waited < 20000) begin
                        @(negedge core_clk);
                        waited = waited + 1;
                    end
                    if (pick(2))
                        wait_core(pick(8));
                    #(pick(50) * 0.1);
                    if (ctrl_side) ctrl_reset(5 + pick(50)); else core_reset(5 + pick(50));
                end

                // a ctrl reset just after the request rises can hold table_commit high for
                // a single clock, so that the staging starts in the late clock
                PLAN_REQUEST: begin
                    waited = 0;
                    while (!dut.commit_request && dut.pending && waited < 1000) begin
                        @(posedge ctrl_clk);
                        #0.1;
                        waited = waited + 1;
                    end
                    #(pick(120) * 0.1);
                    if (ctrl_side) ctrl_reset(5 + pick(50)); else core_reset(5 + pick(50));
                end

                // the commit is staged in the core reset and applied at the first slot start
                // after it
                PLAN_IN_CORE_RESET: begin
                    wait_ctrl(pick(600));
                    core_reset_source = 1'b0;
                end

                default: ;
            endcase

            // the outcome: acknowledged, or cancelled by a ctrl reset
            waited = 0;
            while (dut.pending && waited < 10000) begin
                @(posedge ctrl_clk);
                waited = waited + 1;
            end
            judge(CHECK_OUTCOME, waited < 10000, "commit still pending after 200 us");
            if (commit_live)
                completed = completed + 1;
            commit_live = 1'b0;
        end

        wait_ctrl(500);
        finish_run;
    end

    // counts and the cases that the run must reach
    integer shortfalls = 0;

    task need(input integer reached, input integer least, input [8*56-1:0] what);
        begin
            if (reached < least) begin
                shortfalls = shortfalls + 1;
                $display("FAIL tb_commit: %0s reached %0d times, at least %0d needed", what, reached, least);
            end
        end
    endtask

    integer withdrawn_unapplied;

    task finish_run;
        begin
            withdrawn_applied = 0;
            withdrawn_unapplied = 0;
            for (request_index = 1; request_index <= request_id; request_index = request_index + 1)
                if (request_withdrawn[request_index % REQUESTS]) begin
                    if (request_applies[request_index % REQUESTS] != 0)
                        withdrawn_applied = withdrawn_applied + 1;
                    else
                        withdrawn_unapplied = withdrawn_unapplied + 1;
                end
            $display("commits %0d, completed %0d, ended by a ctrl reset %0d, committed in a core reset %0d, requests %0d",
                     commits, completed, cancelled, commits_in_core_reset, request_id);
            $display("applies %0d, acknowledged %0d (ctrl %0d), applied without acknowledge %0d: %0d in the late clock, %0d before table_commit fell",
                     applies, acknowledged, acknowledged_ctrl, unacknowledged, late_applies, applies_before_fall);
            $display("applied again after a lost acknowledge %0d, copies dropped %0d, stagings started in the late clock %0d, slot starts after a core reset %0d",
                     reapplies, copies_dropped, late_starts, starts_after_reset);
            $display("withdrawn requests %0d: applied once %0d, not applied %0d",
                     withdrawn, withdrawn_applied, withdrawn_unapplied);
            $display("core resets with a commit pending %0d: stagings kept %0d, staged copies kept and applied %0d, %0d of them at the first slot start after the reset",
                     pending_across, kept_stagings, kept_copies, applies_after_reset);
            $display("ctrl resets met: check %0d, waiting %0d, staging %0d, staged %0d, acknowledge %0d, idle %0d",
                     ctrl_resets[AT_CHECK], ctrl_resets[AT_WAITING], ctrl_resets[AT_STAGING], ctrl_resets[AT_STAGED],
                     ctrl_resets[AT_ACKNOWLEDGE], ctrl_resets[AT_IDLE]);
            $display("core resets met: check %0d, waiting %0d, staging %0d, staged %0d, acknowledge %0d, idle %0d",
                     core_resets[AT_CHECK], core_resets[AT_WAITING], core_resets[AT_STAGING], core_resets[AT_STAGED],
                     core_resets[AT_ACKNOWLEDGE], core_resets[AT_IDLE]);
            for (check_index = 0; check_index < CHECK_COUNT; check_index = check_index + 1)
                $display("check %0s: %0d evaluated, %0d failed", check_name(check_index),
                         evaluated[check_index], failed[check_index]);

            if ($test$plusargs("rules_only")) begin
                $display("cases not judged (+rules_only)");
            end else begin
                need(acknowledged, commits / 3, "acknowledged commit");
                need(late_applies, 2, "apply in the late clock");
                need(applies_before_fall, 2, "apply in the clock before table_commit fell");
                need(copies_dropped, 2, "staged copy dropped");
                need(late_starts, 2, "staging started in the late clock");
                need(withdrawn_applied, 2, "withdrawn request applied once");
                need(withdrawn_unapplied, 2, "withdrawn request not applied");
                need(pending_across, 3, "commit pending across a core reset");
                need(kept_stagings, 3, "staging kept through a core reset");
                need(kept_copies, 3, "copy kept through a core reset and applied");
                need(applies_after_reset, 2, "apply at the first slot start after a core reset");
                need(ctrl_resets[AT_CHECK], 3, "ctrl reset in the check");
                need(ctrl_resets[AT_STAGING], 3, "ctrl reset in the staging");
                need(ctrl_resets[AT_STAGED], 3, "ctrl reset with a staged copy");
                need(ctrl_resets[AT_ACKNOWLEDGE], 3, "ctrl reset with the acknowledge in flight");
                need(core_resets[AT_CHECK], 3, "core reset in the check");
                need(core_resets[AT_STAGING], 3, "core reset in the staging");
                need(core_resets[AT_STAGED], 3, "core reset with a staged copy");
                need(core_resets[AT_ACKNOWLEDGE], 3, "core reset with the acknowledge in flight");
                need(commits_in_core_reset, 3, "commit in a core reset");
            end

            if (errors == 0 && shortfalls == 0)
                $display("PASS tb_commit: seed %0d, %0d commits, %0d applies, %0d acknowledged, %0d applied without acknowledge",
                         seed, commits, applies, acknowledged, unacknowledged);
            else
                $fatal(1, "FAIL tb_commit: seed %0d, %0d errors, %0d cases short", seed, errors, shortfalls);
            $finish;
        end
    endtask

    initial begin
        #100_000_000;
        $fatal(1, "FAIL tb_commit: time-out after %0d commits", commits);
    end
endmodule

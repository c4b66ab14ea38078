`timescale 1ns / 1ps

module tb_core;

    localparam RX_DEPTH = 4096;
    localparam TX_DEPTH = 512;
    localparam TX_SLACK = 3;

    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;

    always #5.5555 core_clk = !core_clk;
    always #6.25 tx_clk = !tx_clk;

    // case files
    integer      item_count;
    integer      rx_offset;
    integer      tx_release;
    integer      tx_pulse;
    integer      drain_ns;
    integer      timeout;
    reg          relative;
    reg          alive;
    reg [119:0]  items [0:1048575];
    reg [63:0]   tables [0:96*64-1];
    reg [1023:0] folder;
    integer      log;
    integer      table_files;
    integer      table_index;
    reg [8*1024-1:0] table_name;

    initial begin
        if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("items=%d", item_count)) begin
            $display("FAIL tb_core: +dir and +items are needed");
            $fatal(1);
        end
        if (!$value$plusargs("drain=%d", drain_ns))
            drain_ns = 60000;
        if (!$value$plusargs("timeout=%d", timeout))
            timeout = 1000000;
        relative = $test$plusargs("relative");
        alive = $test$plusargs("alive");
        if (!$value$plusargs("rx_offset=%d", rx_offset))
            rx_offset = 0;
        if (!$value$plusargs("tx_release=%d", tx_release))
            tx_release = -1;
        if (!$value$plusargs("tx_pulse=%d", tx_pulse))
            tx_pulse = -1;
        $readmemh({folder, "/stimulus.hex"}, items, 0, item_count - 1);
        table_files = 0;
        for (table_index = 0; table_index < 64; table_index = table_index + 1)
            if (items_commit(table_index)) begin
                $sformat(table_name, "%0s/table%0d.hex", folder, table_index);
                $readmemh(table_name, tables, 96 * table_index, 96 * table_index + 95);
                table_files = table_files + 1;
            end
        log = $fopen({folder, "/tb.log"}, "w");
    end

    function items_commit(input integer number);
        integer index;
        begin
            items_commit = 0;
            for (index = 0; index < item_count; index = index + 1)
                if (items[index][79:72] == 8'd7 && items[index][71:0] == number)
                    items_commit = 1;
        end
    endfunction

    // device under test
    reg          rst = 1'b1;
    reg          rx_reset_level = 1'b0;
    reg          tx_reset_level = 1'b0;
    reg          tx_hold_level = 1'b0;
    reg          rx_valid = 1'b0;
    reg  [71:0]  rx_data = 72'd0;
    wire         rx_ready;
    reg          table_commit = 1'b0;
    wire [6:0]   table_entry;
    wire [63:0]  table_data;
    wire         table_done;
    wire         tx_valid;
    wire [83:0]  tx_data;
    reg          tx_ready = 1'b0;
    wire [223:0] counters;
    wire         symbol_dropped;
    wire         slot_overflow;

    core_ctrl dut (
        .clk            (core_clk),
        .rst            (rst),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_ready       (rx_ready),
        .rx_reset_level (rx_reset_level),
        .tx_reset_level (tx_reset_level),
        .tx_hold_level  (tx_hold_level),
        .table_commit   (table_commit),
        .table_entry    (table_entry),
        .table_data     (table_data),
        .table_done     (table_done),
        .tx_valid       (tx_valid),
        .tx_data        (tx_data),
        .tx_ready       (tx_ready),
        .counters       (counters),
        .symbol_dropped (symbol_dropped),
        .slot_overflow  (slot_overflow)
    );

    // readout phases that the log follows
    localparam [3:0] READOUT_IDLE   = 4'd0;
    localparam [3:0] READOUT_START  = 4'd1;
    localparam [3:0] READOUT_NEXT   = 4'd2;
    localparam [3:0] READOUT_NOTICE = 4'd11;

    // clock counts and time in picoseconds
    integer cycle = 0;
    reg     command_waiting = 1'b0;
    reg     request_seen = 1'b0;
    reg [3:0] phase_seen = 4'd0;
    reg     rst_logged = 1'bx;
    reg     tx_logged = 1'bx;
    reg     hold_logged = 1'bx;
    reg     job_valid_seen = 1'b0;
    reg [63:0] now_ps;

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // receive FIFO: entries wait for their time, and a reset on either side empties it. An
    // armed GOOD entry is held two clocks at the head, so that the rx reset level can rise
    // as the core sees it rx_offset clocks after the core takes the entry, 0 included.
    reg [71:0] rx_queue [0:RX_DEPTH-1];
    reg        rx_armed [0:RX_DEPTH-1];
    integer    armed_present = -1;
    integer    armed_level = -1;
    integer    rx_head = 0;
    integer    rx_tail = 0;
    integer    rx_quiet = 0;
    integer    next_item = 0;
    reg        input_done = 1'b0;
    reg [63:0] input_done_ps = 64'd0;
    integer    core_quiet = 0;
    reg        core_reset_item = 1'b1;
    reg [7:0]  op;

    // host commit
    reg        commit_pending = 1'b0;
    integer    commit_table = 0;
    integer    commit_quiet = 0;

    // transmit FIFO
    reg [83:0] tx_queue [0:TX_DEPTH-1];
    integer    tx_written [0:TX_DEPTH-1];
    integer    tx_head = 0;
    integer    tx_tail = 0;
    integer    tx_seen_head [0:TX_SLACK];
    integer    tx_quiet = 0;
    integer    stage;

    initial
        for (stage = 0; stage <= TX_SLACK; stage = stage + 1)
            tx_seen_head[stage] = 0;

    // relative time and wait items
    reg  [63:0] reference_ps = 64'd0;
    reg  [63:0] quiet_until_ps = 64'd0;
    reg  [63:0] last_entry_ps = 64'd0;
    reg         link_held = 1'b0;
    integer     last_write_cycle = 0;
    integer     header_count = 0;
    integer     block_count = 0;
    reg  [23:0] headers_seen [0:4095];
    reg  [23:0] blocks_seen [0:4095];
    integer     search;

    function item_due(input [119:0] item);
        reg found;
        begin
            found = 1'b0;
            if (!relative)
                item_due = item[119:80] <= now_ps;
            else case (item[79:72])
                8'd10: begin
                    for (search = 0; search < header_count; search = search + 1)
                        if (headers_seen[search] == item[23:0])
                            found = 1'b1;
                    item_due = found;
                end
                8'd11: begin
                    for (search = 0; search < block_count; search = search + 1)
                        if (blocks_seen[search] == item[23:0])
                            found = 1'b1;
                    item_due = found;
                end
                8'd12: item_due = now_ps >= reference_ps + item[119:80] && rx_head == rx_tail &&
                                  tx_head == tx_tail && cycle - last_write_cycle > 3000 &&
                                  now_ps > quiet_until_ps;
                default: item_due = now_ps >= reference_ps + item[119:80] && now_ps > quiet_until_ps;
            endcase
        end
    endfunction

    // inputs of the design change only through nonblocking assignments after each edge, so
    // no simulator sees a race between the bench and the design
    assign table_data = tables[96 * commit_table + table_entry];


    always @(posedge core_clk) begin
        now_ps = $realtime * 1000;

        // input items that are due; in relative time an item follows the one before it, and
        // the wait items hold the sequence until the output shows what they wait for
        while (next_item < item_count && item_due(items[next_item])) begin
            op = items[next_item][79:72];
            reference_ps = now_ps;
            case (op)
                8'd0, 8'd16: begin
                    rx_queue[rx_tail % RX_DEPTH] = items[next_item][71:0];
                    rx_armed[rx_tail % RX_DEPTH] = op == 8'd16;
                    rx_tail = rx_tail + 1;
                    last_entry_ps = now_ps;
                end
                8'd1: begin
                    rx_reset_level <= 1'b1;
                    rx_head = rx_tail;
                    rx_quiet = -1;
                    $fdisplay(log, "X %0d rx on", cycle);
                end
                8'd2: begin
                    rx_reset_level <= 1'b0;
                    rx_quiet = 4;
                    $fdisplay(log, "X %0d rx off", cycle);
                end
                8'd3: begin
                    rst <= 1'b1;
                    core_reset_item = 1'b1;
                    $fdisplay(log, "R %0d", cycle);
                    $fdisplay(log, "X %0d core on", cycle);
                end
                8'd4: begin
                    core_reset_item = 1'b0;
                    $fdisplay(log, "X %0d core off", cycle);
                end
                8'd5: begin
                    tx_reset_level <= 1'b1;
                    tx_head = tx_tail;
                    tx_quiet = -1;
                    $fdisplay(log, "R %0d", cycle);
                    $fdisplay(log, "X %0d tx on", cycle);
                end
                8'd6:
                    if (tx_release < 0) begin
                        tx_reset_level <= 1'b0;
                        tx_quiet = 4;
                        $fdisplay(log, "X %0d tx off", cycle);
                    end
                8'd7: begin
                    commit_pending = 1'b1;
                    commit_table = items[next_item][71:0];
                    commit_quiet = 2;
                    $fdisplay(log, "X %0d commit %0d", cycle, commit_table);
                end
                8'd8: begin
                    // job_valid comes from the packer's job register, which a force would
                    // change, so only the ready is held
                    if (items[next_item][0])
                        force dut.job_ready = 1'b0;
                    else
                        release dut.job_ready;
                    $fdisplay(log, "X %0d engine %0s", cycle, items[next_item][0] ? "held" : "free");
                end
                8'd9: begin
                    link_held = items[next_item][0];
                    $fdisplay(log, "X %0d link %0s", cycle, link_held ? "held" : "free");
                end
                8'd10, 8'd11: $fdisplay(log, "X %0d waited", cycle);
                8'd12: $fdisplay(log, "X %0d ran", cycle);
                8'd13: quiet_until_ps = now_ps + items[next_item][71:0] * 1000;
                8'd15: begin
                    input_done = 1'b1;
                    input_done_ps = now_ps;
                end
                default: begin
                    $display("FAIL tb_core: unknown stimulus item %030x", items[next_item]);
                    $fatal(1);
                end
            endcase
            next_item = next_item + 1;
        end

        // a tx reset release placed at a given clock instead of at its item, and a further tx
        // reset of 100 clocks placed at a given clock
        if (cycle == tx_release || (tx_pulse >= 0 && cycle == tx_pulse + 100)) begin
            tx_reset_level <= 1'b0;
            tx_quiet = 4;
            $fdisplay(log, "X %0d tx off", cycle);
        end
        if (cycle == tx_pulse) begin
            tx_reset_level <= 1'b1;
            tx_head = tx_tail;
            tx_quiet = -1;
            $fdisplay(log, "R %0d", cycle);
            $fdisplay(log, "X %0d tx on", cycle);
        end

        // the receiver sends ALIVE while the link is idle
        if (alive && now_ps > last_entry_ps + 800000 && now_ps > quiet_until_ps) begin
            rx_queue[rx_tail % RX_DEPTH] = {4'd6, 68'd0};
            rx_armed[rx_tail % RX_DEPTH] = 1'b0;
            rx_tail = rx_tail + 1;
            last_entry_ps = now_ps;
        end

        // core reset from the case, and the FIFOs that restart with it. The commit request
        // and its acknowledge run through a core reset, so table_commit stays.
        if (cycle == 10)
            core_reset_item = 1'b0;
        if (core_reset_item) begin
            rst <= 1'b1;
            rx_head = rx_tail;
            tx_head = tx_tail;
            core_quiet = 4;
        end else if (core_quiet > 0) begin
            rst <= 1'b0;
            core_quiet = core_quiet - 1;
        end
        if (rst) begin
            rx_head = rx_tail;
            rx_quiet = (rx_quiet < 0) ? rx_quiet : 4;
        end

        // receive FIFO read side
        if (rx_valid && rx_ready) begin
            if (rx_data[71:68] == 4'd2)
                $fdisplay(log, "G %0d %0d", cycle, rx_data[31:0]);
            rx_head = rx_head + 1;
        end
        if (!rx_ready && rx_valid) begin
            $display("FAIL tb_core: rx_ready low while an entry waits, clock %0d", cycle);
            $fatal(1);
        end
        if (rx_quiet > 0)
            rx_quiet = rx_quiet - 1;
        if (rx_tail - rx_head > RX_DEPTH) begin
            $display("FAIL tb_core: receive FIFO overflow");
            $fatal(1);
        end

        // host table port
        if (commit_quiet > 0)
            commit_quiet = commit_quiet - 1;
        if (table_done && table_commit) begin
            commit_pending = 1'b0;
            $fdisplay(log, "X %0d applied", cycle);
        end

        // transmit FIFO write side
        if (tx_valid && tx_ready) begin
            tx_queue[tx_tail % TX_DEPTH] = tx_data;
            tx_written[tx_tail % TX_DEPTH] = cycle;
            tx_tail = tx_tail + 1;
            $fdisplay(log, "W %0d %021x", cycle, tx_data);
            last_write_cycle = cycle;
        end
        if (tx_quiet > 0)
            tx_quiet = tx_quiet - 1;

        if (cycle > timeout) begin
            $display("FAIL tb_core: time-out after %0d clocks at item %0d of %0d", cycle, next_item,
                     item_count);
            $fclose(log);
            $fatal(1);
        end

        if (rx_head != rx_tail && rx_armed[rx_head % RX_DEPTH] && armed_present < 0) begin
            armed_present = cycle + 2;
            armed_level = cycle + rx_offset;
        end
        if (cycle == armed_level) begin
            rx_reset_level <= 1'b1;
            armed_level = -1;
            $fdisplay(log, "X %0d rx on", cycle);
        end
        if (cycle == armed_present) begin
            rx_armed[rx_head % RX_DEPTH] = 1'b0;
            armed_present = -1;
        end
        rx_valid <= rx_head != rx_tail && rx_quiet == 0 && !core_reset_item && core_quiet == 0 &&
                    !rx_armed[rx_head % RX_DEPTH];
        rx_data <= rx_queue[rx_head % RX_DEPTH];
        table_commit <= commit_pending && commit_quiet == 0;
        tx_ready <= !core_reset_item && core_quiet == 0 && tx_quiet == 0 &&
                    tx_tail - tx_seen_head[TX_SLACK] < TX_DEPTH - 1;

        // job steps for the latency figures: offered, taken, first pair out of the engines,
        // first and last pair on the transpose write port
        job_valid_seen <= dut.job_valid;
        if (dut.job_valid && !job_valid_seen)
            $fdisplay(log, "J %0d offer %0d", cycle, dut.job_tag[8:0]);
        if (dut.job_valid && dut.job_ready)
            $fdisplay(log, "J %0d take %0d", cycle, dut.job_tag[8:0]);
        if (dut.engine_valid && dut.engine_k == 10'd0)
            $fdisplay(log, "J %0d out %0d", cycle, dut.engine_tag[8:0]);
        if (dut.written_valid && dut.written_k == 10'd0)
            $fdisplay(log, "J %0d write %0d", cycle, dut.written_tag[8:0]);
        if (dut.written_valid && dut.written_last)
            $fdisplay(log, "J %0d written %0d", cycle, dut.written_tag[8:0]);
        if (dut.control.lost_open)
            $fdisplay(log, "O %0d %0d %0d %0d 1", cycle, dut.control.lost_slot, dut.control.lost_symbol,
                      dut.control.lost_d);
        if (dut.control.real_open)
            $fdisplay(log, "O %0d %0d %0d %0d 0", cycle, dut.control.real_slot, dut.control.real_symbol,
                      dut.control.real_d);
        if (dut.control.close)
            $fdisplay(log, "K %0d %0d %0d", cycle, dut.control.close_d, dut.control.close_normal);

        // readout steps, each logged at the clock of its decision: the take of a descriptor
        // (S_START to S_NEXT) with its stale decision, a waiting start that gives way to the
        // count of symbols passed (S_START to S_IDLE), every command, a SYMBOL_START of a
        // symbol and one that carries the count (S_NOTICE), every transpose request, and the
        // finish of a descriptor
        if (phase_seen == READOUT_START && dut.control.readout.phase == READOUT_NEXT)
            $fdisplay(log, "T %0d %0d %0d", cycle - 1, dut.control.readout.d,
                      dut.control.readout.passing);
        if (phase_seen == READOUT_START && dut.control.readout.phase == READOUT_IDLE &&
            !dut.control.readout.reset_local)
            $fdisplay(log, "B %0d %0d", cycle - 1, dut.control.readout.d);
        if (dut.control.readout.cmd_valid && !command_waiting) begin
            $fdisplay(log, "M %0d %0d %0d", cycle - 1, dut.control.readout.cmd_kind,
                      dut.control.readout.d);
            if (dut.control.readout.cmd_kind == 3'd5 && phase_seen == READOUT_NOTICE)
                $fdisplay(log, "N %0d", cycle - 1);
            else if (dut.control.readout.cmd_kind == 3'd5)
                $fdisplay(log, "S %0d %0d", cycle - 1, dut.control.readout.d);
        end
        if (dut.control.readout.rq_valid && !request_seen)
            $fdisplay(log, "Q %0d %0d", cycle - 1, dut.control.readout.rq_slot);
        if (dut.control.readout.output_set)
            $fdisplay(log, "F %0d %0d", cycle, dut.control.readout.output_d);
        phase_seen <= dut.control.readout.phase;
        command_waiting <= dut.control.readout.cmd_valid && !dut.control.readout.cmd_ready;
        request_seen <= dut.control.readout.rq_valid;

        // levels as the design samples them at this edge: the core reset, the tx reset and
        // start_hold
        if (rst !== rst_logged || tx_reset_level !== tx_logged || tx_hold_level !== hold_logged) begin
            $fdisplay(log, "L %0d %0d %0d %0d", cycle, rst, tx_reset_level, tx_hold_level);
            rst_logged = rst;
            tx_logged = tx_reset_level;
            hold_logged = tx_hold_level;
        end
        if (symbol_dropped)
            $fdisplay(log, "E %0d dropped", cycle);
        if (slot_overflow)
            $fdisplay(log, "E %0d overflow", cycle);
    end

    // framer drain at one word per tx clock; a stale SYMBOL_START drops its symbol, whose
    // entries up to its SYMBOL_END are then read and not sent. A count of symbols passed
    // (bit 34) is stale too, and is dropped with the SYMBOL_END behind it.
    localparam [3:0] HEAD_ENTRY         = 4'd1;
    localparam [3:0] END_ENTRY          = 4'd3;
    localparam [3:0] SYMBOL_END_ENTRY   = 4'd4;
    localparam [3:0] SYMBOL_START_ENTRY = 4'd5;

    // start_hold of the transmitter: high through a tx reset and the 6,144 - 640 IDLE words
    // after its release
    localparam HOLD_WORDS = 6144 - 640;
    integer hold_left = 0;

    always @(posedge tx_clk)
        if (tx_reset_level) begin
            hold_left <= HOLD_WORDS;
            tx_hold_level <= 1'b1;
        end else if (hold_left > 0) begin
            hold_left <= hold_left - 1;
            tx_hold_level <= hold_left > 1;
        end

    reg     in_frame = 1'b0;
    reg     dropping = 1'b0;
    reg [16:0] last_header = 17'd0;
    integer idle_owed = 64;
    integer last_pop_cycle = 0;
    reg [83:0] entry;

    always @(posedge tx_clk) begin
        for (stage = TX_SLACK; stage > 0; stage = stage - 1)
            tx_seen_head[stage] = tx_seen_head[stage-1];
        tx_seen_head[0] = tx_head;

        if (tx_quiet != 0 || rst) begin
            in_frame = 1'b0;
            dropping = 1'b0;
            idle_owed = 64;
        end else if (link_held) begin
        end else if (tx_head != tx_tail && (dropping || tx_queue[tx_head % TX_DEPTH][83:80] == SYMBOL_START_ENTRY)) begin
            entry = tx_queue[tx_head % TX_DEPTH];
            if (entry[83:80] == SYMBOL_START_ENTRY)
                dropping = entry[33] || entry[34];
            else if (entry[83:80] == SYMBOL_END_ENTRY)
                dropping = 1'b0;
            $fdisplay(log, "P %0d %0d %021x", cycle, tx_written[tx_head % TX_DEPTH], entry);
            last_pop_cycle = cycle;
            tx_head = tx_head + 1;
        end else if (tx_head != tx_tail) begin
            entry = tx_queue[tx_head % TX_DEPTH];
            if (in_frame || entry[83:80] != HEAD_ENTRY || idle_owed == 0) begin
                if (entry[83:80] == HEAD_ENTRY) begin
                    in_frame = 1'b1;
                    last_header = {entry[79:72], entry[71:68], entry[67:63]};
                    headers_seen[header_count % 4096] = {entry[79:72], 4'd0, entry[71:68],
                                                          3'd0, entry[67:63]};
                    header_count = header_count + 1;
                end
                if (entry[83:80] == END_ENTRY) begin
                    blocks_seen[block_count % 4096] = {last_header[16:9], 4'd0, last_header[8:5],
                                                       3'd0, last_header[4:0]};
                    block_count = block_count + 1;
                end
                if (entry[83:80] == END_ENTRY) begin
                    in_frame = 1'b0;
                    idle_owed = 1;
                end
                $fdisplay(log, "P %0d %0d %021x", cycle, tx_written[tx_head % TX_DEPTH], entry);
                last_pop_cycle = cycle;
                tx_head = tx_head + 1;
            end else if (idle_owed > 0)
                idle_owed = idle_owed - 1;
        end else if (!in_frame && idle_owed > 0)
            idle_owed = idle_owed - 1;

        if (input_done && tx_head == tx_tail && now_ps > input_done_ps + drain_ns * 1000 &&
            (cycle - last_pop_cycle) * 11.111 > drain_ns) begin
            $fdisplay(log, "C %0d %0d %0d %0d %0d %0d %0d", counters[31:0], counters[63:32],
                      counters[95:64], counters[127:96], counters[159:128], counters[191:160],
                      counters[223:192]);
            $fdisplay(log, "I %0d", dut.control.idle);
            $fdisplay(log, "D %0d", cycle);
            $fclose(log);
            $display("tb_core: %0d clocks", cycle);
            $finish;
        end
    end

endmodule

`timescale 1ns / 1ps
`default_nettype none

module tb_transpose;

    parameter SLOT_PITCH     = 602;
    parameter CHECK_CONFLICT = 1;
    parameter LATENCY        = 4;
    parameter MAX_JOBS       = 4096;
    parameter MAX_READS      = 4096;
    parameter MAX_IDS        = 1024;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // unit ports
    reg         wr_ahead_valid = 1'b0;
    reg  [4:0]  wr_ahead_slot = 5'd0;
    reg  [6:0]  wr_ahead_first_rb = 7'd0;
    reg  [9:0]  wr_ahead_k = 10'd0;
    reg         wr_valid = 1'b0;
    reg  [4:0]  wr_slot = 5'd0;
    reg  [6:0]  wr_first_rb = 7'd0;
    reg  [9:0]  wr_k = 10'd0;
    reg  [35:0] wr_even = 36'd0;
    reg  [35:0] wr_odd = 36'd0;
    reg         rq_valid = 1'b0;
    wire        rq_ready;
    reg  [4:0]  rq_slot = 5'd0;
    reg  [6:0]  rq_first_rb = 7'd0;
    reg  [9:0]  rq_start_k = 10'd0;
    reg  [9:0]  rq_end_k = 10'd0;
    reg  [9:0]  rq_progress = 10'd0;
    reg         rd_allow = 1'b0;
    wire [1:0]  rd_valid;
    wire [9:0]  rd_k;
    wire        rd_last;
    wire [35:0] rd_even0, rd_odd0, rd_even1, rd_odd1;

    transpose #(
        .SLOT_PITCH     (SLOT_PITCH),
        .CHECK_CONFLICT (CHECK_CONFLICT)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .wr_ahead_valid    (wr_ahead_valid),
        .wr_ahead_slot     (wr_ahead_slot),
        .wr_ahead_first_rb (wr_ahead_first_rb),
        .wr_ahead_k        (wr_ahead_k),
        .wr_valid          (wr_valid),
        .wr_slot           (wr_slot),
        .wr_first_rb       (wr_first_rb),
        .wr_k              (wr_k),
        .wr_even           (wr_even),
        .wr_odd            (wr_odd),
        .rq_valid          (rq_valid),
        .rq_ready          (rq_ready),
        .rq_slot           (rq_slot),
        .rq_first_rb       (rq_first_rb),
        .rq_start_k        (rq_start_k),
        .rq_end_k          (rq_end_k),
        .rq_progress       (rq_progress),
        .rd_allow          (rd_allow),
        .rd_valid          (rd_valid),
        .rd_k              (rd_k),
        .rd_last           (rd_last),
        .rd_even0          (rd_even0),
        .rd_odd0           (rd_odd0),
        .rd_even1          (rd_even1),
        .rd_odd1           (rd_odd1)
    );

    // pair contents follow from the allocation id and k
    function [71:0] pair_data(input integer id, input integer k);
        reg [11:0] mix;
        begin
            mix = id * 37 + k * 101;
            pair_data = {id[13:0], k[9:0], mix, mix ^ 12'ha5a, ~k[9:0], ~id[13:0]};
        end
    endfunction

    // schedule
    integer job_id [0:MAX_JOBS-1], job_slot [0:MAX_JOBS-1], job_rb [0:MAX_JOBS-1];
    integer job_pairs [0:MAX_JOBS-1], job_gap [0:MAX_JOBS-1], job_after [0:MAX_JOBS-1];
    integer read_id [0:MAX_READS-1], read_slot [0:MAX_READS-1], read_rb [0:MAX_READS-1];
    integer read_start [0:MAX_READS-1], read_end [0:MAX_READS-1], read_after [0:MAX_READS-1];
    integer read_first [0:MAX_READS-1], read_final [0:MAX_READS-1], read_taken [0:MAX_READS-1];
    integer jobs, reads, allow_mode, allow_value, limit, reset_at, seed, phase_job, phase_read;

    reg [31:0]      random_state;
    reg [8*256-1:0] schedule_name, log_name;
    reg [8*16-1:0]  word;
    integer file, status, log_file;

    initial begin
        jobs = 0;
        reads = 0;
        allow_mode = 0;
        allow_value = 0;
        limit = 100000;
        reset_at = -1;
        phase_job = -1;
        phase_read = -1;
        seed = 1;
        if (!$value$plusargs("schedule=%s", schedule_name)) begin
            $display("FAIL no +schedule");
            $fatal(1);
        end
        if (!$value$plusargs("log=%s", log_name))
            log_name = "transpose.log";
        file = $fopen(schedule_name, "r");
        if (file == 0) begin
            $display("FAIL cannot open schedule %0s", schedule_name);
            $fatal(1);
        end
        while (!$feof(file)) begin
            word = "";
            status = $fscanf(file, "%s", word);
            if (status == 1) begin
                if (word == "job") begin
                    status = $fscanf(file, "%d %d %d %d %d %d", job_id[jobs], job_slot[jobs],
                                     job_rb[jobs], job_pairs[jobs], job_gap[jobs], job_after[jobs]);
                    if (status != 6 || jobs + 1 >= MAX_JOBS || job_id[jobs] >= MAX_IDS) begin
                        $display("FAIL bad job line %0d", jobs);
                        $fatal(1);
                    end
                    jobs = jobs + 1;
                end else if (word == "read") begin
                    status = $fscanf(file, "%d %d %d %d %d %d", read_id[reads], read_slot[reads],
                                     read_rb[reads], read_start[reads], read_end[reads],
                                     read_after[reads]);
                    if (status != 6 || reads + 1 >= MAX_READS || read_id[reads] >= MAX_IDS) begin
                        $display("FAIL bad read line %0d", reads);
                        $fatal(1);
                    end
                    reads = reads + 1;
                end else if (word == "allow") begin
                    status = $fscanf(file, "%d %d", allow_mode, allow_value);
                end else if (word == "limit") begin
                    status = $fscanf(file, "%d", limit);
                end else if (word == "reset") begin
                    status = $fscanf(file, "%d", reset_at);
                end else if (word == "phase") begin
                    status = $fscanf(file, "%d %d", phase_job, phase_read);
                end else if (word == "seed") begin
                    status = $fscanf(file, "%d", seed);
                end else begin
                    $display("FAIL unknown schedule line %0s", word);
                    $fatal(1);
                end
            end
        end
        $fclose(file);
        random_state = 32'h2545f491 ^ seed;
    end

    // bookkeeping per allocation id
    integer written [0:MAX_IDS-1];
    integer presented [0:MAX_IDS-1];
    integer counted_at [0:MAX_IDS*600-1];
    integer written_at [0:MAX_IDS*600-1];

    integer cycle, errors, i, k, id, expected_read, expected_k, pairs_read, pairs_written;
    integer job_index, job_k, gap_left, read_index, tracked, progress_value;
    integer occupancy, credit, underruns, link_started, grant_cycle, corrupt, progress_lead;
    reg     ahead_valid_now;
    reg     [57:0] pipe0, pipe1, pipe2, now_write;

    initial begin
        cycle = 0;
        errors = 0;
        pairs_read = 0;
        pairs_written = 0;
        job_index = 0;
        job_k = 0;
        gap_left = -1;
        read_index = 0;
        tracked = -1;
        expected_read = 0;
        expected_k = -1;
        occupancy = 0;
        credit = 0;
        underruns = 0;
        link_started = 0;
        pipe0 = 58'd0;
        pipe1 = 58'd0;
        pipe2 = 58'd0;
        for (i = 0; i < MAX_IDS; i = i + 1) begin
            written[i] = 0;
            presented[i] = 0;
        end
        for (i = 0; i < MAX_IDS * 600; i = i + 1) begin
            counted_at[i] = -1;
            written_at[i] = -1;
        end
        if (!$value$plusargs("corrupt=%d", corrupt))
            corrupt = -1;
        if (!$value$plusargs("progress_lead=%d", progress_lead))
            progress_lead = 0;
        for (i = 0; i < MAX_READS; i = i + 1) begin
            read_first[i] = -1;
            read_final[i] = -1;
            read_taken[i] = -1;
        end
    end

    // xorshift, so that both simulators draw the same numbers
    function integer next_random(input integer unused);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            next_random = random_state[7:0];
        end
    endfunction

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL %0s at cycle %0d (read %0d, k %0d)", what, cycle, expected_read, expected_k);
        end
    endtask

    task check_pair(input [71:0] data, input integer k_seen);
        begin
            if (expected_read >= reads) begin
                fail("pair beyond the last request");
            end else begin
                if (expected_k < 0)
                    expected_k = read_start[expected_read];
                id = read_id[expected_read];
                if (k_seen != expected_k)
                    fail("k out of order");
                if (data !== pair_data(id, expected_k))
                    fail("data differs from the pair written");
                if (counted_at[id * 600 + expected_k] < 0 || counted_at[id * 600 + expected_k] >= grant_cycle)
                    fail("read passed the write progress");
                if (written_at[id * 600 + expected_k] < 0 || written_at[id * 600 + expected_k] >= grant_cycle)
                    fail("read before its write");
                if (read_first[expected_read] < 0)
                    read_first[expected_read] = cycle - 1;
                read_final[expected_read] = cycle - 1;
                pairs_read = pairs_read + 1;
                if (expected_k == read_end[expected_read]) begin
                    expected_read = expected_read + 1;
                    expected_k = -1;
                end else begin
                    expected_k = expected_k + 1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;

        // resets: the first ends after four clocks, a second one in mid-traffic drops
        // everything in flight and the schedule goes on at its second phase in the
        // first clock after the reset
        if (cycle == 4)
            rst <= 1'b0;
        if (cycle == reset_at)
            rst <= 1'b1;
        if (rst && rd_valid != 2'b00)
            fail("read data during reset");
        if (reset_at > 0 && cycle == reset_at + 3) begin
            rst <= 1'b0;
            job_index = phase_job;
            job_k = 0;
            gap_left = -1;
            read_index = phase_read;
            expected_read = phase_read;
            expected_k = -1;
            tracked = -1;
            pipe0 = 58'd0;
            pipe1 = 58'd0;
            pipe2 = 58'd0;
            pairs_read = 0;
            pairs_written = 0;
            rq_progress <= 10'd0;
        end

        // read data of the clock that just ended
        grant_cycle = cycle - 1 - LATENCY;
        if (!rst) begin
            if (rd_valid == 2'b10)
                fail("second pair without the first");
            if (rd_valid[0]) begin
                check_pair({rd_even0, rd_odd0}, rd_k);
                if (rd_valid[1]) begin
                    if (expected_k == -1)
                        fail("two requests in one clock");
                    check_pair({rd_even1, rd_odd1}, rd_k + 1);
                end
                if (rd_last != (expected_k == -1))
                    fail("last flag wrong");
                occupancy = occupancy + rd_valid[0] + rd_valid[1];
                link_started = 1;
            end
        end

        // output link model: 26 pairs every 27 clocks
        if (allow_mode == 2 && link_started) begin
            credit = credit + 26;
            if (credit >= 27) begin
                if (occupancy > 0) begin
                    occupancy = occupancy - 1;
                    credit = credit - 27;
                end else begin
                    if (expected_read < reads)
                        underruns = underruns + 1;
                    credit = 27;
                end
            end
            if (occupancy > allow_value)
                fail("link buffer overflow");
        end

        // request handshake of the clock that just ended
        if (!rst && rq_valid && rq_ready) begin
            read_taken[read_index] = cycle - 1;
            tracked = read_id[read_index];
            read_index = read_index + 1;
        end

        // on-time write for this clock, announced three clocks ago
        now_write = pipe2;
        pipe2 = pipe1;
        pipe1 = pipe0;
        if (now_write[57]) begin
            id = now_write[56:42];
            written[id] = written[id] + 1;
            written_at[id * 600 + now_write[14:5]] = cycle;
            pairs_written = pairs_written + 1;
        end
        wr_valid    <= now_write[57];
        wr_slot     <= now_write[26:22];
        wr_first_rb <= now_write[21:15];
        wr_k        <= now_write[14:5];
        {wr_even, wr_odd} <= now_write[57] ? pair_data(now_write[56:42], now_write[14:5])
                             ^ {71'd0, pairs_written == corrupt + 1} : 72'd0;

        // look-ahead write, three clocks before its data
        ahead_valid_now = 1'b0;
        if (!rst && job_index < jobs) begin
            if (gap_left < 0)
                gap_left = job_gap[job_index];
            if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end else if (pairs_read >= job_after[job_index]) begin
                if (job_k == 0 && job_slot[job_index] < 0)
                    aim(job_index);
                ahead_valid_now = 1'b1;
                pipe0 = {1'b1, job_id[job_index][14:0], 15'd0, job_slot[job_index][4:0],
                         job_rb[job_index][6:0], job_k[9:0], 5'd0};
                job_k = job_k + 1;
                if (job_k == job_pairs[job_index]) begin
                    job_k = 0;
                    job_index = job_index + 1;
                    gap_left = -1;
                end
            end
        end
        if (!ahead_valid_now)
            pipe0 = 58'd0;
        wr_ahead_valid    <= pipe0[57];
        wr_ahead_slot     <= pipe0[26:22];
        wr_ahead_first_rb <= pipe0[21:15];
        wr_ahead_k        <= pipe0[14:5];

        // progress of the most recent request
        if (tracked >= 0) begin
            progress_value = written[tracked] + progress_lead;
            for (k = presented[tracked]; k < progress_value && k < 600; k = k + 1)
                counted_at[tracked * 600 + k] = cycle;
            if (progress_value > presented[tracked])
                presented[tracked] = progress_value;
            rq_progress <= progress_value;
        end

        // next request
        if (read_index < reads && pairs_written >= read_after[read_index]) begin
            rq_valid    <= 1'b1;
            rq_slot     <= read_slot[read_index];
            rq_first_rb <= read_rb[read_index];
            rq_start_k  <= read_start[read_index];
            rq_end_k    <= read_end[read_index];
        end else begin
            rq_valid <= 1'b0;
        end

        // read permission
        case (allow_mode)
            0: rd_allow <= 1'b1;
            1: rd_allow <= (next_random(0) < allow_value);
            default: rd_allow <= (occupancy + 12 <= allow_value);
        endcase

        // done or stuck
        if (expected_read >= reads && job_index >= jobs && cycle > 10)
            finish_run;
        if (cycle > limit) begin
            fail("time-out");
            finish_run;
        end
    end

    // adversary: start the job on the bank pair that the readout will request when the
    // job's first write is arbitrated, five clocks after the head seen here. the readout is
    // assumed to move one bank pair per clock, its rate when locked behind the writer.
    integer target, slot, rb, step;
    task aim(input integer index);
        begin
            target = dut.read.current_valid ? (dut.read.current_bank + 5) % 20 : next_random(0) % 20;
            job_slot[index] = -1;
            for (step = 0; step < 2 && job_slot[index] < 0; step = step + 1)
                for (slot = 4; slot < 16; slot = slot + 1)
                    for (rb = 0; rb * 6 + job_pairs[index] <= 600; rb = rb + 1)
                        if (job_slot[index] < 0 && (SLOT_PITCH * slot + 6 * rb) % 20 == (target + step) % 20) begin
                            job_slot[index] = slot;
                            job_rb[index] = rb;
                        end
        end
    endtask

    task finish_run;
        begin
            log_file = $fopen(log_name, "w");
            for (i = 0; i < reads; i = i + 1)
                $fwrite(log_file, "read %0d %0d %0d %0d %0d %0d\n", i, read_id[i], read_end[i] - read_start[i] + 1,
                        read_first[i], read_final[i], read_taken[i]);
            $fwrite(log_file, "summary errors %0d pairs %0d cycles %0d underruns %0d phase %0d\n",
                    errors, pairs_read, cycle, underruns, phase_read);
            $fclose(log_file);
            $display("summary errors %0d pairs %0d cycles %0d underruns %0d", errors, pairs_read, cycle, underruns);
            if (errors != 0) begin
                $display("FAIL");
                $fatal(1);
            end
            $display("PASS");
            $finish;
        end
    endtask

endmodule

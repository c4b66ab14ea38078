`timescale 1ns / 1ps

module tb_core_pack;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5.555 clk = !clk;

    integer command_count, pair_count, entry_count, seed, stall_percent;
    reg [66:0]  commands [0:65535];
    reg [71:0]  pairs [0:1048575];
    reg [1023:0] folder;
    integer     log;

    initial begin
        if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("commands=%d", command_count)
            || !$value$plusargs("pairs=%d", pair_count) || !$value$plusargs("entries=%d", entry_count)) begin
            $display("FAIL tb_core_pack: +dir, +commands, +pairs and +entries are needed");
            $fatal(1);
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 30;
        $readmemh({folder, "/commands.hex"}, commands, 0, command_count - 1);
        if (pair_count > 0)
            $readmemh({folder, "/pairs.hex"}, pairs, 0, pair_count - 1);
        log = $fopen({folder, "/entries.txt"}, "w");
    end

    reg         cmd_valid = 1'b0;
    wire        cmd_ready;
    reg  [2:0]  cmd_kind = 3'd0;
    reg  [63:0] cmd_data = 64'd0;
    reg  [1:0]  rd_valid = 2'b00;
    reg  [35:0] rd_even0 = 36'd0, rd_odd0 = 36'd0, rd_even1 = 36'd0, rd_odd1 = 36'd0;
    wire        rd_allow;
    reg         tx_ready = 1'b0;
    wire        tx_valid;
    wire [83:0] tx_data;

    core_pack dut (
        .clk           (clk),
        .rst           (rst),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_kind      (cmd_kind),
        .cmd_data      (cmd_data),
        .rd_valid      (rd_valid),
        .rd_even0      (rd_even0),
        .rd_odd0       (rd_odd0),
        .rd_even1      (rd_even1),
        .rd_odd1       (rd_odd1),
        .rd_allow      (rd_allow),
        .tx_reset      (1'b0),
        .generation    (8'h5A),
        .tx_generation (8'h3C),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .tx_ready      (tx_ready)
    );

    // the transpose grants up to two pairs a clock after an allow and shows them four
    // clocks after the grant
    integer next_command = 0;
    integer next_pair = 0;
    integer written = 0;
    integer cycle = 0;
    integer grant;
    integer stage;
    integer queued [0:4];
    integer first_of [0:4];
    integer in_flight;

    initial
        for (stage = 0; stage < 5; stage = stage + 1) begin
            queued[stage] = 0;
            first_of[stage] = 0;
        end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 4)
            rst <= 1'b0;

        if (cmd_valid && cmd_ready)
            next_command = next_command + 1;
        if (next_command < command_count && (($random(seed) & 32'h7fffffff) % 100) >= stall_percent / 2) begin
            cmd_valid <= 1'b1;
            {cmd_kind, cmd_data} <= commands[next_command];
        end else
            cmd_valid <= 1'b0;

        if (tx_valid && tx_ready) begin
            $fdisplay(log, "%021x", tx_data);
            written = written + 1;
        end
        tx_ready <= (($random(seed) & 32'h7fffffff) % 100) >= stall_percent;

        for (stage = 4; stage > 0; stage = stage - 1) begin
            queued[stage] = queued[stage-1];
            first_of[stage] = first_of[stage-1];
        end
        grant = 0;
        if (!rst && rd_allow)
            grant = ($random(seed) & 32'h7fffffff) % 3;
        if (grant > pair_count - next_pair)
            grant = pair_count - next_pair;
        queued[0] = grant;
        first_of[0] = next_pair;
        next_pair = next_pair + grant;

        rd_valid <= queued[4] == 2 ? 2'b11 : queued[4] == 1 ? 2'b01 : 2'b00;
        {rd_even0, rd_odd0} <= pairs[first_of[4]];
        {rd_even1, rd_odd1} <= pairs[first_of[4] + 1];

        if (written == entry_count || cycle > 4000000) begin
            $fclose(log);
            $display("tb_core_pack: %0d entries in %0d clocks", written, cycle);
            $finish;
        end
    end

endmodule

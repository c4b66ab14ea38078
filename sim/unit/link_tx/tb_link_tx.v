`timescale 1ns/1ps

module tb_link_tx #(
    parameter [31:0] LATE_LIMIT = 32'd880
);

    reg clk = 1'b0;
    always #6.25 clk = !clk;

    reg tx_rst = 1'b1;
    reg time_rst = 1'b1;

    reg [115:0] entries [0:65535];
    reg  [63:0] events   [0:63];
    reg  [35:0] controls [0:255];
    reg  [31:0] setup    [0:4];

    reg [8*256-1:0] dir;
    integer trace;
    integer tb_errors = 0;
    reg [31:0] cycle = 0;
    reg [31:0] entry_count;
    reg [31:0] last_cycle;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("FAIL tb_link_tx: +dir=<stream folder> missing");
            $fatal(1);
        end
        $readmemh($sformatf("%0s/setup.hex", dir), setup);
        if (^{setup[0], setup[1], setup[2], setup[3], setup[4]} === 1'bx) begin
            $display("FAIL tb_link_tx: setup.hex incomplete");
            $fatal(1);
        end
        entry_count = setup[0];
        last_cycle  = setup[1];
        $readmemh($sformatf("%0s/entries.hex", dir), entries, 0, entry_count - 1);
        $readmemh($sformatf("%0s/events.hex", dir), events, 0, setup[2]);
        $readmemh($sformatf("%0s/controls.hex", dir), controls, 0, setup[4]);
        trace = $fopen($sformatf("%0s/trace.txt", dir), "w");
        if (trace == 0) begin
            $display("FAIL tb_link_tx: cannot write the trace");
            $fatal(1);
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // dut
    wire        fifo_valid;
    wire [83:0] fifo_data;
    wire        fifo_ready;
    wire [83:0] tx_word;
    wire        start_hold;
    reg  [31:0] time_count = 32'd0;
    wire        latency_valid;
    wire [31:0] latency;
    wire [31:0] symbols_out;
    wire [31:0] blocks_out;
    wire [31:0] blocks_lost;
    wire [31:0] entry_errors;
    wire [31:0] symbols_late;
    wire [31:0] crcs_corrupted;
    wire [31:0] symbols_discarded;
    reg         prbs_send = 1'b0;
    reg         crc_inject = 1'b0;

    link_tx #(.LATE_LIMIT(LATE_LIMIT)) dut (
        .clk               (clk),
        .rst               (tx_rst),
        .flush             (1'b0),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .fifo_ready        (fifo_ready),
        .tx_word           (tx_word),
        .start_hold        (start_hold),
        .polarity          (setup[3][11:0]),
        .prbs_send         (prbs_send),
        .crc_inject        (crc_inject),
        .time_count        (time_count),
        .time_valid        (!time_rst),
        .latency_valid     (latency_valid),
        .latency           (latency),
        .symbols_out       (symbols_out),
        .blocks_out        (blocks_out),
        .blocks_lost       (blocks_lost),
        .entry_errors      (entry_errors),
        .symbols_late      (symbols_late),
        .crcs_corrupted    (crcs_corrupted),
        .symbols_discarded (symbols_discarded)
    );

    // time count as the Gray crossing gives it, restarting from zero
    always @(posedge clk or posedge time_rst)
        if (time_rst)
            time_count <= 32'd0;
        else
            time_count <= time_count + 32'd1;

    // resets
    // Assertion comes 2 ns after a clock edge, as from the asynchronous side
    // of the reset synchronizer, and release 1 ns after an edge. An event's
    // mask selects tx_rst (bit 0) and the time count restart (bit 1). The FIFO
    // shows new entries again from open_cycle, which may be the first clock
    // after release.
    reg [31:0] open_cycle = 32'd0;
    integer event_index;
    reg [63:0] next_event;

    initial begin
        #1;
        next_event = events[0];
        open_cycle = {16'd0, next_event[31:16]} + {24'd0, next_event[15:8]};
        repeat ({16'd0, next_event[31:16]}) @(posedge clk);
        #1;
        tx_rst   = 1'b0;
        time_rst = 1'b0;
        for (event_index = 1; events[event_index][63:32] != 32'hffffffff; event_index = event_index + 1) begin
            next_event = events[event_index];
            forever begin
                @(posedge clk);
                if (cycle == next_event[63:32] - 32'd1)
                    break;
            end
            #2;
            if (next_event[0]) begin
                open_cycle = next_event[63:32] + {16'd0, next_event[31:16]} + {24'd0, next_event[15:8]};
                tx_rst = 1'b1;
            end
            if (next_event[1])
                time_rst = 1'b1;
            repeat ({16'd0, next_event[31:16]}) @(posedge clk);
            #1;
            tx_rst   = 1'b0;
            time_rst = 1'b0;
        end
    end

    // test mode and crc injection, as registers of the tx domain drive them. a control
    // line sets the mode level from its cycle on and may carry one injection pulse.
    integer control_index = 0;

    always @(posedge clk) begin
        crc_inject <= 1'b0;
        if (controls[control_index][35:4] == cycle + 1) begin
            prbs_send     <= controls[control_index][0];
            crc_inject    <= controls[control_index][1];
            control_index <= control_index + 1;
        end
    end

    // transmit fifo, first word falling through
    reg [31:0] visible = 0;
    reg [31:0] popped = 0;
    reg [31:0] reach;

    assign fifo_valid = visible != popped;
    assign fifo_data  = entries[popped[15:0]][83:0];

    always @(posedge clk or posedge tx_rst) begin
        if (tx_rst) begin
            if (popped != visible)
                $fwrite(trace, "flush %0d %0d\n", popped, visible);
            popped <= visible;
        end else if (fifo_valid && fifo_ready) begin
            popped <= popped + 1;
        end
        if (cycle + 1 >= open_cycle) begin
            reach = visible;
            while (reach < entry_count && entries[reach][115:84] <= cycle + 1)
                reach = reach + 1;
            visible <= reach;
        end
    end

    // the latency register holds data only with its valid pulse
    always @(negedge clk) begin
        if (fifo_ready && tx_rst) begin
            $display("FAIL tb_link_tx: fifo_ready in reset at cycle %0d", cycle);
            tb_errors = tb_errors + 1;
        end
        $fwrite(trace, "%0d %021h %08h %0d %08h %08h %08h %08h %08h %08h %0d %0d %0d %0d %0d %08h %08h %0d %0d %0d\n",
                cycle, tx_word, time_count, latency_valid, latency_valid ? latency : 32'd0,
                symbols_out, blocks_out, blocks_lost, entry_errors, symbols_late,
                tx_rst, time_rst, fifo_valid, fifo_ready, popped,
                crcs_corrupted, symbols_discarded, prbs_send, crc_inject, start_hold);
        if (cycle == last_cycle) begin
            $fwrite(trace, "end %0d %0d %0d\n", popped, visible, entry_count);
            $fclose(trace);
            if (tb_errors != 0)
                $fatal(1, "tb_link_tx: %0d testbench errors", tb_errors);
            $display("tb_link_tx: %0d cycles traced", cycle);
            $finish;
        end
    end

endmodule

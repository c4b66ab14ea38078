`timescale 1ns / 1fs
module tb_cdc_toggle;
    reg  src_clk = 1'b0;
    reg  dst_clk = 1'b0;
    reg  src_rst = 1'b1;
    reg  dst_rst = 1'b1;
    reg  src_event = 1'b0;
    wire src_ready;
    wire dst_event;

    real src_half = 10.0;
    real dst_half = 5.55;

    always #(src_half) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    cdc_toggle dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_event (src_event),
        .src_ready (src_ready),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_event (dst_event)
    );

    integer errors = 0;
    integer sent = 0;
    integer received = 0;
    integer resets = 0;
    integer send_percent = 50;
    integer send_limit = 1000000;
    reg [31:0] random_state = 32'h2545_f491;

    always @(posedge src_clk) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        if (src_event && src_ready)
            sent = sent + 1;
        src_event <= ((random_state % 100) < send_percent) && (sent < send_limit);
    end

    // an event offered in the first source cycle after src_rst ends is refused and dropped,
    // and no event shows in the first destination cycle after dst_rst ends. each flag is set
    // by its reset and checked at the first edge after it.
    reg     src_armed = 1'b1;
    reg     dst_armed = 1'b1;
    reg     offered = 1'b0;
    integer first_checks = 0;
    integer releases = 2;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            src_armed <= 1'b1;
        end else if (src_armed) begin
            src_armed <= 1'b0;
            first_checks = first_checks + 1;
            if (offered && src_event !== 1'b1) begin
                $display("FAIL toggle: no event offered in the first cycle after src_rst");
                errors = errors + 1;
            end
            if (src_ready !== 1'b0) begin
                $display("FAIL toggle: event taken in the first cycle after src_rst");
                errors = errors + 1;
            end
        end
    end

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            dst_armed <= 1'b1;
        end else if (dst_armed) begin
            dst_armed <= 1'b0;
            first_checks = first_checks + 1;
            if (dst_event !== 1'b0) begin
                $display("FAIL toggle: event shown in the first cycle after dst_rst");
                errors = errors + 1;
            end
        end
    end

    always @(posedge dst_clk) begin
        if (dst_event) begin
            received = received + 1;
            if (dst_rst) begin
                $display("FAIL toggle: event during dst_rst");
                errors = errors + 1;
            end
            if (received > sent) begin
                $display("FAIL toggle: %0d events received, %0d sent", received, sent);
                errors = errors + 1;
            end
        end
    end

    task settle_and_check(input [8*24-1:0] label);
        begin
            send_percent = 0;
            repeat (40) @(posedge src_clk);
            if (sent - received > resets || received > sent) begin
                $display("FAIL toggle: %0s: sent %0d, received %0d, resets %0d", label, sent, received, resets);
                errors = errors + 1;
            end
            sent = received;
            resets = 0;
            send_percent = 50;
        end
    endtask

    // an odd number of events, then a reset of one side
    task odd_then_reset(input source_side);
        begin
            send_percent = 0;
            repeat (20) @(posedge src_clk);
            send_limit = sent + 3;
            send_percent = 100;
            repeat (60) @(posedge src_clk);
            send_percent = 0;
            send_limit = 1000000;
            repeat (20) @(posedge src_clk);
            #(src_half * 0.3);
            if (source_side) src_rst = 1'b1; else dst_rst = 1'b1;
            repeat (4) @(posedge src_clk);
            #0.2;
            if (source_side) src_rst = 1'b0; else dst_rst = 1'b0;
            releases = releases + 1;
            repeat (60) @(posedge src_clk);
            if (received != sent) begin
                $display("FAIL toggle: odd count then reset: sent %0d, received %0d", sent, received);
                errors = errors + 1;
            end
        end
    endtask

    task pulse_reset(input source_side, input integer cycles);
        begin
            #(src_half * 0.7);
            if (source_side) src_rst = 1'b1; else dst_rst = 1'b1;
            resets = resets + 1;
            repeat (cycles - 1) @(posedge src_clk);
            // the event is offered in the clock in which the reset ends
            send_percent = 100;
            @(posedge src_clk);
            offered = source_side;
            #0.2;
            if (source_side) src_rst = 1'b0; else dst_rst = 1'b0;
            releases = releases + 1;
            send_percent = 50;
            @(posedge src_clk);
            offered = 1'b0;
        end
    endtask

    initial begin
        #30;
        src_rst = 1'b0;
        dst_rst = 1'b0;
        repeat (1000) @(posedge src_clk);
        settle_and_check("steady");

        pulse_reset(1, 1);
        repeat (300) @(posedge src_clk);
        pulse_reset(0, 1);
        repeat (300) @(posedge src_clk);
        pulse_reset(1, 20);
        repeat (300) @(posedge src_clk);
        pulse_reset(0, 20);
        repeat (300) @(posedge src_clk);
        settle_and_check("resets mid-traffic");

        odd_then_reset(1);
        odd_then_reset(0);

        src_half = 3.2;
        dst_half = 17.1;
        repeat (1000) @(posedge src_clk);
        pulse_reset(0, 3);
        repeat (500) @(posedge src_clk);
        pulse_reset(1, 3);
        repeat (500) @(posedge src_clk);
        settle_and_check("slow destination");

        if (received < 300) begin
            $display("FAIL toggle: only %0d events", received);
            errors = errors + 1;
        end
        if (first_checks != releases) begin
            $display("FAIL toggle: %0d first-cycle checks for %0d releases", first_checks, releases);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_cdc_toggle: %0d events", received);
        else
            $display("FAIL tb_cdc_toggle: %0d errors", errors);
        $finish;
    end
endmodule

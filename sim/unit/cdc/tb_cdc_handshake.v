`timescale 1ns / 1fs
module tb_cdc_handshake;
    reg  src_clk = 1'b0;
    reg  dst_clk = 1'b0;
    reg  src_rst = 1'b1;
    reg  dst_rst = 1'b1;
    reg  src_valid = 1'b0;
    wire [31:0] src_data;
    wire src_ready;
    wire dst_valid;
    wire [31:0] dst_data;

    real src_half = 20.0;
    real dst_half = 10.0;

    always #(src_half) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    cdc_handshake #(.WIDTH(32)) dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_valid (src_valid),
        .src_data  (src_data),
        .src_ready (src_ready),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_valid (dst_valid),
        .dst_data  (dst_data)
    );

    integer errors = 0;
    reg [31:0] sent = 32'd0;
    reg [31:0] expected = 32'd1;
    integer received = 0;
    integer lost = 0;
    integer resets = 0;
    reg [31:0] random_state = 32'h7f4a_7c15;

    // words carry their serial number, scrambled so every bit moves
    assign src_data = (sent + 1) ^ 32'ha5a5_0ff0;

    always @(posedge src_clk) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        if (src_valid && src_ready)
            sent <= sent + 1;
        // offered throughout every reset, so also in the first cycle after it
        src_valid <= (random_state % 100) < 60 || src_rst || dst_rst;
    end

    // first cycle after a reset: the source refuses the word, the destination shows none,
    // and the word offered then is taken once both ends are active again. each flag is set
    // by its reset and checked at the first edge after it.
    reg      src_armed = 1'b1;
    reg      dst_armed = 1'b1;
    integer  first_checks = 0;
    realtime released_at = -1.0;
    realtime worst_restart = 0.0;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            src_armed <= 1'b1;
        end else if (src_armed) begin
            src_armed <= 1'b0;
            first_checks = first_checks + 1;
            if (src_ready !== 1'b0 || src_valid !== 1'b1) begin
                $display("FAIL handshake: word not offered or taken in the first cycle after src_rst");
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
            if (dst_valid !== 1'b0) begin
                $display("FAIL handshake: word shown in the first cycle after dst_rst");
                errors = errors + 1;
            end
        end
    end

    always @(posedge src_clk) begin
        if (src_valid && src_ready && released_at >= 0.0) begin
            if ($realtime - released_at > worst_restart)
                worst_restart = $realtime - released_at;
            if ($realtime - released_at > 16.0 * 2.0 * (src_half > dst_half ? src_half : dst_half)) begin
                $display("FAIL handshake: first word taken %0.1f ns after the reset ended", $realtime - released_at);
                errors = errors + 1;
            end
            released_at = -1.0;
        end
    end

    always @(posedge dst_clk) begin
        if (dst_valid) begin
            received = received + 1;
            if (dst_rst) begin
                $display("FAIL handshake: word during dst_rst");
                errors = errors + 1;
            end
            if ((dst_data ^ 32'ha5a5_0ff0) > sent || (dst_data ^ 32'ha5a5_0ff0) < expected) begin
                $display("FAIL handshake: word %0d, expected %0d, %0d sent", dst_data ^ 32'ha5a5_0ff0, expected, sent);
                errors = errors + 1;
            end
            lost = lost + ((dst_data ^ 32'ha5a5_0ff0) - expected);
            expected = (dst_data ^ 32'ha5a5_0ff0) + 1;
        end
    end

    task pulse_reset(input source_side, input integer cycles);
        begin
            #(src_half * 0.45);
            if (source_side) src_rst = 1'b1; else dst_rst = 1'b1;
            resets = resets + 1;
            repeat (cycles) @(posedge src_clk);
            #0.2;
            if (source_side) src_rst = 1'b0; else dst_rst = 1'b0;
            released_at = $realtime;
        end
    endtask

    initial begin
        #50;
        src_rst = 1'b0;
        dst_rst = 1'b0;
        repeat (500) @(posedge src_clk);
        pulse_reset(1, 1);
        repeat (200) @(posedge src_clk);
        pulse_reset(0, 1);
        repeat (200) @(posedge src_clk);
        pulse_reset(1, 15);
        repeat (200) @(posedge src_clk);
        pulse_reset(0, 15);
        repeat (200) @(posedge src_clk);

        src_half = 4.0;
        dst_half = 19.3;
        repeat (1500) @(posedge src_clk);
        pulse_reset(0, 2);
        repeat (1500) @(posedge src_clk);

        if (lost > resets) begin
            $display("FAIL handshake: %0d words lost over %0d resets", lost, resets);
            errors = errors + 1;
        end
        if (received < 300) begin
            $display("FAIL handshake: only %0d words", received);
            errors = errors + 1;
        end
        if (first_checks != resets + 2) begin
            $display("FAIL handshake: %0d first-cycle checks for %0d resets", first_checks, resets);
            errors = errors + 1;
        end
        $display("tb_cdc_handshake: first word after a reset taken within %0.1f ns", worst_restart);
        if (errors == 0)
            $display("PASS tb_cdc_handshake: %0d words, %0d lost at %0d resets", received, lost, resets);
        else
            $display("FAIL tb_cdc_handshake: %0d errors", errors);
        $finish;
    end
endmodule

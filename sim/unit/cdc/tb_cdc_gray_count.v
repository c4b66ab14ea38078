`timescale 1ns / 1fs
module tb_cdc_gray_count;
    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    reg src_rst = 1'b1;
    reg dst_rst = 1'b1;

    real src_half = 6.25;
    real dst_half = 6.2517;

    always #(src_half) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    wire [31:0] src_count;
    wire        src_valid;
    wire [31:0] dst_count;
    wire        dst_valid;
    wire [7:0]  narrow_src_count;
    wire        narrow_src_valid;
    wire [7:0]  narrow_dst_count;
    wire        narrow_dst_valid;

    cdc_gray_count #(.WIDTH(32)) dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_count (src_count),
        .src_valid (src_valid),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_count (dst_count),
        .dst_valid (dst_valid)
    );

    // eight bits wrap every 256 source cycles
    cdc_gray_count #(.WIDTH(8)) narrow (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_count (narrow_src_count),
        .src_valid (narrow_src_valid),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_count (narrow_dst_count),
        .dst_valid (narrow_dst_valid)
    );

    integer errors = 0;
    integer samples = 0;
    integer lag_limit = 4;
    reg [31:0] previous = 32'd0;
    reg        previous_valid = 1'b0;
    reg [7:0]  narrow_previous = 8'd0;
    reg [7:0]  narrow_step;
    reg [7:0]  narrow_lag;
    reg        narrow_previous_valid = 1'b0;

    integer src_down_cycles = 0;

    // neither side shows a valid count in the first cycle after its own reset ends. each flag
    // is set by its reset and checked at the first edge after it.
    reg     src_armed = 1'b1;
    reg     dst_armed = 1'b1;
    integer first_checks = 0;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            src_armed <= 1'b1;
        end else if (src_armed) begin
            src_armed <= 1'b0;
            first_checks = first_checks + 1;
            if (src_valid !== 1'b0 || narrow_src_valid !== 1'b0) begin
                $display("FAIL gray: source valid in the first cycle after src_rst");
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
            if (dst_valid !== 1'b0 || narrow_dst_valid !== 1'b0) begin
                $display("FAIL gray: destination valid in the first cycle after dst_rst");
                errors = errors + 1;
            end
        end
    end

    always @(posedge dst_clk) begin
        src_down_cycles = src_valid ? 0 : src_down_cycles + 1;
        if (dst_valid) begin
            samples = samples + 1;
            if (src_down_cycles > 4) begin
                $display("FAIL gray: dst valid %0d cycles after the source went down", src_down_cycles);
                errors = errors + 1;
            end
            if (previous_valid && dst_count < previous) begin
                $display("FAIL gray: count fell from %0d to %0d", previous, dst_count);
                errors = errors + 1;
            end
            if (dst_count > src_count || src_count - dst_count > lag_limit) begin
                $display("FAIL gray: read %0d while source is at %0d", dst_count, src_count);
                errors = errors + 1;
            end
        end
        previous = dst_count;
        previous_valid = dst_valid;

        narrow_step = narrow_dst_count - narrow_previous;
        narrow_lag = narrow_src_count - narrow_dst_count;
        if (narrow_dst_valid) begin
            if (narrow_previous_valid && narrow_step > 8'd128) begin
                $display("FAIL gray: 8-bit count went back from %0d to %0d", narrow_previous, narrow_dst_count);
                errors = errors + 1;
            end
            if (narrow_lag > lag_limit) begin
                $display("FAIL gray: 8-bit read %0d while source is at %0d", narrow_dst_count, narrow_src_count);
                errors = errors + 1;
            end
        end
        narrow_previous = narrow_dst_count;
        narrow_previous_valid = narrow_dst_valid;
    end

    task pulse_reset(input source_side, input integer cycles);
        begin
            #(src_half * 0.6);
            if (source_side) src_rst = 1'b1; else dst_rst = 1'b1;
            repeat (cycles) @(posedge src_clk);
            #0.2;
            if (source_side) src_rst = 1'b0; else dst_rst = 1'b0;
        end
    endtask

    task expect_restart;
        begin
            repeat (30) @(posedge dst_clk);
            if (!dst_valid || dst_count > 40) begin
                $display("FAIL gray: after reset valid %0d count %0d", dst_valid, dst_count);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        #40;
        src_rst = 1'b0;
        dst_rst = 1'b0;
        repeat (3000) @(posedge src_clk);
        pulse_reset(1, 5);
        expect_restart;
        repeat (1000) @(posedge src_clk);
        pulse_reset(0, 5);
        expect_restart;

        // fast source, slow reader
        src_half = 2.1;
        dst_half = 9.37;
        lag_limit = 16;
        repeat (4000) @(posedge src_clk);

        // slow source, fast reader
        src_half = 11.0;
        dst_half = 2.9;
        repeat (1500) @(posedge src_clk);

        if (samples < 1000) begin
            $display("FAIL gray: only %0d samples", samples);
            errors = errors + 1;
        end
        if (first_checks != 4) begin
            $display("FAIL gray: %0d first-cycle checks, 4 expected", first_checks);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_cdc_gray_count: %0d samples", samples);
        else
            $display("FAIL tb_cdc_gray_count: %0d errors", errors);
        $finish;
    end
endmodule

`timescale 1ns / 1fs
module tb_cdc_async_fifo #(parameter OUTPUT_STAGE = 0);
    localparam ADDR_WIDTH = 4;
    localparam LATENCY_LIMIT = 5;

    reg  wr_clk = 1'b0;
    reg  rd_clk = 1'b0;
    reg  wr_rst = 1'b1;
    reg  rd_rst = 1'b1;
    reg  wr_valid = 1'b0;
    reg  rd_ready = 1'b0;
    wire [31:0] wr_data;
    wire wr_ready;
    wire rd_valid;
    wire [31:0] rd_data;

    real wr_half = 4.5;
    real rd_half = 6.85;
    reg  wr_clock_on = 1'b1;
    reg  rd_clock_on = 1'b1;

    always begin
        #(wr_half);
        if (wr_clock_on)
            wr_clk = ~wr_clk;
    end

    always begin
        #(rd_half);
        if (rd_clock_on)
            rd_clk = ~rd_clk;
    end

    cdc_async_fifo #(.WIDTH(32), .ADDR_WIDTH(ADDR_WIDTH), .OUTPUT_STAGE(OUTPUT_STAGE)) dut (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_ready (wr_ready),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .rd_ready (rd_ready)
    );

    integer errors = 0;
    reg [31:0] random_state = 32'h1234_5678;

    function [31:0] next_random(input [31:0] value);
        reg [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    // writer: data is the serial number of the accepted write
    reg [31:0] written = 32'd0;
    integer    write_percent = 70;
    reg [31:0] wr_random = 32'h0bad_cafe;

    assign wr_data = written + 1;

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready)
            written <= written + 1;
        wr_random <= next_random(wr_random);
        // offered throughout every reset, so also in the first cycle after it
        wr_valid <= wr_rst || rd_rst || (wr_random % 100) < write_percent;
    end

    // reader
    integer    read_percent = 70;
    reg [31:0] rd_random = 32'h0ddb_a11e;
    reg [31:0] expected = 32'd1;
    reg [31:0] read_count = 32'd0;
    reg        flushed = 1'b0;
    reg [31:0] stale_below = 32'd0;
    integer    stale_window = 0;

    always @(posedge rd_clk) begin
        rd_random <= next_random(rd_random);
        rd_ready <= wr_rst || rd_rst || (rd_random % 100) < read_percent;
        if (stale_window > 0)
            stale_window = stale_window - 1;
        if (rd_valid && rd_ready) begin
            read_count <= read_count + 1;
            if (rd_data > written) begin
                $display("FAIL fifo: read %0d, never written (%0d written)", rd_data, written);
                errors = errors + 1;
            end else if (rd_data < expected) begin
                $display("FAIL fifo: read %0d out of order, expected %0d", rd_data, expected);
                errors = errors + 1;
            end else if (rd_data < stale_below) begin
                if (stale_window == 0 || (rd_data != expected && !flushed)) begin
                    $display("FAIL fifo: read %0d, written before a reset (limit %0d) at %t", rd_data, stale_below, $realtime);
                    errors = errors + 1;
                end
            end else begin
                if (rd_data != expected && !flushed) begin
                    $display("FAIL fifo: read %0d, expected %0d with no reset between", rd_data, expected);
                    errors = errors + 1;
                end
                flushed = 1'b0;
            end
            expected = rd_data + 1;
        end
    end

    // a reset of either side may drop the words written before it
    task note_reset;
        begin
            flushed = 1'b1;
            stale_below = written;
            stale_window = LATENCY_LIMIT;
        end
    endtask

    // the far side must stop within LATENCY_LIMIT of its own cycles
    integer wr_cycles_since_rd_reset = 0;
    integer rd_cycles_since_wr_reset = 0;

    always @(posedge wr_clk) begin
        if (wr_rst && wr_ready) begin
            $display("FAIL fifo: wr_ready high during wr_rst");
            errors = errors + 1;
        end
        wr_cycles_since_rd_reset = rd_rst ? wr_cycles_since_rd_reset + 1 : 0;
        if (wr_cycles_since_rd_reset > LATENCY_LIMIT && wr_ready) begin
            $display("FAIL fifo: wr_ready high %0d cycles into rd_rst", wr_cycles_since_rd_reset);
            errors = errors + 1;
        end
    end

    always @(posedge rd_clk) begin
        if (rd_rst && rd_valid) begin
            $display("FAIL fifo: rd_valid high during rd_rst");
            errors = errors + 1;
        end
        rd_cycles_since_wr_reset = wr_rst ? rd_cycles_since_wr_reset + 1 : 0;
        if (rd_cycles_since_wr_reset > LATENCY_LIMIT && rd_valid) begin
            $display("FAIL fifo: rd_valid high %0d cycles into wr_rst", rd_cycles_since_wr_reset);
            errors = errors + 1;
        end
    end

    // resets are asserted at any time and released on the side's own clock
    task reset_write_side(input integer cycles);
        begin
            #(wr_half * 0.37);
            wr_rst = 1'b1;
            note_reset;
            repeat (cycles) @(posedge wr_clk);
            #0.2 wr_rst = 1'b0;
        end
    endtask

    task reset_read_side(input integer cycles);
        begin
            #(rd_half * 0.61);
            rd_rst = 1'b1;
            note_reset;
            repeat (cycles) @(posedge rd_clk);
            #0.2 rd_rst = 1'b0;
        end
    endtask

    task reset_both(input integer cycles);
        begin
            #(wr_half * 0.53);
            wr_rst = 1'b1;
            rd_rst = 1'b1;
            note_reset;
            repeat (cycles) @(posedge wr_clk);
            #0.2 wr_rst = 1'b0;
            @(posedge rd_clk);
            #0.2 rd_rst = 1'b0;
        end
    endtask

    task run_traffic(input integer cycles);
        begin
            repeat (cycles) @(posedge wr_clk);
        end
    endtask

    task drain;
        begin
            write_percent = 0;
            read_percent = 100;
            repeat (200) @(posedge rd_clk);
            if (expected != written + 1 && written != 0) begin
                $display("FAIL fifo: drain ended at %0d, %0d written", expected, written);
                errors = errors + 1;
            end
            write_percent = 70;
            read_percent = 70;
        end
    endtask

    initial begin
        #40;
        #0.2 wr_rst = 1'b0;
        #13;
        #0.2 rd_rst = 1'b0;

        // writer faster
        run_traffic(2000);
        drain;

        // each side alone, mid-traffic, short and long
        reset_write_side(1);
        run_traffic(300);
        reset_read_side(1);
        run_traffic(300);
        reset_write_side(40);
        run_traffic(300);
        reset_read_side(40);
        run_traffic(300);
        drain;

        // overlapping and simultaneous
        reset_both(3);
        run_traffic(300);
        overlapping_resets;
        run_traffic(300);
        drain;

        // reader faster, with a full FIFO when the reset hits
        wr_half = 6.25;
        rd_half = 3.65;
        read_percent = 5;
        run_traffic(200);
        reset_read_side(5);
        read_percent = 70;
        run_traffic(500);
        write_percent = 100;
        read_percent = 100;
        run_traffic(200);
        reset_write_side(2);
        run_traffic(500);
        write_percent = 70;
        read_percent = 70;
        drain;

        // clock stopped while its side is in reset
        wr_half = 5.55;
        rd_half = 5.56;
        run_traffic(300);
        #(wr_half * 0.41);
        wr_rst = 1'b1;
        note_reset;
        #3;
        wr_clock_on = 1'b0;
        #2000;
        wr_clock_on = 1'b1;
        repeat (3) @(posedge wr_clk);
        #0.2 wr_rst = 1'b0;
        run_traffic(500);
        drain;

        // one-cycle resets of the fast side while the slow side is active, with the FIFO
        // nearly empty and then full
        wr_half = 0.9;
        rd_half = 23.0;
        write_percent = 2;
        read_percent = 100;
        repeat (300) begin
            run_traffic(97);
            reset_write_side(1);
        end
        write_percent = 70;
        read_percent = 70;
        run_traffic(3000);
        reset_write_side(1);
        run_traffic(3000);
        drain;
        wr_half = 23.0;
        rd_half = 1.9;
        run_traffic(300);
        reset_read_side(1);
        run_traffic(300);
        reset_read_side(1);
        run_traffic(300);
        drain;

        if (read_count < 2000) begin
            $display("FAIL fifo: only %0d words read", read_count);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_cdc_async_fifo: %0d written, %0d read", written, read_count);
        else
            $display("FAIL tb_cdc_async_fifo: %0d errors", errors);
        $finish;
    end

    task overlapping_resets;
        begin
            #(wr_half * 0.29);
            wr_rst = 1'b1;
            note_reset;
            repeat (5) @(posedge wr_clk);
            #(wr_half * 0.81);
            rd_rst = 1'b1;
            repeat (3) @(posedge wr_clk);
            #0.2 wr_rst = 1'b0;
            repeat (7) @(posedge rd_clk);
            #0.2 rd_rst = 1'b0;
        end
    endtask
endmodule

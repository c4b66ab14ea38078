`timescale 1ns / 1ps
`default_nettype none

module tb_transpose_address;

    parameter SLOT_PITCH     = 602;
    parameter EXPECTED_PITCH = SLOT_PITCH;

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg        in_valid = 1'b0;
    reg  [4:0] in_slot = 5'd0;
    reg  [6:0] in_first_rb = 7'd0;
    reg  [9:0] in_k = 10'd0;
    wire       out_valid;
    wire [4:0] out_bank, out_bank_next;
    wire [8:0] out_row;

    transpose_address #(.SLOT_PITCH(SLOT_PITCH)) dut (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (in_valid),
        .in_slot       (in_slot),
        .in_first_rb   (in_first_rb),
        .in_k          (in_k),
        .out_valid     (out_valid),
        .out_bank      (out_bank),
        .out_bank_next (out_bank_next),
        .out_row       (out_row)
    );

    always #5 clk = ~clk;

    // every slot, first block and k of a legal allocation, checked three clocks later
    integer slot, rb, k, pair, checked, errors;
    integer expected [0:2];
    reg     [1:0] pending;

    // inputs change and outputs are checked on the falling edge
    task step;
        begin
            @(negedge clk);
            if (pending[1]) begin
                if (!out_valid || out_bank != expected[2] % 20 || out_row != expected[2] / 20
                        || out_bank_next != (expected[2] + 1) % 20) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL p %0d gives bank %0d row %0d", expected[2], out_bank, out_row);
                end
                checked = checked + 1;
            end
            pending = {pending[0], in_valid};
            expected[2] = expected[1];
            expected[1] = expected[0];
        end
    endtask

    initial begin
        checked = 0;
        errors = 0;
        pending = 2'b00;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (slot = 0; slot < 17; slot = slot + 1)
            for (rb = 0; rb < 100; rb = rb + 1)
                for (k = 0; 6 * rb + k < 600; k = k + 1) begin
                    step;
                    in_valid    = 1'b1;
                    in_slot     = slot;
                    in_first_rb = rb;
                    in_k        = k;
                    expected[0] = EXPECTED_PITCH * slot + 6 * rb + k;
                end
        step;
        in_valid = 1'b0;
        repeat (4) step;
        $display("summary address checked %0d errors %0d", checked, errors);
        if (errors != 0 || checked != 17 * 30300) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule

`timescale 1ns/1ps

module tb_demap;

    localparam LATENCY = 5;

    reg clk = 1'b0;
    always #5 clk = !clk;

    reg  [95:0] vectors [0:262143];
    reg  [31:0] setup [0:1];
    reg [8*256-1:0] dir;

    reg         rst = 1'b1;
    reg         in_valid = 1'b0;
    reg         in_zero = 1'b0;
    reg   [1:0] in_modulation = 2'd0;
    reg  [15:0] in_scale = 16'd0;
    reg  [35:0] in_y = 36'd0;
    reg  [35:0] in_expected = 36'd0;
    wire        out_valid;
    wire [35:0] out_llr;

    demap dut (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (in_valid),
        .in_y          (in_y),
        .in_modulation (in_modulation),
        .in_scale      (in_scale),
        .in_zero       (in_zero),
        .out_valid     (out_valid),
        .out_llr       (out_llr)
    );

    // expected output, delayed and cleared like the pipeline, whose reset is released one
    // clock after rst
    reg [LATENCY:1] expected_valid;
    reg      [35:0] expected_group [1:LATENCY];
    reg             held;
    integer k;

    always @(posedge clk or posedge rst)
        if (rst)
            held <= 1'b1;
        else
            held <= 1'b0;

    always @(posedge clk or posedge held)
        if (held) begin
            expected_valid <= {LATENCY{1'b0}};
        end else begin
            expected_valid <= {expected_valid[LATENCY-1:1], in_valid};
            expected_group[1] <= in_expected;
            for (k = 2; k <= LATENCY; k = k + 1)
                expected_group[k] <= expected_group[k-1];
        end

    integer checked = 0;
    integer errors = 0;

    always @(negedge clk) begin
        if (out_valid !== expected_valid[LATENCY]) begin
            if (errors < 10)
                $display("FAIL tb_demap: out_valid %b, %b expected at %0t", out_valid, expected_valid[LATENCY], $time);
            errors = errors + 1;
        end else if (expected_valid[LATENCY]) begin
            checked = checked + 1;
            if (out_llr !== expected_group[LATENCY]) begin
                if (errors < 10)
                    $display("FAIL tb_demap: group %09h, %09h expected at %0t", out_llr, expected_group[LATENCY], $time);
                errors = errors + 1;
            end
        end
    end

    integer i;
    reg [95:0] line;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("FAIL tb_demap: +dir=<vector folder> missing");
            $fatal(1);
        end
        $readmemh($sformatf("%0s/setup.hex", dir), setup);
        if (^{setup[0], setup[1]} === 1'bx) begin
            $display("FAIL tb_demap: setup.hex incomplete");
            $fatal(1);
        end
        $readmemh($sformatf("%0s/vectors.hex", dir), vectors, 0, setup[0] - 1);

        repeat (3) @(posedge clk);
        for (i = 0; i < setup[0]; i = i + 1) begin
            @(posedge clk);
            #1;
            line          = vectors[i];
            rst           = line[95];
            in_valid      = line[94];
            in_zero       = line[93];
            in_modulation = line[89:88];
            in_scale      = line[87:72];
            in_y          = line[71:36];
            in_expected   = line[35:0];
        end
        @(posedge clk);
        #1;
        rst      = 1'b0;
        in_valid = 1'b0;
        repeat (LATENCY + 2) @(posedge clk);

        if (checked != setup[1]) begin
            $display("FAIL tb_demap: %0d outputs checked, %0d expected", checked, setup[1]);
            errors = errors + 1;
        end
        if (errors != 0)
            $fatal(1, "tb_demap: %0d errors", errors);
        $display("PASS tb_demap: %0d clocks, %0d outputs checked", setup[0], checked);
        $finish;
    end

endmodule

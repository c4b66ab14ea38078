module core_results (
    input             clk,
    input             rst,

    input             engine_valid,
    input             engine_last,
    input      [9:0]  engine_k,
    input      [47:0] engine_tag,
    input      [35:0] engine_even,
    input      [35:0] engine_odd,

    output            wr_ahead_valid,
    output     [4:0]  wr_ahead_slot,
    output     [6:0]  wr_ahead_first_rb,
    output     [9:0]  wr_ahead_k,

    output            wr_valid,
    output     [4:0]  wr_slot,
    output     [6:0]  wr_first_rb,
    output     [9:0]  wr_k,
    output     [35:0] wr_even,
    output     [35:0] wr_odd,

    output     [47:0] written_tag,
    output            written_last
);

`include "core_tag.vh"

    localparam DEMAP_LATENCY = 5;
    localparam AHEAD = DEMAP_LATENCY - 3;

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    // demappers, one per engine
    wire even_valid;
    wire odd_valid;

    demap demap_even (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (engine_valid),
        .in_y          (engine_even),
        .in_modulation (engine_tag[TAG_MODULATION +: 2]),
        .in_scale      (engine_tag[TAG_SCALE +: 16]),
        .in_zero       (1'b0),
        .out_valid     (even_valid),
        .out_llr       (wr_even)
    );

    demap demap_odd (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (engine_valid),
        .in_y          (engine_odd),
        .in_modulation (engine_tag[TAG_MODULATION +: 2]),
        .in_scale      (engine_tag[TAG_SCALE +: 16]),
        .in_zero       (1'b0),
        .out_valid     (odd_valid),
        .out_llr       (wr_odd)
    );

    // address, tag and the job's last pair travel beside the demappers
    reg        valid [1:DEMAP_LATENCY];
    reg        last  [1:DEMAP_LATENCY];
    reg [9:0]  k     [1:DEMAP_LATENCY];
    reg [47:0] tag   [1:DEMAP_LATENCY];

    genvar stage;
    generate
        for (stage = 1; stage <= DEMAP_LATENCY; stage = stage + 1) begin : beside
            wire        valid_in;
            wire        last_in;
            wire [9:0]  k_in;
            wire [47:0] tag_in;

            if (stage == 1) begin : from_engine
                assign valid_in = engine_valid;
                assign last_in  = engine_last;
                assign k_in     = engine_k;
                assign tag_in   = engine_tag;
            end else begin : from_stage
                assign valid_in = valid[stage-1];
                assign last_in  = last[stage-1];
                assign k_in     = k[stage-1];
                assign tag_in   = tag[stage-1];
            end

            always @(posedge clk or posedge reset_local)
                if (reset_local)
                    valid[stage] <= 1'b0;
                else
                    valid[stage] <= valid_in;

            always @(posedge clk) begin
                last[stage] <= last_in;
                k[stage]    <= k_in;
                tag[stage]  <= tag_in;
            end
        end
    endgenerate

    assign wr_ahead_valid    = valid[AHEAD];
    assign wr_ahead_slot     = tag[AHEAD][TAG_SLOT +: 5];
    assign wr_ahead_first_rb = tag[AHEAD][TAG_FIRST_RB +: 7];
    assign wr_ahead_k        = k[AHEAD];

    assign wr_valid    = valid[DEMAP_LATENCY];
    assign wr_slot     = tag[DEMAP_LATENCY][TAG_SLOT +: 5];
    assign wr_first_rb = tag[DEMAP_LATENCY][TAG_FIRST_RB +: 7];
    assign wr_k        = k[DEMAP_LATENCY];

    assign written_tag  = tag[DEMAP_LATENCY];
    assign written_last = last[DEMAP_LATENCY];

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!reset_local && (even_valid !== valid[DEMAP_LATENCY] || odd_valid !== valid[DEMAP_LATENCY])) begin
            $display("%m: demapper output out of step with its tag at %0t", $time);
            $fatal(1);
        end
`endif

endmodule

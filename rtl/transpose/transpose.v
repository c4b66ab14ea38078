module transpose #(
    parameter SLOT_PITCH     = 602,
    parameter CHECK_CONFLICT = 1
) (
    input             clk,
    input             rst,

    input             wr_ahead_valid,
    input      [4:0]  wr_ahead_slot,
    input      [6:0]  wr_ahead_first_rb,
    input      [9:0]  wr_ahead_k,

    input             wr_valid,
    input      [4:0]  wr_slot,
    input      [6:0]  wr_first_rb,
    input      [9:0]  wr_k,
    input      [35:0] wr_even,
    input      [35:0] wr_odd,

    input             rq_valid,
    output            rq_ready,
    input      [4:0]  rq_slot,
    input      [6:0]  rq_first_rb,
    input      [9:0]  rq_start_k,
    input      [9:0]  rq_end_k,
    input      [9:0]  rq_progress,
    input             rd_allow,

    output reg [1:0]  rd_valid,
    output reg [9:0]  rd_k,
    output reg        rd_last,
    output reg [35:0] rd_even0,
    output reg [35:0] rd_odd0,
    output reg [35:0] rd_even1,
    output reg [35:0] rd_odd1
);

    // local copies of the core reset, asserted with it and released one clock later: one for
    // the write side, one for the arbiter and one for the read data
    reg [2:0] reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            reset <= 3'b111;
        else
            reset <= 3'b000;

    wire write_reset = reset[0];
    wire read_reset = reset[1];
    wire data_reset = reset[2];

    // write address from the look-ahead fields. they come three clocks ahead of the data and
    // are registered before the arithmetic, because they arrive from across the device.
    wire       ahead_valid;
    wire [4:0] ahead_bank;
    wire [8:0] ahead_row;

    transpose_address #(.SLOT_PITCH(SLOT_PITCH)) write_address (
        .clk           (clk),
        .rst           (write_reset),
        .in_valid      (wr_ahead_valid),
        .in_slot       (wr_ahead_slot),
        .in_first_rb   (wr_ahead_first_rb),
        .in_k          (wr_ahead_k),
        .out_valid     (ahead_valid),
        .out_bank      (ahead_bank),
        .out_bank_next (),
        .out_row       (ahead_row)
    );

    // write data, two stages. a bank is written only when the look-ahead announced it, so
    // the arbiter has seen every write that reaches a bank.
    reg         write1_valid;
    reg  [4:0]  write1_bank;
    reg  [8:0]  write1_row;
    reg  [71:0] write1_data;
    reg  [19:0] write2_enable;
    reg  [8:0]  write2_row;
    reg  [71:0] write2_data;
    wire [19:0] write1_select;

    always @(posedge clk or posedge write_reset)
        if (write_reset) begin
            write1_valid  <= 1'b0;
            write2_enable <= 20'd0;
        end else begin
            write1_valid  <= ahead_valid && wr_valid;
            write2_enable <= write1_valid ? write1_select : 20'd0;
        end

    always @(posedge clk) begin
        write1_bank <= ahead_bank;
        write1_row  <= ahead_row;
        write1_data <= {wr_even, wr_odd};
        write2_row  <= write1_row;
        write2_data <= write1_data;
    end

    // arbiter
    wire        issue_first, issue_second, issue_odd, issue_last;
    wire [19:0] issue_enable;
    wire [8:0]  issue_row, issue_row_zero;
    wire [9:0]  issue_k;

    transpose_read #(
        .SLOT_PITCH     (SLOT_PITCH),
        .CHECK_CONFLICT (CHECK_CONFLICT)
    ) read (
        .clk              (clk),
        .rst              (read_reset),
        .request_valid    (rq_valid),
        .request_ready    (rq_ready),
        .request_slot     (rq_slot),
        .request_first_rb (rq_first_rb),
        .request_start_k  (rq_start_k),
        .request_end_k    (rq_end_k),
        .request_progress (rq_progress),
        .read_allow       (rd_allow),
        .writer_valid     (ahead_valid),
        .writer_bank      (ahead_bank),
        .issue_first      (issue_first),
        .issue_second     (issue_second),
        .issue_enable     (issue_enable),
        .issue_odd        (issue_odd),
        .issue_row        (issue_row),
        .issue_row_zero   (issue_row_zero),
        .issue_k          (issue_k),
        .issue_last       (issue_last)
    );

    // banks. pair 0 is the only one read a row further on, as the second pair after pair 19.
    wire [71:0] bank_data [0:19];

    genvar pair;
    generate
        for (pair = 0; pair < 20; pair = pair + 1) begin : bank_pair
            wire [8:0] read_row = (pair == 0) ? issue_row_zero : issue_row;

            assign write1_select[pair] = (write1_bank == pair);

            transpose_bank #(
                .PAIR (pair),
                .ODD  (0)
            ) even_bank (
                .clk           (clk),
                .write_enable  (write2_enable[pair]),
                .write_address (write2_row),
                .write_data    (write2_data[71:36]),
                .read_enable   (issue_enable[pair]),
                .read_address  (read_row),
                .read_data     (bank_data[pair][71:36])
            );

            transpose_bank #(
                .PAIR (pair),
                .ODD  (1)
            ) odd_bank (
                .clk           (clk),
                .write_enable  (write2_enable[pair]),
                .write_address (write2_row),
                .write_data    (write2_data[35:0]),
                .read_enable   (issue_enable[pair]),
                .read_address  (read_row),
                .read_data     (bank_data[pair][35:0])
            );
        end
    endgenerate

    // read data. a bank that was not read gives zeros, so the pairs of one clock are an OR
    // over the even-numbered and over the odd-numbered bank pairs, followed by a swap.
    reg [1:0] fetch_valid, select_valid;
    reg       fetch_odd_first, select_odd_first;
    reg [9:0] fetch_k, select_k;
    reg       fetch_last, select_last;

    always @(posedge clk or posedge data_reset)
        if (data_reset) begin
            fetch_valid  <= 2'b00;
            select_valid <= 2'b00;
        end else begin
            fetch_valid  <= {issue_second, issue_first};
            select_valid <= fetch_valid;
        end

    always @(posedge clk) begin
        fetch_odd_first  <= issue_odd;
        fetch_k          <= issue_k;
        fetch_last       <= issue_last;
        select_odd_first <= fetch_odd_first;
        select_k         <= fetch_k;
        select_last      <= fetch_last;
    end

    reg [71:0] even_pair, odd_pair;
    integer    index;

    always @(*) begin
        even_pair = 72'd0;
        odd_pair  = 72'd0;
        for (index = 0; index < 20; index = index + 2) begin
            even_pair = even_pair | bank_data[index];
            odd_pair  = odd_pair | bank_data[index + 1];
        end
    end

    always @(posedge clk or posedge data_reset)
        if (data_reset)
            rd_valid <= 2'b00;
        else
            rd_valid <= select_valid;

    always @(posedge clk) begin
        rd_k                <= select_k;
        rd_last             <= select_last;
        {rd_even0, rd_odd0} <= select_odd_first ? odd_pair : even_pair;
        {rd_even1, rd_odd1} <= select_odd_first ? even_pair : odd_pair;
    end

`ifndef SYNTHESIS
    // the on-time fields must repeat the look-ahead fields of three clocks before
    reg [22:0] ahead_fields [0:2];
    reg [2:0]  ahead_known;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ahead_known <= 3'b000;
        end else begin
            ahead_known     <= {ahead_known[1:0], 1'b1};
            ahead_fields[0] <= {wr_ahead_valid, wr_ahead_slot, wr_ahead_first_rb, wr_ahead_k};
            ahead_fields[1] <= ahead_fields[0];
            ahead_fields[2] <= ahead_fields[1];
            if (ahead_known[2] && (wr_valid || ahead_fields[2][22])
                    && ahead_fields[2] != {wr_valid, wr_slot, wr_first_rb, wr_k}) begin
                $display("%m: write fields differ from their look-ahead at %0t", $time);
                $fatal(1);
            end
        end
`endif

endmodule

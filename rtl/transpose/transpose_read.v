module transpose_read #(
    parameter SLOT_PITCH     = 602,
    parameter CHECK_CONFLICT = 1
) (
    input             clk,
    input             rst,

    input             request_valid,
    output reg        request_ready,
    input      [4:0]  request_slot,
    input      [6:0]  request_first_rb,
    input      [9:0]  request_start_k,
    input      [9:0]  request_end_k,
    input      [9:0]  request_progress,
    input             read_allow,

    // writer's bank pair in the next clock's arbitration
    input             writer_valid,
    input      [4:0]  writer_bank,

    // bank pair enables and rows of the next clock, decoded from the grant
    output reg        issue_first,
    output reg        issue_second,
    output reg [19:0] issue_enable,
    output reg        issue_odd,
    output reg [8:0]  issue_row,
    output reg [8:0]  issue_row_zero,
    output reg [9:0]  issue_k,
    output reg        issue_last
);

    // request register. the requester sits across the device, so its route and the address
    // arithmetic are kept in separate clocks, and the address unit registers its own copy of
    // the fields.
    wire       accept = request_valid && request_ready;
    reg  [1:0] request_stage;
    reg  [9:0] waiting_k;
    reg  [9:0] waiting_end;

    always @(posedge clk)
        if (accept) begin
            waiting_k   <= request_start_k;
            waiting_end <= request_end_k;
        end

    // request address, ready in the third clock after the take
    wire [4:0] address_bank, address_bank_next;
    wire [8:0] address_row;

    transpose_address #(.SLOT_PITCH(SLOT_PITCH)) request_address (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (accept),
        .in_slot       (request_slot),
        .in_first_rb   (request_first_rb),
        .in_k          (request_start_k),
        .out_valid     (),
        .out_bank      (address_bank),
        .out_bank_next (address_bank_next),
        .out_row       (address_row)
    );

    // bank pair b + s mod 20, indexed by {s, b}
    wire [4:0] advance [0:255];

    genvar index;
    generate
        for (index = 0; index < 256; index = index + 1) begin : advance_table
            localparam integer BANK = ((index % 32) + (index / 32)) % 20;
            assign advance[index] = BANK[4:0];
        end
    endgenerate

    // waiting request. it becomes valid together with its address, and its limit is first
    // formed a clock earlier, from the progress of the clock after the take.
    reg         request_busy;
    reg         waiting_valid;
    reg  [9:0]  waiting_limit;
    reg  [10:0] waiting_k_plus1;
    reg  [9:0]  progress;
    reg         allow;

    wire [4:0] waiting_bank      = address_bank;
    wire [4:0] waiting_bank_next = address_bank_next;
    wire [8:0] waiting_row       = address_row;

    // current request. pairs k + 1 to k + 3 are kept with their bank pairs, and the row
    // with its successor, so that the candidates below start from registers alone.
    reg         current_valid;
    reg  [4:0]  current_bank, bank_plus1, bank_plus2, bank_plus3;
    reg  [8:0]  current_row, current_row_plus;
    reg  [9:0]  current_k;
    reg  [10:0] k_plus1, k_plus2, k_plus3;
    reg  [9:0]  current_end;
    reg  [9:0]  current_limit;
    reg  [1:0]  current_ok;
    reg  [1:0]  current_last;

    // grant
    wire grant_first  = current_valid && allow && current_ok[0];
    wire grant_second = grant_first && current_ok[1];
    wire finish       = (grant_first && current_last[0]) || (grant_second && current_last[1]);
    wire promote      = !current_valid || finish;

    reg [1:0] choice;
    always @(*)
        if (promote)
            choice = 2'd3;
        else if (grant_second)
            choice = 2'd2;
        else if (grant_first)
            choice = 2'd1;
        else
            choice = 2'd0;

    // candidates for the next clock. everything the next grant needs is computed here from
    // registers and registered, so the grant only selects among the candidates. a pair is
    // free when it lies below the limit and off the writer's bank pair.
    wire [4:0]  step_bank [0:3];
    wire [10:0] step_k    [0:3];
    wire [3:0]  free;
    wire [3:0]  last_at;

    assign step_bank[0] = current_bank;
    assign step_bank[1] = bank_plus1;
    assign step_bank[2] = bank_plus2;
    assign step_bank[3] = bank_plus3;
    assign step_k[0]    = {1'b0, current_k};
    assign step_k[1]    = k_plus1;
    assign step_k[2]    = k_plus2;
    assign step_k[3]    = k_plus3;

    genvar step;
    generate
        for (step = 0; step < 4; step = step + 1) begin : candidate
            wire hit = (CHECK_CONFLICT != 0) && writer_valid && (step_bank[step] == writer_bank);
            assign free[step]    = !hit && ({1'b0, current_limit} > step_k[step]);
            assign last_at[step] = ({1'b0, current_end} == step_k[step]);
        end
    endgenerate

    // bank pair enables of the grant
    wire [19:0] grant_enable;

    genvar pair;
    generate
        for (pair = 0; pair < 20; pair = pair + 1) begin : enable
            assign grant_enable[pair] = (grant_first && current_bank == pair)
                                        || (grant_second && bank_plus1 == pair);
        end
    endgenerate

    wire       wrap1 = (current_bank >= 5'd19);
    wire       wrap2 = (current_bank >= 5'd18);
    wire [8:0] current_row_plus2 = current_row_plus + 9'd1;

    wire        waiting_conflict0 = (CHECK_CONFLICT != 0) && writer_valid && (waiting_bank == writer_bank);
    wire        waiting_conflict1 = (CHECK_CONFLICT != 0) && writer_valid && (waiting_bank_next == writer_bank);
    wire [1:0]  waiting_ok   = {waiting_valid && !waiting_conflict1 && ({1'b0, waiting_limit} > waiting_k_plus1),
                                waiting_valid && !waiting_conflict0 && (waiting_limit > waiting_k)};
    wire [1:0]  waiting_last = {{1'b0, waiting_end} == waiting_k_plus1, waiting_end == waiting_k};

    // the progress input belongs to the request taken last, and a request is taken only
    // once the current one is fully written
    wire        current_tracked = !(accept || request_busy || waiting_valid);
    wire [10:0] current_end_plus = current_end + 1'b1;
    wire [10:0] waiting_end_plus = waiting_end + 1'b1;
    wire [9:0]  current_limit_update = !current_tracked ? current_limit :
                                       (progress <= current_end) ? progress : current_end_plus[9:0];
    wire [9:0]  waiting_limit_update = (progress <= waiting_end) ? progress : waiting_end_plus[9:0];
    wire        current_full = ({1'b0, current_limit} == current_end_plus);

    always @(posedge clk or posedge rst)
        if (rst) begin
            request_ready <= 1'b0;
            request_stage <= 2'b00;
            request_busy  <= 1'b0;
            waiting_valid <= 1'b0;
            allow         <= 1'b0;
            current_valid <= 1'b0;
            issue_first   <= 1'b0;
            issue_second  <= 1'b0;
            issue_enable  <= 20'd0;
        end else begin
            request_ready <= !accept && !request_busy && !waiting_valid && (!current_valid || current_full);
            request_stage <= {request_stage[0], accept};
            request_busy  <= accept || request_stage[0];
            waiting_valid <= request_stage[1] || (waiting_valid && !promote);
            allow         <= read_allow;
            issue_first   <= grant_first;
            issue_second  <= grant_second;
            issue_enable  <= grant_enable;
            if (choice == 2'd3)
                current_valid <= waiting_valid;
        end

    // grant bits of the next clock
    always @(posedge clk or posedge rst)
        if (rst)
            current_ok <= 2'b00;
        else
            case (choice)
                2'd0: current_ok <= free[1:0];
                2'd1: current_ok <= free[2:1];
                2'd2: current_ok <= free[3:2];
                2'd3: current_ok <= waiting_ok;
            endcase

    always @(posedge clk) begin
        progress        <= request_progress;
        waiting_k_plus1 <= waiting_k + 1'b1;

        if (request_stage[1] || waiting_valid)
            waiting_limit <= waiting_limit_update;

        case (choice)
            2'd0: begin
                current_last <= last_at[1:0];
            end
            2'd1: begin
                current_bank     <= bank_plus1;
                bank_plus1       <= bank_plus2;
                bank_plus2       <= bank_plus3;
                bank_plus3       <= advance[{3'd4, current_bank}];
                current_row      <= wrap1 ? current_row_plus : current_row;
                current_row_plus <= wrap1 ? current_row_plus2 : current_row_plus;
                current_k        <= k_plus1[9:0];
                k_plus1          <= k_plus2;
                k_plus2          <= k_plus3;
                k_plus3          <= current_k + 11'd4;
                current_last     <= last_at[2:1];
            end
            2'd2: begin
                current_bank     <= bank_plus2;
                bank_plus1       <= bank_plus3;
                bank_plus2       <= advance[{3'd4, current_bank}];
                bank_plus3       <= advance[{3'd5, current_bank}];
                current_row      <= wrap2 ? current_row_plus : current_row;
                current_row_plus <= wrap2 ? current_row_plus2 : current_row_plus;
                current_k        <= k_plus2[9:0];
                k_plus1          <= k_plus3;
                k_plus2          <= current_k + 11'd4;
                k_plus3          <= current_k + 11'd5;
                current_last     <= last_at[3:2];
            end
            2'd3: begin
                current_bank     <= waiting_bank;
                bank_plus1       <= waiting_bank_next;
                bank_plus2       <= advance[{3'd2, waiting_bank}];
                bank_plus3       <= advance[{3'd3, waiting_bank}];
                current_row      <= waiting_row;
                current_row_plus <= waiting_row + 9'd1;
                current_k        <= waiting_k;
                k_plus1          <= waiting_k_plus1;
                k_plus2          <= waiting_k + 11'd2;
                k_plus3          <= waiting_k + 11'd3;
                current_end      <= waiting_end;
                current_last     <= waiting_last;
            end
        endcase
        current_limit <= (choice == 2'd3) ? waiting_limit : current_limit_update;

        issue_odd      <= current_bank[0];
        issue_row      <= current_row;
        issue_row_zero <= wrap1 ? current_row_plus : current_row;
        issue_k        <= current_k;
        issue_last     <= finish;
    end

endmodule

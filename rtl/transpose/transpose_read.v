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

    output reg        issue_first,
    output reg        issue_second,
    output reg [4:0]  issue_bank,
    output reg [8:0]  issue_row,
    output reg [9:0]  issue_k,
    output reg        issue_last
);

    // request register. the requester sits across the device, so its route and the address
    // arithmetic are kept in separate clocks.
    wire       accept = request_valid && request_ready;
    reg  [1:0] request_stage;
    reg  [4:0] request_slot_held;
    reg  [6:0] request_first_rb_held;
    reg  [9:0] waiting_k;
    reg  [9:0] waiting_end;

    always @(posedge clk)
        if (accept) begin
            request_slot_held     <= request_slot;
            request_first_rb_held <= request_first_rb;
            waiting_k             <= request_start_k;
            waiting_end           <= request_end_k;
        end

    // request address, ready in the third clock after the take
    wire [4:0] address_bank;
    wire [8:0] address_row;

    transpose_address #(.SLOT_PITCH(SLOT_PITCH)) request_address (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (request_stage[0]),
        .in_slot     (request_slot_held),
        .in_first_rb (request_first_rb_held),
        .in_k        (waiting_k),
        .out_valid   (),
        .out_bank    (address_bank),
        .out_row     (address_row)
    );

    // waiting request. it becomes valid together with its address, and its limit is first
    // formed a clock earlier, from the progress of the clock after the take.
    reg        request_busy;
    reg        waiting_valid;
    reg  [9:0] waiting_limit;
    reg  [9:0] progress;
    reg        allow;

    wire [4:0] waiting_bank = address_bank;
    wire [8:0] waiting_row  = address_row;

    // current request
    reg        current_valid;
    reg  [4:0] current_bank;
    reg  [8:0] current_row;
    reg  [9:0] current_k;
    reg  [9:0] current_end;
    reg  [9:0] current_limit;
    reg  [1:0] current_ok;
    reg  [1:0] current_last;

    // grant
    wire grant_first  = current_valid && allow && current_ok[0];
    wire grant_second = grant_first && current_ok[1];
    wire finish       = (grant_first && current_last[0]) || (grant_second && current_last[1]);
    wire promote    = !current_valid || finish;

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
    // registers and registered, so the grant only selects among the candidates.
    wire [10:0] room = {1'b0, current_limit} - {1'b0, current_k};
    wire [10:0] rest = {1'b0, current_end} - {1'b0, current_k};
    wire [4:0]  step_bank [0:3];
    wire [8:0]  step_row  [0:3];
    wire [3:0]  free;
    wire [3:0]  last_at;

    genvar step;
    generate
        for (step = 0; step < 4; step = step + 1) begin : candidate
            wire [5:0] sum  = {1'b0, current_bank} + step;
            wire       wrap = (sum >= 6'd20);
            wire [4:0] bank = wrap ? sum[4:0] - 5'd20 : sum[4:0];
            wire       hit  = (CHECK_CONFLICT != 0) && writer_valid && (bank == writer_bank);
            assign step_bank[step] = bank;
            assign step_row[step]  = current_row + {8'd0, wrap};
            assign free[step]      = !hit && !room[10] && (room > step);
            assign last_at[step]   = (rest == step);
        end
    endgenerate

    wire [4:0]  waiting_bank_plus = (waiting_bank == 5'd19) ? 5'd0 : waiting_bank + 1'b1;
    wire [10:0] waiting_room = {1'b0, waiting_limit} - {1'b0, waiting_k};
    wire [10:0] waiting_rest = {1'b0, waiting_end} - {1'b0, waiting_k};
    wire        waiting_conflict0 = (CHECK_CONFLICT != 0) && writer_valid && (waiting_bank == writer_bank);
    wire        waiting_conflict1 = (CHECK_CONFLICT != 0) && writer_valid && (waiting_bank_plus == writer_bank);
    wire [1:0]  waiting_ok = {waiting_valid && !waiting_conflict1 && !waiting_room[10] && (waiting_room > 1),
                           waiting_valid && !waiting_conflict0 && !waiting_room[10] && (waiting_room > 0)};
    wire [1:0]  waiting_last = {waiting_rest == 1, waiting_rest == 0};

    // the progress input belongs to the request taken last, and a request is taken only
    // once the current one is fully written
    wire        current_tracked = !(accept || request_busy || waiting_valid);
    wire [10:0] current_end_plus = current_end + 1'b1;
    wire [10:0] waiting_end_plus = waiting_end + 1'b1;
    wire [9:0]  current_limit_update = !current_tracked ? current_limit :
                                    ({1'b0, progress} < current_end_plus) ? progress : current_end_plus[9:0];
    wire [9:0]  waiting_limit_update = ({1'b0, progress} < waiting_end_plus) ? progress : waiting_end_plus[9:0];
    wire        current_full = ({1'b0, current_limit} == current_end_plus);

    always @(posedge clk or posedge rst)
        if (rst) begin
            request_ready <= 1'b0;
            request_stage <= 2'b00;
            request_busy  <= 1'b0;
            waiting_valid <= 1'b0;
            allow         <= 1'b0;
            current_valid    <= 1'b0;
            current_ok       <= 2'b00;
            issue_first   <= 1'b0;
            issue_second  <= 1'b0;
        end else begin
            request_ready <= !accept && !request_busy && !waiting_valid && (!current_valid || current_full);
            request_stage <= {request_stage[0], accept};
            request_busy  <= accept || request_stage[0];
            waiting_valid <= request_stage[1] || (waiting_valid && !promote);
            allow         <= read_allow;
            issue_first   <= grant_first;
            issue_second  <= grant_second;

            case (choice)
                2'd0: current_ok <= free[1:0];
                2'd1: current_ok <= free[2:1];
                2'd2: current_ok <= free[3:2];
                2'd3: current_ok <= waiting_ok;
            endcase
            if (choice == 2'd3)
                current_valid <= waiting_valid;
        end

    always @(posedge clk) begin
        progress <= request_progress;

        if (request_stage[1] || waiting_valid)
            waiting_limit <= waiting_limit_update;

        case (choice)
            2'd0: begin
                current_last <= last_at[1:0];
            end
            2'd1: begin
                current_bank <= step_bank[1];
                current_row  <= step_row[1];
                current_k    <= current_k + 10'd1;
                current_last <= last_at[2:1];
            end
            2'd2: begin
                current_bank <= step_bank[2];
                current_row  <= step_row[2];
                current_k    <= current_k + 10'd2;
                current_last <= last_at[3:2];
            end
            2'd3: begin
                current_bank <= waiting_bank;
                current_row  <= waiting_row;
                current_k    <= waiting_k;
                current_end  <= waiting_end;
                current_last <= waiting_last;
            end
        endcase
        current_limit <= (choice == 2'd3) ? waiting_limit : current_limit_update;

        issue_bank <= current_bank;
        issue_row  <= current_row;
        issue_k    <= current_k;
        issue_last <= finish;
    end

endmodule

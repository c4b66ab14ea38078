module core_packer (
    input              clk,
    input              rst,

    input      [7:0]   order,
    input      [2:0]   tail,
    input      [3:0]   window,
    input      [3:0]   lost,
    input      [7:0]   banks,
    input      [111:0] received,
    input      [15:0]  dropped,
    input      [63:0]  planes,
    output reg         scanned_set,
    output reg [1:0]   scanned_d,

    output     [3:0]   row_address,
    input      [23:0]  row,
    output             record_enable,
    output     [8:0]   record_address,
    input      [31:0]  record,

    output reg         job_valid,
    input              job_ready,
    output reg [5:0]   job_size,
    output reg [3:0]   job_plane,
    output reg [6:0]   job_first_rb,
    output reg [47:0]  job_tag,

    output reg         plane_read,
    output reg [3:0]   plane_read_slot
);

`include "core_sizes.vh"
`include "core_lowest.vh"

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    // the steps move together; the decide step holds them all while it waits
    wire advance;

    // select: the next user of the layer's row, the next layer or the next descriptor
    reg  [2:0]  pointer;
    reg         selecting;
    reg         row_loaded;
    reg  [1:0]  select_d;
    reg  [1:0]  select_layer;
    reg  [23:0] remaining;
    reg         users_left;

    reg  [1:0]  select_bank;
    reg         select_lost;
    wire [23:0] remaining_next = remaining & (remaining - 24'd1);

    // a lost symbol has nothing to issue; any other descriptor is scanned to its end, at
    // one dropped allocation a clock after a close
    wire        leave = select_lost;
    wire        emit_alloc = selecting && !leave && row_loaded && users_left;
    wire        emit_end = selecting && (leave || (row_loaded && !users_left && select_layer == 2'd3));

    assign row_address = {select_bank, select_layer};

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            pointer <= 3'd0;
            selecting <= 1'b0;
            row_loaded <= 1'b0;
        end else if (advance) begin
            if (!selecting) begin
                if (pointer != tail) begin
                    selecting <= 1'b1;
                    select_d <= order[2*pointer[1:0] +: 2];
                    select_bank <= banks[2*order[2*pointer[1:0] +: 2] +: 2];
                    select_lost <= lost[order[2*pointer[1:0] +: 2]];
                    select_layer <= 2'd0;
                    row_loaded <= 1'b0;
                end
            end else if (emit_end) begin
                selecting <= 1'b0;
                pointer <= pointer + 3'd1;
            end else if (!row_loaded) begin
                remaining <= row;
                users_left <= row != 24'd0;
                row_loaded <= 1'b1;
            end else if (users_left) begin
                remaining <= remaining_next;
                users_left <= remaining_next != 24'd0;
            end else begin
                select_layer <= select_layer + 2'd1;
                row_loaded <= 1'b0;
            end
        end

    // the selected allocation is registered, its record is read from the table copy, and
    // the record is registered once more before the decision, because the table copy's
    // output is too late in the clock for the decision and its stall
    reg         valid1, end1;
    reg  [1:0]  d1, layer1;
    reg  [4:0]  user1;
    reg         valid2, end2;
    reg  [1:0]  d2, layer2;
    reg  [4:0]  user2;
    reg         valid3, end3;
    reg  [1:0]  d3, layer3;
    reg  [4:0]  user3;
    reg  [31:0] record3;

    assign record_enable = advance;
    reg  [1:0]  bank1;

    assign record_address = {bank1, layer1, user1};

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else if (advance) begin
            valid1 <= emit_alloc || emit_end;
            valid2 <= valid1;
            valid3 <= valid2;
        end

    always @(posedge clk)
        if (advance) begin
            end1 <= emit_end;
            d1 <= select_d;
            bank1 <= select_bank;
            layer1 <= select_layer;
            user1 <= lowest_user(remaining);
            end2 <= end1;
            d2 <= d1;
            layer2 <= layer1;
            user2 <= user1;
            end3 <= end2;
            d3 <= d2;
            layer3 <= layer2;
            user3 <= user2;
            record3 <= record;
        end

    // decide: the allocation moves into the decide register with its receive test and the
    // descriptor registers it needs, one clock old, and while it waits there they are
    // formed again for it each clock; the stall is then a function of registers
    wire [6:0] received_at [0:15];

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : entries
            assign received_at[entry] = received[7*entry +: 7];
        end
    endgenerate

    reg         valid4, end4;
    reg  [1:0]  d4, layer4;
    reg  [4:0]  user4;
    reg  [31:0] record4;
    reg         fits4;
    reg         dropped4;
    reg         window4;
    reg  [3:0]  plane4;

    wire [6:0]  end_rb3 = record3[31:25];
    wire [6:0]  end_rb4 = record4[31:25];

    // views of the descriptor registers for the allocations in steps 3 and 4, looked up
    // each clock, so the decision registers all come from one clock's registers
    reg  [6:0]  view3_received, view4_received;
    reg         view3_dropped, view4_dropped;
    reg         view3_window, view4_window;
    reg  [3:0]  view3_plane, view4_plane;

    always @(posedge clk) begin
        if (advance) begin
            view3_received <= received_at[{d2, layer2}];
            view3_dropped <= dropped[4*d2 + layer2];
            view3_window <= window[d2];
            view3_plane <= planes[16*d2 + 4*layer2 +: 4];
            view4_received <= view3_received;
            view4_dropped <= view3_dropped;
            view4_window <= view3_window;
            view4_plane <= view3_plane;
            fits4 <= end_rb3 <= view3_received;
            dropped4 <= view3_dropped;
            window4 <= view3_window;
            plane4 <= view3_plane;
        end else begin
            view3_received <= received_at[{d3, layer3}];
            view3_dropped <= dropped[4*d3 + layer3];
            view3_window <= window[d3];
            view3_plane <= planes[16*d3 + 4*layer3 +: 4];
            view4_received <= received_at[{d4, layer4}];
            view4_dropped <= dropped[4*d4 + layer4];
            view4_window <= window[d4];
            view4_plane <= planes[16*d4 + 4*layer4 +: 4];
            fits4 <= end_rb4 <= view4_received;
            dropped4 <= view4_dropped;
            window4 <= view4_window;
            plane4 <= view4_plane;
        end
    end

    always @(posedge clk or posedge reset_local)
        if (reset_local)
            valid4 <= 1'b0;
        else if (advance)
            valid4 <= valid3;

    always @(posedge clk)
        if (advance) begin
            end4 <= end3;
            d4 <= d3;
            layer4 <= layer3;
            user4 <= user3;
            record4 <= record3;
        end

    // a received allocation becomes the job, a dropped one is passed, and a receiving one
    // holds the scan
    wire [6:0]  record_rbs = record4[24:18];
    wire [1:0]  record_modulation = record4[17:16];
    wire [15:0] record_scale = record4[15:0];
    wire        is_received = !dropped4 && fits4;
    wire        is_dropped = dropped4 || (!fits4 && !window4);
    wire        take_job = valid4 && !end4 && is_received && !job_valid;
    wire        done = end4 ? !job_valid : (is_dropped || take_job);

    assign advance = !valid4 || done;

    wire taken = job_valid && job_ready;
    reg  [6:0] job_rbs;

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            job_valid <= 1'b0;
            scanned_set <= 1'b0;
        end else begin
            if (take_job)
                job_valid <= 1'b1;
            else if (taken)
                job_valid <= 1'b0;
            scanned_set <= valid4 && end4 && !job_valid;
        end

    always @(posedge clk) begin
        scanned_d <= d4;
        if (take_job) begin
            job_size <= size_index(record_rbs);
            job_plane <= plane4;
            job_first_rb <= end_rb4 - record_rbs;
            job_rbs <= record_rbs;
            job_tag <= {9'd0, end_rb4 - record_rbs, 1'b0, d4, layer4, record_scale,
                        record_modulation, layer4, user4, d4};
        end
    end

    // the front reads a job's store samples until three clocks after its last pair leaves
    // the counter, and a plane is released once every job of it has been read
    reg  [1:0] reading;
    reg  [9:0] reads_left [0:1];
    reg  [3:0] reading_slot [0:1];
    wire [9:0] job_pairs = {1'b0, job_rbs, 2'b00} + {2'd0, job_rbs, 1'b0};
    integer    tracker;

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            reading <= 2'b00;
            plane_read <= 1'b0;
        end else begin
            plane_read <= 1'b0;
            for (tracker = 0; tracker < 2; tracker = tracker + 1) begin
                if (reading[tracker]) begin
                    reads_left[tracker] <= reads_left[tracker] - 10'd1;
                    if (reads_left[tracker] == 10'd1) begin
                        reading[tracker] <= 1'b0;
                        plane_read <= 1'b1;
                        plane_read_slot <= reading_slot[tracker];
                    end
                end
                if (taken && (tracker == 0) == !reading[0]) begin
                    reading[tracker] <= 1'b1;
                    reads_left[tracker] <= job_pairs + 10'd3;
                    reading_slot[tracker] <= job_plane;
                end
            end
        end

endmodule

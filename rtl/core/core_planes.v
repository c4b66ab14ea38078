module core_planes (
    input            clk,
    input            rst,

    output reg       free_ok,
    output reg [3:0] free_slot,
    input            take,
    input      [3:0] take_slot,

    input            close,
    input      [3:0] close_slot,
    input      [4:0] close_jobs,

    input            read,
    input      [3:0] read_slot,

    output     [9:0] busy
);

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    // a slot is released once the front has read every job of its plane; releases and
    // closes name the slot, because the descriptor may already hold the next symbol
    reg [9:0] held;
    reg [9:0] closed;
    reg [4:0] jobs [0:9];
    reg [4:0] reads [0:9];
    integer   free_index;
    integer   slot;

    assign busy = held;

    // the lowest free slot, registered. A layer start chooses it and takes it in the next
    // clock, and layer starts are at least four clocks apart, so a slot is never offered
    // twice.
    reg [3:0] lowest_free;

    always @* begin
        lowest_free = 4'd0;
        for (free_index = 9; free_index >= 0; free_index = free_index - 1)
            if (!held[free_index])
                lowest_free = free_index[3:0];
    end

    always @(posedge clk) begin
        free_slot <= lowest_free;
        free_ok <= held != 10'h3ff;
    end

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            held <= 10'd0;
            closed <= 10'd0;
        end else
            for (slot = 0; slot < 10; slot = slot + 1) begin
                if (take && take_slot == slot) begin
                    held[slot] <= 1'b1;
                    closed[slot] <= 1'b0;
                    reads[slot] <= 5'd0;
                end else begin
                    if (read && read_slot == slot)
                        reads[slot] <= reads[slot] + 5'd1;
                    if (close && close_slot == slot) begin
                        closed[slot] <= 1'b1;
                        jobs[slot] <= close_jobs;
                    end
                    if (held[slot] && closed[slot] && reads[slot] == jobs[slot])
                        held[slot] <= 1'b0;
                end
            end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!reset_local) begin
            if (read && !held[read_slot]) begin
                $display("%m: read of store slot %0d that is not held at %0t", read_slot, $time);
                $fatal(1);
            end
            if (take && held[take_slot]) begin
                $display("%m: take of store slot %0d that is held at %0t", take_slot, $time);
                $fatal(1);
            end
            if (close && (!held[close_slot] || closed[close_slot])) begin
                $display("%m: close of store slot %0d in a wrong state at %0t", close_slot, $time);
                $fatal(1);
            end
        end
`endif

endmodule

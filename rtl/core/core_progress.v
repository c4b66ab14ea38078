module core_progress (
    input             clk,
    input             rst,

    input             lost_open,
    input      [1:0]  lost_d,
    input             real_open,
    input      [1:0]  real_d,

    input             wr_valid,
    input      [47:0] wr_tag,
    input      [9:0]  wr_k,
    input             wr_last,

    output reg [3:0]  last_valid,
    output reg [27:0] last_job,
    output reg        live_valid,
    output reg [8:0]  live_tag,
    output reg [9:0]  live_pairs
);

`include "core_tag.vh"

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    wire [1:0] d = wr_tag[TAG_DESCRIPTOR +: 2];
    wire [6:0] job = {wr_tag[TAG_LAYER +: 2], wr_tag[TAG_USER +: 5]};
    integer    index;
    integer    job_index;

    // the last job written in full per descriptor, and the pair written last
    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            last_valid <= 4'd0;
            live_valid <= 1'b0;
        end else begin
            // the live register is dropped when its descriptor opens again, so it is
            // never taken for an allocation of the next use
            if (wr_valid)
                live_valid <= 1'b1;
            else if ((lost_open && lost_d == live_tag[8:7]) || (real_open && real_d == live_tag[8:7]))
                live_valid <= 1'b0;
            for (index = 0; index < 4; index = index + 1) begin
                if (wr_valid && wr_last && d == index)
                    last_valid[index] <= 1'b1;
                if ((lost_open && lost_d == index) || (real_open && real_d == index))
                    last_valid[index] <= 1'b0;
            end
        end

    always @(posedge clk)
        if (wr_valid) begin
            live_tag <= {d, job};
            live_pairs <= wr_k + 10'd1;
            for (job_index = 0; job_index < 4; job_index = job_index + 1)
                if (wr_last && d == job_index)
                    last_job[7*job_index +: 7] <= job;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!reset_local && wr_valid && ((lost_open && lost_d == d) || (real_open && real_d == d))) begin
            $display("%m: write of descriptor %0d in the clock of its opening at %0t", d, $time);
            $fatal(1);
        end
`endif

endmodule

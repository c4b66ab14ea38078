// every destination sample is a count that was really reached only while the routed skew
// between the Gray bits stays below one source clock period. a reset of either side restarts
// the count, so a stamp is comparable with the other side's count only while both valid
// flags have stayed high since it was taken.
module cdc_gray_count #(
    parameter WIDTH = 32
) (
    input              src_clk,
    input              src_rst,
    output [WIDTH-1:0] src_count,
    output             src_valid,

    input              dst_clk,
    input              dst_rst,
    output [WIDTH-1:0] dst_count,
    output             dst_valid
);
    wire src_zero;
    wire src_active;
    wire dst_zero;
    wire dst_active;

    cdc_link link (
        .a_clk    (src_clk),
        .a_rst    (src_rst),
        .a_zero   (src_zero),
        .a_active (src_active),
        .b_clk    (dst_clk),
        .b_rst    (dst_rst),
        .b_zero   (dst_zero),
        .b_active (dst_active)
    );

    reg  [WIDTH-1:0] count;
    reg  [WIDTH-1:0] count_gray;
    wire [WIDTH-1:0] count_next = count + 1'b1;

    always @(posedge src_clk) begin
        if (src_zero) begin
            count <= {WIDTH{1'b0}};
            count_gray <= {WIDTH{1'b0}};
        end else begin
            count <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

    assign src_count = count;
    assign src_valid = src_active;

    wire [WIDTH-1:0] gray_in_dst;

    cdc_sync #(.WIDTH(WIDTH)) gray_sync (
        .clk (dst_clk),
        .rst (1'b0),
        .d   (count_gray),
        .q   (gray_in_dst)
    );

    // gray to binary as a prefix of xors, log2(WIDTH) levels deep instead of a WIDTH-long chain
    reg [WIDTH-1:0] binary;
    integer shift;

    always @(*) begin
        binary = gray_in_dst;
        for (shift = 1; shift < WIDTH; shift = shift * 2)
            binary = binary ^ (binary >> shift);
    end

    // the sample is only read with its valid flag, so it is never cleared
    reg [WIDTH-1:0] sampled;
    reg             sampled_valid;

    always @(posedge dst_clk)
        sampled <= binary;

    always @(posedge dst_clk) begin
        if (dst_zero)
            sampled_valid <= 1'b0;
        else
            sampled_valid <= dst_active;
    end

    assign dst_count = sampled;
    assign dst_valid = sampled_valid && dst_active;
endmodule

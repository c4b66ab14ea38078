// a reset of either side empties the FIFO, and neither side transfers until cdc_link has
// both sides active again
module cdc_async_fifo #(
    parameter WIDTH = 32,
    parameter ADDR_WIDTH = 9,
    parameter OUTPUT_STAGE = 0
) (
    input              wr_clk,
    input              wr_rst,
    input              wr_valid,
    input  [WIDTH-1:0] wr_data,
    output             wr_ready,
    output             wr_open,

    input              rd_clk,
    input              rd_rst,
    output             rd_valid,
    output [WIDTH-1:0] rd_data,
    input              rd_ready
);
    localparam DEPTH = 1 << ADDR_WIDTH;

    wire wr_zero;
    wire wr_active;
    wire rd_zero;
    wire rd_active;

    cdc_link link (
        .a_clk    (wr_clk),
        .a_rst    (wr_rst),
        .a_zero   (wr_zero),
        .a_active (wr_active),
        .b_clk    (rd_clk),
        .b_rst    (rd_rst),
        .b_zero   (rd_zero),
        .b_active (rd_active)
    );

    reg [WIDTH-1:0]      memory [0:DEPTH-1];
    reg [ADDR_WIDTH:0]   wr_pointer;
    reg [ADDR_WIDTH:0]   wr_gray;
    reg [ADDR_WIDTH:0]   rd_pointer;
    reg [ADDR_WIDTH:0]   rd_gray;

    // write side
    wire [ADDR_WIDTH:0] rd_gray_in_wr;

    cdc_sync #(.WIDTH(ADDR_WIDTH + 1)) rd_pointer_sync (
        .clk (wr_clk),
        .rst (1'b0),
        .d   (rd_gray),
        .q   (rd_gray_in_wr)
    );

    wire full = (wr_gray == {~rd_gray_in_wr[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_in_wr[ADDR_WIDTH-2:0]});
    assign wr_ready = wr_active && !full;
    assign wr_open = wr_active;
    wire push = wr_valid && wr_ready;
    wire [ADDR_WIDTH:0] wr_pointer_next = wr_pointer + 1'b1;

    always @(posedge wr_clk) begin
        if (wr_zero) begin
            wr_pointer <= {(ADDR_WIDTH + 1){1'b0}};
            wr_gray <= {(ADDR_WIDTH + 1){1'b0}};
        end else if (push) begin
            wr_pointer <= wr_pointer_next;
            wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (push)
            memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;
    end

    // read side: the memory's own output register, and with OUTPUT_STAGE a fabric register
    // behind it, because the block RAM's clock-to-output is too slow to feed the reader's
    // decisions directly
    wire [ADDR_WIDTH:0] wr_gray_in_rd;
    reg  [WIDTH-1:0]    ram_data;
    reg                 ram_valid;
    reg  [WIDTH-1:0]    stage_data;
    reg                 stage_valid;

    cdc_sync #(.WIDTH(ADDR_WIDTH + 1)) wr_pointer_sync (
        .clk (rd_clk),
        .rst (1'b0),
        .d   (wr_gray),
        .q   (wr_gray_in_rd)
    );

    wire out_valid = OUTPUT_STAGE ? stage_valid : ram_valid;
    assign rd_valid = rd_active && out_valid;
    assign rd_data = OUTPUT_STAGE ? stage_data : ram_data;
    wire pop = rd_valid && rd_ready;
    wire move = OUTPUT_STAGE && ram_valid && (!stage_valid || pop);
    wire ram_free = OUTPUT_STAGE ? (!ram_valid || move) : (!ram_valid || pop);
    wire stored = rd_gray != wr_gray_in_rd;
    wire fetch = rd_active && stored && ram_free;
    wire [ADDR_WIDTH:0] rd_pointer_next = rd_pointer + 1'b1;

    always @(posedge rd_clk) begin
        if (rd_zero) begin
            rd_pointer <= {(ADDR_WIDTH + 1){1'b0}};
            rd_gray <= {(ADDR_WIDTH + 1){1'b0}};
            ram_valid <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            if (fetch) begin
                rd_pointer <= rd_pointer_next;
                rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
            end
            if (fetch)
                ram_valid <= 1'b1;
            else if (OUTPUT_STAGE ? move : pop)
                ram_valid <= 1'b0;
            if (move)
                stage_valid <= 1'b1;
            else if (pop)
                stage_valid <= 1'b0;
        end
    end

    always @(posedge rd_clk) begin
        if (fetch)
            ram_data <= memory[rd_pointer[ADDR_WIDTH-1:0]];
        if (move)
            stage_data <= ram_data;
    end
endmodule

// Registers stand in for the FIFO's output register and the time count
// crossing, so that the paths from fifo_data and into fifo_ready are timed.

module link_tx_ooc (
    input             clk,
    input             rst,

    input             fifo_valid,
    input      [83:0] fifo_data,
    output reg        fifo_ready,

    output     [83:0] tx_word,

    input      [31:0] time_count,
    input             time_valid,
    output            latency_valid,
    output     [31:0] latency,

    output     [31:0] symbols_out,
    output     [31:0] blocks_out,
    output     [31:0] blocks_lost,
    output     [31:0] entry_errors,
    output     [31:0] symbols_late
);

    reg        fifo_valid_q;
    reg [83:0] fifo_data_q;
    reg [31:0] time_count_q;
    reg        time_valid_q;
    wire       ready;

    always @(posedge clk) begin
        fifo_valid_q <= fifo_valid;
        fifo_data_q  <= fifo_data;
        time_count_q <= time_count;
        time_valid_q <= time_valid;
        fifo_ready   <= ready;
    end

    link_tx framer (
        .clk           (clk),
        .rst           (rst),
        .flush         (1'b0),
        .fifo_valid    (fifo_valid_q),
        .fifo_data     (fifo_data_q),
        .fifo_ready    (ready),
        .tx_word       (tx_word),
        .time_count    (time_count_q),
        .time_valid    (time_valid_q),
        .latency_valid (latency_valid),
        .latency       (latency),
        .symbols_out   (symbols_out),
        .blocks_out    (blocks_out),
        .blocks_lost   (blocks_lost),
        .entry_errors  (entry_errors),
        .symbols_late  (symbols_late)
    );

endmodule

// Registers stand in for the FIFO's output register, the time count
// crossing and the link test settings, so that the paths from fifo_data and
// into fifo_ready are timed.

module link_tx_ooc (
    input             clk,
    input             rst,

    input             fifo_valid,
    input      [83:0] fifo_data,
    output reg        fifo_ready,

    output     [83:0] tx_word,
    output            start_hold,

    input      [11:0] polarity,
    input             prbs_send,
    input             crc_inject,

    input      [31:0] time_count,
    input             time_valid,
    output            latency_valid,
    output     [31:0] latency,

    output     [31:0] symbols_out,
    output     [31:0] blocks_out,
    output     [31:0] blocks_lost,
    output     [31:0] entry_errors,
    output     [31:0] symbols_late,
    output     [31:0] crcs_corrupted,
    output     [31:0] symbols_discarded
);

    reg        fifo_valid_q;
    reg [83:0] fifo_data_q;
    reg [31:0] time_count_q;
    reg        time_valid_q;
    reg [11:0] polarity_q;
    reg        prbs_send_q;
    reg        crc_inject_q;
    wire       ready;

    always @(posedge clk) begin
        fifo_valid_q <= fifo_valid;
        fifo_data_q  <= fifo_data;
        time_count_q <= time_count;
        time_valid_q <= time_valid;
        polarity_q   <= polarity;
        prbs_send_q  <= prbs_send;
        crc_inject_q <= crc_inject;
        fifo_ready   <= ready;
    end

    link_tx framer (
        .clk               (clk),
        .rst               (rst),
        .flush             (1'b0),
        .fifo_valid        (fifo_valid_q),
        .fifo_data         (fifo_data_q),
        .fifo_ready        (ready),
        .tx_word           (tx_word),
        .start_hold        (start_hold),
        .polarity          (polarity_q),
        .prbs_send         (prbs_send_q),
        .crc_inject        (crc_inject_q),
        .time_count        (time_count_q),
        .time_valid        (time_valid_q),
        .latency_valid     (latency_valid),
        .latency           (latency),
        .symbols_out       (symbols_out),
        .blocks_out        (blocks_out),
        .blocks_lost       (blocks_lost),
        .entry_errors      (entry_errors),
        .symbols_late      (symbols_late),
        .crcs_corrupted    (crcs_corrupted),
        .symbols_discarded (symbols_discarded)
    );

endmodule

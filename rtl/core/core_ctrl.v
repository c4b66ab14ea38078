module core_ctrl (
    input          clk,
    input          rst,

    input          rx_valid,
    input  [71:0]  rx_data,
    output         rx_ready,

    input          rx_reset_level,
    input          tx_reset_level,
    input          tx_hold_level,

    input          table_commit,
    output [6:0]   table_entry,
    input  [63:0]  table_data,
    output         table_done,

    output         tx_valid,
    output [83:0]  tx_data,
    input          tx_ready,

    output [223:0] counters,
    output         symbol_dropped,
    output         slot_overflow
);

    // control unit
    wire         job_valid;
    wire         job_ready;
    wire [5:0]   job_size;
    wire [3:0]   job_plane;
    wire [6:0]   job_first_rb;
    wire [47:0]  job_tag;
    wire         engine_read;
    wire [3:0]   engine_read_plane;
    wire [6:0]   engine_read_first_rb;
    wire [9:0]   engine_read_m;
    wire [31:0]  engine_read_lo;
    wire [31:0]  engine_read_hi;
    wire         written_valid;
    wire [47:0]  written_tag;
    wire [9:0]   written_k;
    wire         written_last;
    wire         rq_valid;
    wire         rq_ready;
    wire [4:0]   rq_slot;
    wire [6:0]   rq_first_rb;
    wire [9:0]   rq_end_k;
    wire [9:0]   rq_progress;
    wire         rd_allow;
    wire [1:0]   rd_valid;
    wire         rd_last;
    wire [35:0]  rd_even0;
    wire [35:0]  rd_odd0;
    wire [35:0]  rd_even1;
    wire [35:0]  rd_odd1;

    core_control control (
        .clk                 (clk),
        .rst                 (rst),
        .rx_valid            (rx_valid),
        .rx_data             (rx_data),
        .rx_ready            (rx_ready),
        .rx_reset_level      (rx_reset_level),
        .tx_reset_level      (tx_reset_level),
        .tx_hold_level       (tx_hold_level),
        .table_commit        (table_commit),
        .table_entry         (table_entry),
        .table_data          (table_data),
        .table_done          (table_done),
        .tx_valid            (tx_valid),
        .tx_data             (tx_data),
        .tx_ready            (tx_ready),
        .counters            (counters),
        .symbol_dropped      (symbol_dropped),
        .slot_overflow       (slot_overflow),
        .job_valid           (job_valid),
        .job_ready           (job_ready),
        .job_size            (job_size),
        .job_plane           (job_plane),
        .job_first_rb        (job_first_rb),
        .job_tag             (job_tag),
        .store_read          (engine_read),
        .store_read_plane    (engine_read_plane),
        .store_read_first_rb (engine_read_first_rb),
        .store_read_m        (engine_read_m),
        .store_read_lo       (engine_read_lo),
        .store_read_hi       (engine_read_hi),
        .written_valid       (written_valid),
        .written_tag         (written_tag),
        .written_k           (written_k),
        .written_last        (written_last),
        .rq_valid            (rq_valid),
        .rq_ready            (rq_ready),
        .rq_slot             (rq_slot),
        .rq_first_rb         (rq_first_rb),
        .rq_end_k            (rq_end_k),
        .rq_progress         (rq_progress),
        .rd_allow            (rd_allow),
        .rd_valid            (rd_valid),
        .rd_last             (rd_last),
        .rd_even0            (rd_even0),
        .rd_odd0             (rd_odd0),
        .rd_even1            (rd_even1),
        .rd_odd1             (rd_odd1),
        .idle                ()
    );

    // engine pair
    wire         engine_valid;
    wire         engine_last;
    wire [9:0]   engine_k;
    wire [47:0]  engine_tag;
    wire [35:0]  engine_even;
    wire [35:0]  engine_odd;

    engine_pair engines (
        .clk          (clk),
        .rst          (rst),
        .job_valid    (job_valid),
        .job_ready    (job_ready),
        .job_size     (job_size),
        .job_plane    (job_plane),
        .job_first_rb (job_first_rb),
        .job_tag      (job_tag),
        .rd_en        (engine_read),
        .rd_plane     (engine_read_plane),
        .rd_first_rb  (engine_read_first_rb),
        .rd_m         (engine_read_m),
        .rd_lo        (engine_read_lo),
        .rd_hi        (engine_read_hi),
        .out_valid    (engine_valid),
        .out_first    (),
        .out_last     (engine_last),
        .out_k        (engine_k),
        .out_size     (),
        .out_tag      (engine_tag),
        .out_even     (engine_even),
        .out_odd      (engine_odd)
    );

    // demappers into the transpose array
    wire         wr_ahead_valid;
    wire [4:0]   wr_ahead_slot;
    wire [6:0]   wr_ahead_first_rb;
    wire [9:0]   wr_ahead_k;
    wire [4:0]   wr_slot;
    wire [6:0]   wr_first_rb;
    wire [35:0]  wr_even;
    wire [35:0]  wr_odd;

    core_results results (
        .clk               (clk),
        .rst               (rst),
        .engine_valid      (engine_valid),
        .engine_last       (engine_last),
        .engine_k          (engine_k),
        .engine_tag        (engine_tag),
        .engine_even       (engine_even),
        .engine_odd        (engine_odd),
        .wr_ahead_valid    (wr_ahead_valid),
        .wr_ahead_slot     (wr_ahead_slot),
        .wr_ahead_first_rb (wr_ahead_first_rb),
        .wr_ahead_k        (wr_ahead_k),
        .wr_valid          (written_valid),
        .wr_slot           (wr_slot),
        .wr_first_rb       (wr_first_rb),
        .wr_k              (written_k),
        .wr_even           (wr_even),
        .wr_odd            (wr_odd),
        .written_tag       (written_tag),
        .written_last      (written_last)
    );

    transpose transposer (
        .clk               (clk),
        .rst               (rst),
        .wr_ahead_valid    (wr_ahead_valid),
        .wr_ahead_slot     (wr_ahead_slot),
        .wr_ahead_first_rb (wr_ahead_first_rb),
        .wr_ahead_k        (wr_ahead_k),
        .wr_valid          (written_valid),
        .wr_slot           (wr_slot),
        .wr_first_rb       (wr_first_rb),
        .wr_k              (written_k),
        .wr_even           (wr_even),
        .wr_odd            (wr_odd),
        .rq_valid          (rq_valid),
        .rq_ready          (rq_ready),
        .rq_slot           (rq_slot),
        .rq_first_rb       (rq_first_rb),
        .rq_start_k        (10'd0),
        .rq_end_k          (rq_end_k),
        .rq_progress       (rq_progress),
        .rd_allow          (rd_allow),
        .rd_valid          (rd_valid),
        .rd_k              (),
        .rd_last           (rd_last),
        .rd_even0          (rd_even0),
        .rd_odd0           (rd_odd0),
        .rd_even1          (rd_even1),
        .rd_odd1           (rd_odd1)
    );

endmodule

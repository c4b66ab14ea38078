module core_control_ooc (
    input           clk,
    input           rst,
    input           rx_valid,
    input  [71:0]   rx_data,
    output          rx_ready,
    input           rx_reset_level,
    input           tx_reset_level,
    input           tx_hold_level,
    input           table_commit,
    output [6:0]    table_entry,
    input  [63:0]   table_data,
    output          table_done,
    output          tx_valid,
    output [83:0]   tx_data,
    input           tx_ready,
    output [223:0]  counters,
    output          symbol_dropped,
    output          slot_overflow,
    output          job_valid,
    input           job_ready,
    output [5:0]    job_size,
    output [3:0]    job_plane,
    output [6:0]    job_first_rb,
    output [47:0]   job_tag,
    input           store_read,
    input  [3:0]    store_read_plane,
    input  [6:0]    store_read_first_rb,
    input  [9:0]    store_read_m,
    output [31:0]   store_read_lo,
    output [31:0]   store_read_hi,
    input           written_valid,
    input  [47:0]   written_tag,
    input  [9:0]    written_k,
    input           written_last,
    output          rq_valid,
    input           rq_ready,
    output [4:0]    rq_slot,
    output [6:0]    rq_first_rb,
    output [9:0]    rq_end_k,
    output [9:0]    rq_progress,
    output          rd_allow,
    input  [1:0]    rd_valid,
    input           rd_last,
    input  [35:0]   rd_even0,
    input  [35:0]   rd_odd0,
    input  [35:0]   rd_even1,
    input  [35:0]   rd_odd1,
    output          idle
);

    // one register stage on every port, so that paths into and out of the unit are timed
    reg           rx_valid_q;
    reg  [71:0]   rx_data_q;
    reg           rx_reset_level_q;
    reg           tx_reset_level_q;
    reg           table_commit_q;
    reg  [63:0]   table_data_q;
    reg           tx_ready_q;
    reg           job_ready_q;
    reg           store_read_q;
    reg  [3:0]    store_read_plane_q;
    reg  [6:0]    store_read_first_rb_q;
    reg  [9:0]    store_read_m_q;
    reg           written_valid_q;
    reg  [47:0]   written_tag_q;
    reg  [9:0]    written_k_q;
    reg           written_last_q;
    reg           rq_ready_q;
    reg  [1:0]    rd_valid_q;
    reg           rd_last_q;
    reg  [35:0]   rd_even0_q;
    reg  [35:0]   rd_odd0_q;
    reg  [35:0]   rd_even1_q;
    reg  [35:0]   rd_odd1_q;
    wire          rx_ready_d;
    reg           rx_ready_q;
    wire [6:0]    table_entry_d;
    reg  [6:0]    table_entry_q;
    wire          table_done_d;
    reg           table_done_q;
    wire          tx_valid_d;
    reg           tx_valid_q;
    wire [83:0]   tx_data_d;
    reg  [83:0]   tx_data_q;
    wire [223:0]  counters_d;
    reg  [223:0]  counters_q;
    wire          symbol_dropped_d;
    reg           symbol_dropped_q;
    wire          slot_overflow_d;
    reg           slot_overflow_q;
    wire          job_valid_d;
    reg           job_valid_q;
    wire [5:0]    job_size_d;
    reg  [5:0]    job_size_q;
    wire [3:0]    job_plane_d;
    reg  [3:0]    job_plane_q;
    wire [6:0]    job_first_rb_d;
    reg  [6:0]    job_first_rb_q;
    wire [47:0]   job_tag_d;
    reg  [47:0]   job_tag_q;
    wire [31:0]   store_read_lo_d;
    reg  [31:0]   store_read_lo_q;
    wire [31:0]   store_read_hi_d;
    reg  [31:0]   store_read_hi_q;
    wire          rq_valid_d;
    reg           rq_valid_q;
    wire [4:0]    rq_slot_d;
    reg  [4:0]    rq_slot_q;
    wire [6:0]    rq_first_rb_d;
    reg  [6:0]    rq_first_rb_q;
    wire [9:0]    rq_end_k_d;
    reg  [9:0]    rq_end_k_q;
    wire [9:0]    rq_progress_d;
    reg  [9:0]    rq_progress_q;
    wire          rd_allow_d;
    reg           rd_allow_q;
    wire          idle_d;
    reg           idle_q;

    always @(posedge clk) begin
        rx_valid_q <= rx_valid;
        rx_data_q <= rx_data;
        rx_reset_level_q <= rx_reset_level;
        tx_reset_level_q <= tx_reset_level;
        table_commit_q <= table_commit;
        table_data_q <= table_data;
        tx_ready_q <= tx_ready;
        job_ready_q <= job_ready;
        store_read_q <= store_read;
        store_read_plane_q <= store_read_plane;
        store_read_first_rb_q <= store_read_first_rb;
        store_read_m_q <= store_read_m;
        written_valid_q <= written_valid;
        written_tag_q <= written_tag;
        written_k_q <= written_k;
        written_last_q <= written_last;
        rq_ready_q <= rq_ready;
        rd_valid_q <= rd_valid;
        rd_last_q <= rd_last;
        rd_even0_q <= rd_even0;
        rd_odd0_q <= rd_odd0;
        rd_even1_q <= rd_even1;
        rd_odd1_q <= rd_odd1;
        rx_ready_q <= rx_ready_d;
        table_entry_q <= table_entry_d;
        table_done_q <= table_done_d;
        tx_valid_q <= tx_valid_d;
        tx_data_q <= tx_data_d;
        counters_q <= counters_d;
        symbol_dropped_q <= symbol_dropped_d;
        slot_overflow_q <= slot_overflow_d;
        job_valid_q <= job_valid_d;
        job_size_q <= job_size_d;
        job_plane_q <= job_plane_d;
        job_first_rb_q <= job_first_rb_d;
        job_tag_q <= job_tag_d;
        store_read_lo_q <= store_read_lo_d;
        store_read_hi_q <= store_read_hi_d;
        rq_valid_q <= rq_valid_d;
        rq_slot_q <= rq_slot_d;
        rq_first_rb_q <= rq_first_rb_d;
        rq_end_k_q <= rq_end_k_d;
        rq_progress_q <= rq_progress_d;
        rd_allow_q <= rd_allow_d;
        idle_q <= idle_d;
    end

    assign rx_ready = rx_ready_q;
    assign table_entry = table_entry_q;
    assign table_done = table_done_q;
    assign tx_valid = tx_valid_q;
    assign tx_data = tx_data_q;
    assign counters = counters_q;
    assign symbol_dropped = symbol_dropped_q;
    assign slot_overflow = slot_overflow_q;
    assign job_valid = job_valid_q;
    assign job_size = job_size_q;
    assign job_plane = job_plane_q;
    assign job_first_rb = job_first_rb_q;
    assign job_tag = job_tag_q;
    assign store_read_lo = store_read_lo_q;
    assign store_read_hi = store_read_hi_q;
    assign rq_valid = rq_valid_q;
    assign rq_slot = rq_slot_q;
    assign rq_first_rb = rq_first_rb_q;
    assign rq_end_k = rq_end_k_q;
    assign rq_progress = rq_progress_q;
    assign rd_allow = rd_allow_q;
    assign idle = idle_q;

    core_control control (
        .clk                 (clk),
        .rst                 (rst),
        .rx_valid            (rx_valid_q),
        .rx_data             (rx_data_q),
        .rx_ready            (rx_ready_d),
        .rx_reset_level      (rx_reset_level_q),
        .tx_reset_level      (tx_reset_level_q),
        .tx_hold_level       (tx_hold_level),
        .table_commit        (table_commit_q),
        .table_entry         (table_entry_d),
        .table_data          (table_data_q),
        .table_done          (table_done_d),
        .tx_valid            (tx_valid_d),
        .tx_data             (tx_data_d),
        .tx_ready            (tx_ready_q),
        .counters            (counters_d),
        .symbol_dropped      (symbol_dropped_d),
        .slot_overflow       (slot_overflow_d),
        .job_valid           (job_valid_d),
        .job_ready           (job_ready_q),
        .job_size            (job_size_d),
        .job_plane           (job_plane_d),
        .job_first_rb        (job_first_rb_d),
        .job_tag             (job_tag_d),
        .store_read          (store_read_q),
        .store_read_plane    (store_read_plane_q),
        .store_read_first_rb (store_read_first_rb_q),
        .store_read_m        (store_read_m_q),
        .store_read_lo       (store_read_lo_d),
        .store_read_hi       (store_read_hi_d),
        .written_valid       (written_valid_q),
        .written_tag         (written_tag_q),
        .written_k           (written_k_q),
        .written_last        (written_last_q),
        .rq_valid            (rq_valid_d),
        .rq_ready            (rq_ready_q),
        .rq_slot             (rq_slot_d),
        .rq_first_rb         (rq_first_rb_d),
        .rq_end_k            (rq_end_k_d),
        .rq_progress         (rq_progress_d),
        .rd_allow            (rd_allow_d),
        .rd_valid            (rd_valid_q),
        .rd_last             (rd_last_q),
        .rd_even0            (rd_even0_q),
        .rd_odd0             (rd_odd0_q),
        .rd_even1            (rd_even1_q),
        .rd_odd1             (rd_odd1_q),
        .idle                (idle_d)
    );

endmodule

module core_control (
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
    output         slot_overflow,

    output         job_valid,
    input          job_ready,
    output [5:0]   job_size,
    output [3:0]   job_plane,
    output [6:0]   job_first_rb,
    output [47:0]  job_tag,

    input          store_read,
    input  [3:0]   store_read_plane,
    input  [6:0]   store_read_first_rb,
    input  [9:0]   store_read_m,
    output [31:0]  store_read_lo,
    output [31:0]  store_read_hi,

    input          written_valid,
    input  [47:0]  written_tag,
    input  [9:0]   written_k,
    input          written_last,

    output         rq_valid,
    input          rq_ready,
    output [4:0]   rq_slot,
    output [6:0]   rq_first_rb,
    output [9:0]   rq_end_k,
    output [9:0]   rq_progress,
    output         rd_allow,
    input  [1:0]   rd_valid,
    input          rd_last,
    input  [35:0]  rd_even0,
    input  [35:0]  rd_odd0,
    input  [35:0]  rd_even1,
    input  [35:0]  rd_odd1,

    output         idle
);

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    // reset levels of the neighbouring domains; a rise of either makes every stamp held so
    // far invalid, because the time count restarts, and a tx reset rise makes every symbol
    // open so far stale
    wire       rx_reset;
    wire       tx_reset;
    reg        rx_reset_seen;
    reg        tx_reset_seen;
    reg  [7:0] generation;
    reg  [7:0] tx_generation;

    cdc_sync #(.WIDTH(2)) reset_levels (
        .clk (clk),
        .rst (reset_local),
        .d   ({tx_reset_level, rx_reset_level}),
        .q   ({tx_reset, rx_reset})
    );

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            rx_reset_seen <= 1'b0;
            tx_reset_seen <= 1'b0;
            generation <= 8'd0;
            tx_generation <= 8'd0;
        end else begin
            rx_reset_seen <= rx_reset;
            tx_reset_seen <= tx_reset;
            if ((rx_reset && !rx_reset_seen) || (tx_reset && !tx_reset_seen))
                generation <= generation + 8'd1;
            if (tx_reset && !tx_reset_seen)
                tx_generation <= tx_generation + 8'd1;
        end

    // a symbol whose window closes normally before a tx reset rises, while it is high or
    // within 32 us of its fall has its T0 more than 44 us before the end of the 6,144 IDLE
    // words that follow, so it closes stale. The count covers a stamp from before the count
    // restarted that reaches the core late. It is kept through a core reset, and while the
    // core is in reset it follows the level from the top, because the local synchronizer
    // then reads zero.
    localparam [11:0] CLOSE_STALE_CLOCKS = 12'd2880;

    reg  [11:0] stale_run;
    reg  [1:0]  reset_seen;

    initial begin
        stale_run = 12'd0;
        reset_seen = 2'b00;
    end

    always @(posedge clk) begin
        reset_seen <= {reset_seen[0], reset_local};
        if (tx_reset || (reset_seen[1] && tx_reset_level))
            stale_run <= CLOSE_STALE_CLOCKS;
        else if (stale_run != 12'd0)
            stale_run <= stale_run - 12'd1;
    end

    // the output link's long IDLE run and test mode, which hold the start of a symbol still
    // being received
    wire tx_hold;

    cdc_sync #(.RESET_VALUE(1'b1)) hold_level (
        .clk (clk),
        .rst (reset_local),
        .d   (tx_hold_level),
        .q   (tx_hold)
    );

    // a symbol closed with drops or made lost has no stamp, so it is stale whenever the
    // output link could not start it in time
    wire stale_normal = tx_reset || stale_run != 12'd0;
    wire stale_drops = tx_reset || tx_hold;

    // table banks
    wire         table_apply;
    wire         table_staged;
    wire [1:0]   active_bank;
    wire [1:0]   staged_bank;
    wire [27:0]  bank_counts;
    wire [15:0]  bank_layers;
    wire [3:0]   banks_held;
    wire [8:0]   start_address;
    wire [9:0]   start_data;
    wire [3:0]   pack_row_address;
    wire [23:0]  pack_row;
    wire         pack_record_enable;
    wire [8:0]   pack_record_address;
    wire [31:0]  pack_record;
    wire [3:0]   read_row_address;
    wire [23:0]  read_row;
    wire [1:0]   read_union_address;
    wire [23:0]  read_union;
    wire [8:0]   read_record_address;
    wire [31:0]  read_record;

    core_table tables (
        .clk                 (clk),
        .table_commit        (table_commit),
        .table_entry         (table_entry),
        .table_data          (table_data),
        .table_done          (table_done),
        .apply               (table_apply),
        .staged              (table_staged),
        .active_bank         (active_bank),
        .staged_bank         (staged_bank),
        .bank_counts         (bank_counts),
        .bank_layers         (bank_layers),
        .banks_held          (banks_held),
        .start_address       (start_address),
        .start_data          (start_data),
        .pack_row_address    (pack_row_address),
        .pack_row            (pack_row),
        .pack_record_enable  (pack_record_enable),
        .pack_record_address (pack_record_address),
        .pack_record         (pack_record),
        .read_row_address    (read_row_address),
        .read_row            (read_row),
        .read_union_address  (read_union_address),
        .read_union          (read_union),
        .read_record_address (read_record_address),
        .read_record         (read_record)
    );

    // ingest with the walk and the store planes
    wire         lost_open;
    wire [1:0]   lost_d;
    wire [1:0]   lost_bank;
    wire [7:0]   lost_slot;
    wire [3:0]   lost_symbol;
    wire         real_open;
    wire [1:0]   real_d;
    wire [1:0]   real_bank;
    wire [7:0]   real_slot;
    wire [3:0]   real_symbol;
    wire         good;
    wire [1:0]   good_d;
    wire [1:0]   good_layer;
    wire [6:0]   good_rbs;
    wire         good_position;
    wire [40:0]  good_stamp;
    wire         layer_start;
    wire [1:0]   layer_d;
    wire [1:0]   layer_layer;
    wire         layer_dropped;
    wire         close;
    wire [1:0]   close_d;
    wire         close_normal;
    wire [1:0]   free_first;
    wire [1:0]   free_second;
    wire         free_any;
    wire         free_two;
    wire         walk_start;
    wire         walk_writes;
    wire         walk_data_valid;
    wire [63:0]  walk_data;
    wire         walk_filled;
    wire [6:0]   walk_rbs;
    wire         plane_take;
    wire [3:0]   plane_take_slot;
    wire         plane_ok;
    wire [3:0]   plane_slot;
    wire         plane_close;
    wire [3:0]   plane_close_slot;
    wire [4:0]   plane_close_jobs;
    wire         plane_read;
    wire [3:0]   plane_read_slot;
    wire [9:0]   planes_busy;

    core_ingest ingest (
        .clk              (clk),
        .rst              (rst),
        .rx_valid         (rx_valid),
        .rx_data          (rx_data),
        .rx_ready         (rx_ready),
        .rx_reset         (rx_reset),
        .generation       (generation),
        .table_apply      (table_apply),
        .table_staged     (table_staged),
        .active_bank      (active_bank),
        .staged_bank      (staged_bank),
        .bank_counts      (bank_counts),
        .bank_layers      (bank_layers),
        .free_first       (free_first),
        .free_second      (free_second),
        .free_any         (free_any),
        .free_two         (free_two),
        .lost_open        (lost_open),
        .lost_d           (lost_d),
        .lost_bank        (lost_bank),
        .lost_slot        (lost_slot),
        .lost_symbol      (lost_symbol),
        .real_open        (real_open),
        .real_d           (real_d),
        .real_bank        (real_bank),
        .real_slot        (real_slot),
        .real_symbol      (real_symbol),
        .good             (good),
        .good_d           (good_d),
        .good_layer       (good_layer),
        .good_rbs         (good_rbs),
        .good_position    (good_position),
        .good_stamp       (good_stamp),
        .layer_start      (layer_start),
        .layer_d          (layer_d),
        .layer_layer      (layer_layer),
        .layer_dropped    (layer_dropped),
        .close            (close),
        .close_d          (close_d),
        .close_normal     (close_normal),
        .walk_start       (walk_start),
        .walk_writes      (walk_writes),
        .walk_data_valid  (walk_data_valid),
        .walk_data        (walk_data),
        .walk_filled      (walk_filled),
        .walk_rbs         (walk_rbs),
        .plane_take       (plane_take),
        .plane_take_slot  (plane_take_slot),
        .plane_ok         (plane_ok),
        .plane_close      (plane_close),
        .plane_close_slot (plane_close_slot),
        .plane_close_jobs (plane_close_jobs),
        .plane_slot       (plane_slot),
        .counters         (counters),
        .symbol_dropped   (symbol_dropped),
        .slot_overflow    (slot_overflow)
    );

    wire         store_valid;
    wire [11:0]  store_address;
    wire         store_half;
    wire [31:0]  store_even;
    wire [31:0]  store_odd;

    core_walk walk (
        .clk           (clk),
        .rst           (rst),
        .layer_start   (walk_start),
        .start_layer   (layer_layer),
        .start_plane   (plane_slot),
        .start_writes  (walk_writes),
        .data_valid    (walk_data_valid),
        .data          (walk_data),
        .start_address (start_address),
        .start_data    (start_data),
        .store_valid   (store_valid),
        .store_address (store_address),
        .store_half    (store_half),
        .store_even    (store_even),
        .store_odd     (store_odd),
        .filled        (walk_filled),
        .rbs           (walk_rbs)
    );

    core_planes store_planes (
        .clk        (clk),
        .rst        (rst),
        .free_ok    (plane_ok),
        .free_slot  (plane_slot),
        .take       (plane_take),
        .take_slot  (plane_take_slot),
        .close      (plane_close),
        .close_slot (plane_close_slot),
        .close_jobs (plane_close_jobs),
        .read       (plane_read),
        .read_slot  (plane_read_slot),
        .busy       (planes_busy)
    );

    core_store store (
        .clk         (clk),
        .wr_valid    (store_valid),
        .wr_address  (store_address),
        .wr_half     (store_half),
        .wr_even     (store_even),
        .wr_odd      (store_odd),
        .rd_en       (store_read),
        .rd_plane    (store_read_plane),
        .rd_first_rb (store_read_first_rb),
        .rd_m        (store_read_m),
        .rd_lo       (store_read_lo),
        .rd_hi       (store_read_hi)
    );

    // descriptors
    wire         scanned_set;
    wire [1:0]   scanned_d;
    wire         output_set;
    wire [1:0]   output_d;
    wire [3:0]   used;
    wire [3:0]   window;
    wire [3:0]   normal;
    wire [7:0]   banks;
    wire [31:0]  slots;
    wire [15:0]  symbols;
    wire [111:0] received;
    wire [15:0]  dropped;
    wire [63:0]  planes;
    wire [163:0] stamps;
    wire [31:0]  close_generations;
    wire [3:0]   closed_stale;
    wire [3:0]   lost;
    wire [7:0]   order;
    wire [2:0]   tail;

    core_descriptors descriptors (
        .clk                (clk),
        .rst                (rst),
        .lost_open          (lost_open),
        .lost_d             (lost_d),
        .lost_bank          (lost_bank),
        .lost_slot          (lost_slot),
        .lost_symbol        (lost_symbol),
        .real_open          (real_open),
        .real_d             (real_d),
        .real_bank          (real_bank),
        .real_slot          (real_slot),
        .real_symbol        (real_symbol),
        .tx_generation      (tx_generation),
        .stale_normal       (stale_normal),
        .stale_drops        (stale_drops),
        .good               (good),
        .good_d             (good_d),
        .good_layer         (good_layer),
        .good_rbs           (good_rbs),
        .good_position      (good_position),
        .good_stamp         (good_stamp),
        .layer_start        (layer_start),
        .layer_d            (layer_d),
        .layer_layer        (layer_layer),
        .layer_plane        (plane_slot),
        .layer_dropped      (layer_dropped),
        .close              (close),
        .close_d            (close_d),
        .close_normal       (close_normal),
        .scanned_set         (scanned_set),
        .scanned_d           (scanned_d),
        .output_set         (output_set),
        .output_d           (output_d),
        .free_first         (free_first),
        .free_second        (free_second),
        .free_any           (free_any),
        .free_two           (free_two),
        .banks_held         (banks_held),
        .used               (used),
        .window             (window),
        .normal             (normal),
        .banks              (banks),
        .slots              (slots),
        .symbols            (symbols),
        .received           (received),
        .dropped            (dropped),
        .planes             (planes),
        .stamps             (stamps),
        .close_generations  (close_generations),
        .closed_stale       (closed_stale),
        .lost               (lost),
        .order              (order),
        .tail               (tail)
    );

    assign idle = used == 4'd0 && planes_busy == 10'd0;

    // packer
    core_packer packer (
        .clk             (clk),
        .rst             (rst),
        .order           (order),
        .tail            (tail),
        .window          (window),
        .lost            (lost),
        .banks           (banks),
        .received        (received),
        .dropped         (dropped),
        .planes          (planes),
        .scanned_set      (scanned_set),
        .scanned_d        (scanned_d),
        .row_address     (pack_row_address),
        .row             (pack_row),
        .record_enable   (pack_record_enable),
        .record_address  (pack_record_address),
        .record          (pack_record),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_size        (job_size),
        .job_plane       (job_plane),
        .job_first_rb    (job_first_rb),
        .job_tag         (job_tag),
        .plane_read      (plane_read),
        .plane_read_slot (plane_read_slot)
    );

    // write progress
    wire [3:0]   last_valid;
    wire [27:0]  last_job;
    wire         live_valid;
    wire [8:0]   live_tag;
    wire [9:0]   live_pairs;

    core_progress progress (
        .clk        (clk),
        .rst        (rst),
        .lost_open  (lost_open),
        .lost_d     (lost_d),
        .real_open  (real_open),
        .real_d     (real_d),
        .wr_valid   (written_valid),
        .wr_tag     (written_tag),
        .wr_k       (written_k),
        .wr_last    (written_last),
        .last_valid (last_valid),
        .last_job   (last_job),
        .live_valid (live_valid),
        .live_tag   (live_tag),
        .live_pairs (live_pairs)
    );

    // readout
    wire         cmd_valid;
    wire         cmd_ready;
    wire [2:0]   cmd_kind;
    wire [63:0]  cmd_data;

    core_readout readout (
        .clk                (clk),
        .rst                (rst),
        .order              (order),
        .tail               (tail),
        .window             (window),
        .normal             (normal),
        .banks              (banks),
        .slots              (slots),
        .symbols            (symbols),
        .received           (received),
        .dropped            (dropped),
        .stamps             (stamps),
        .close_generations  (close_generations),
        .closed_stale       (closed_stale),
        .tx_generation      (tx_generation),
        .hold_all           (tx_reset),
        .hold_open          (tx_hold),
        .output_set         (output_set),
        .output_d           (output_d),
        .last_valid         (last_valid),
        .last_job           (last_job),
        .live_valid         (live_valid),
        .live_tag           (live_tag),
        .live_pairs         (live_pairs),
        .union_address      (read_union_address),
        .union_row          (read_union),
        .row_address        (read_row_address),
        .row                (read_row),
        .record_address     (read_record_address),
        .record             (read_record),
        .rq_valid           (rq_valid),
        .rq_ready           (rq_ready),
        .rq_slot            (rq_slot),
        .rq_first_rb        (rq_first_rb),
        .rq_end_k           (rq_end_k),
        .rq_progress        (rq_progress),
        .rd_valid           (rd_valid),
        .rd_last            (rd_last),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_kind           (cmd_kind),
        .cmd_data           (cmd_data)
    );

    // LLR packing and the transmit FIFO writer
    core_pack pack (
        .clk           (clk),
        .rst           (rst),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_kind      (cmd_kind),
        .cmd_data      (cmd_data),
        .rd_valid      (rd_valid),
        .rd_even0      (rd_even0),
        .rd_odd0       (rd_odd0),
        .rd_even1      (rd_even1),
        .rd_odd1       (rd_odd1),
        .rd_allow      (rd_allow),
        .tx_reset      (tx_reset),
        .generation    (generation),
        .tx_generation (tx_generation),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .tx_ready      (tx_ready)
    );

`ifndef SYNTHESIS
    // rq_progress never counts a pair of its allocation that has not reached the write port
    integer written_pairs [0:511];
    integer entry;

    initial
        for (entry = 0; entry < 512; entry = entry + 1)
            written_pairs[entry] = 0;

    always @(posedge clk) begin
        if (!reset_local && readout.tracking &&
            rq_progress > written_pairs[{readout.d, readout.tracked}]) begin
            $display("%m: rq_progress %0d above the %0d pairs written of descriptor %0d, entry %0d at %0t",
                     rq_progress, written_pairs[{readout.d, readout.tracked}], readout.d,
                     readout.tracked, $time);
            $fatal(1);
        end
        for (entry = 0; entry < 128; entry = entry + 1) begin
            if (lost_open)
                written_pairs[{lost_d, entry[6:0]}] = 0;
            if (real_open)
                written_pairs[{real_d, entry[6:0]}] = 0;
        end
        if (written_valid)
            written_pairs[{written_tag[1:0], written_tag[8:7], written_tag[6:2]}] = written_k + 1;
    end
`endif

endmodule

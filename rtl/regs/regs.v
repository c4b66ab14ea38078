module regs #(
    parameter DISABLED_RULE = 0,
    parameter FREQUENCY_WINDOW = 2500000
) (
    input          ctrl_clk,
    input          ctrl_rst,
    input          ctrl_base_rst,
    input          rx_clk,
    // verilator lint_off SYNCASYNCNET
    input          rx_rst,
    // verilator lint_on SYNCASYNCNET
    input          core_clk,
    input          core_rst,
    input          tx_clk,
    // verilator lint_off SYNCASYNCNET
    input          tx_rst,
    // verilator lint_on SYNCASYNCNET

    input          spi_sck,
    // verilator lint_off SYNCASYNCNET
    input          spi_cs_n,
    // verilator lint_on SYNCASYNCNET
    input          spi_mosi,
    output         spi_miso,
    output         spi_miso_oe,
    output reg     irq_n,

    output         rx_soft_reset,
    output         core_soft_reset,
    output         tx_soft_reset,
    output reg     ctrl_soft_reset,

    input          rx_clock_present,
    input          rx_clock_tick,
    input          rx_aligned,
    input          rx_link_lost,
    input          rx_frame_bad,
    input  [159:0] rx_counters,
    input   [31:0] rx_link_status,
    input  [383:0] rx_lane_status,
    input  [383:0] rx_prbs_errors,
    output reg [11:0] rx_polarity,
    output         rx_settings_load,
    output         rx_settings_check,
    output  [95:0] rx_settings_offsets,
    output   [7:0] rx_settings_number,

    input          core_symbol_dropped,
    input          core_slot_overflow,
    input  [223:0] core_counters,
    output         table_commit,
    input          table_done,
    input    [6:0] table_entry,
    output  [63:0] table_data,

    input  [191:0] tx_counters,
    input          tx_latency_valid,
    input   [31:0] tx_latency,
    output reg [11:0] tx_polarity,
    output         tx_prbs_send,
    output reg     tx_crc_inject
);
    localparam [31:0] ID_VALUE      = 32'h4D44_4654;
    localparam [31:0] VERSION_VALUE = 32'h0003_0000;
    localparam [31:0] LIMIT_RESET   = 32'd3200;

    // local copies of the ctrl reset, asserted with it and released one clock later: one for
    // the port and CONTROL, one for the commit and the checker, one for the events, the
    // latency registers and the read data
    reg [2:0] reset;

    (* keep *)
    always @(posedge ctrl_clk or posedge ctrl_rst)
        if (ctrl_rst)
            reset <= 3'b111;
        else
            reset <= 3'b000;

    wire port_reset = reset[0];
    wire commit_reset = reset[1];
    wire status_reset = reset[2];

    // spi_sck side
    wire        spi_request;
    wire        spi_request_write;
    wire [15:0] spi_request_address;
    wire [31:0] spi_request_data;
    reg         spi_acknowledge;
    reg  [31:0] read_hold;

    spi_slave spi (
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_oe     (spi_miso_oe),
        .request         (spi_request),
        .request_write   (spi_request_write),
        .request_address (spi_request_address),
        .request_data    (spi_request_data),
        .acknowledge     (spi_acknowledge),
        .read_data       (read_hold)
    );

    // the select history has no reset, so that after a ctrl reset the port knows at once
    // whether a transaction is under way. requests are taken only after spi_cs_n has been
    // seen high since the reset. until then the acknowledge follows the request, which
    // drops the rest of a transaction cut by the reset.
    (* async_reg = "true" *) reg [2:0] select_history;

    initial select_history = 3'b111;

    always @(posedge ctrl_clk)
        select_history <= {select_history[1:0], spi_cs_n};

    wire deselected = select_history[2] && select_history[1];
    wire spi_request_seen;

    // not reset, so that it holds the current request when a ctrl reset ends
    cdc_sync spi_request_sync (
        .clk (ctrl_clk),
        .rst (1'b0),
        .d   (spi_request),
        .q   (spi_request_seen)
    );

    reg        spi_enable;
    reg        access_valid;
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_data;
    wire       access_stall;
    wire       access_done = access_valid && !access_stall;

    wire access_take = spi_enable && !access_valid && spi_request_seen != spi_acknowledge;

    // the address keeps its reset, which stops Yosys from merging it into the read port of
    // the shadow table. merged, the table would be read straight from the SPI request word
    // and the read data registered instead, a crossing of its own.
    always @(posedge ctrl_clk or posedge port_reset) begin
        if (port_reset) begin
            spi_enable <= 1'b0;
            spi_acknowledge <= 1'b0;
            access_valid <= 1'b0;
            access_address <= 16'd0;
        end else begin
            if (deselected)
                spi_enable <= 1'b1;

            if (!spi_enable)
                spi_acknowledge <= spi_request_seen;
            else if (access_done) begin
                access_valid <= 1'b0;
                spi_acknowledge <= ~spi_acknowledge;
            end else if (access_take) begin
                access_valid <= 1'b1;
                access_address <= spi_request_address;
            end
        end
    end

    // domain of a snapshot address, rx in bit 0, core in bit 1 and tx in bit 2. it is
    // decoded as the request is taken, to keep it off the path into the read enable.
    function [2:0] snapshot_domain(input [15:0] address);
        begin
            snapshot_domain = 3'b000;
            if (address[15:6] == 10'd0)
                case (address[5:0])
                    6'h10, 6'h11, 6'h12, 6'h13, 6'h14:
                        snapshot_domain = 3'b001;
                    6'h15, 6'h16, 6'h17, 6'h18, 6'h19, 6'h1A, 6'h1E:
                        snapshot_domain = 3'b010;
                    6'h1B, 6'h1C, 6'h1D, 6'h24:
                        snapshot_domain = 3'b100;
                    default:
                        snapshot_domain = 3'b000;
                endcase
            else if (address[15:6] == 10'd1)
                case (address[5:0])
                    6'h02:
                        snapshot_domain = 3'b001;
                    6'h0C, 6'h0D:
                        snapshot_domain = 3'b100;
                    default:
                        snapshot_domain = {2'b00, address[5:4] == 2'b01 || address[5:4] == 2'b10};
                endcase
        end
    endfunction

    reg [2:0] access_domain;

    always @(posedge ctrl_clk) begin
        if (access_take) begin
            access_write <= spi_request_write;
            access_data <= spi_request_data;
            access_domain <= snapshot_domain(spi_request_address);
        end
    end

    // address decode
    wire low_page = access_address[15:6] == 10'd0;
    wire test_page = access_address[15:6] == 10'd1;
    wire in_table = access_address[15:8] == 8'h01 && access_address[7:6] != 2'b11;
    wire write_strobe = access_done && access_write;

    wire write_control  = write_strobe && access_address == 16'h0002;
    wire write_commit   = write_strobe && access_address == 16'h0003 && access_data[0];
    wire write_events   = write_strobe && access_address == 16'h0006;
    wire write_enable   = write_strobe && access_address == 16'h0007;
    wire write_snapshot = write_strobe && access_address == 16'h0008 && access_data[0];
    wire write_limit    = write_strobe && access_address == 16'h0022;
    wire write_clear    = write_strobe && access_address == 16'h0023 && access_data[0];
    wire write_table    = write_strobe && in_table;

    wire write_rx_test     = write_strobe && access_address == 16'h0040;
    wire write_rx_polarity = write_strobe && access_address == 16'h0041;
    wire write_offset      = write_strobe && test_page && access_address[5:2] == 4'h1 &&
                             access_address[1:0] != 2'b11;
    wire write_tx_test     = write_strobe && access_address == 16'h0048;
    wire write_tx_polarity = write_strobe && access_address == 16'h0049;
    wire write_crc_inject  = write_strobe && access_address == 16'h004A && access_data[0];

    // soft resets
    reg [2:0] control;

    always @(posedge ctrl_clk or posedge port_reset) begin
        if (port_reset)
            control <= 3'd0;
        else if (write_control)
            control <= access_data[2:0];
    end

    assign rx_soft_reset = control[0];
    assign core_soft_reset = control[1];
    assign tx_soft_reset = control[2];

    // link test settings, reset with CONTROL. every write of RX_TEST or an offset register
    // takes the next settings number.
    reg        rx_test;
    reg [95:0] rx_offsets;
    reg  [7:0] settings_number;
    reg        tx_test;

    always @(posedge ctrl_clk or posedge port_reset) begin
        if (port_reset) begin
            rx_test <= 1'b0;
            rx_offsets <= 96'd0;
            settings_number <= 8'd0;
            tx_test <= 1'b0;
        end else begin
            if (write_rx_test)
                rx_test <= access_data[0];
            if (write_offset)
                case (access_address[1:0])
                    2'd0: rx_offsets[31:0] <= access_data;
                    2'd1: rx_offsets[63:32] <= access_data;
                    default: rx_offsets[95:64] <= access_data;
                endcase
            if (write_rx_test || write_offset)
                settings_number <= settings_number + 1'b1;
            if (write_tx_test)
                tx_test <= access_data[0];
        end
    end

    // the polarity registers are kept through a ctrl soft reset, so that a later rx or tx
    // reset takes the same value again. each changes only while its CONTROL bit holds the
    // domain in reset.
    reg [11:0] rx_polarity_value;
    reg [11:0] tx_polarity_value;

    wire polarity_ignored = (write_rx_polarity && !control[0]) ||
                            (write_tx_polarity && !control[2]);

    always @(posedge ctrl_clk or posedge ctrl_base_rst) begin
        if (ctrl_base_rst) begin
            rx_polarity_value <= 12'd0;
            tx_polarity_value <= 12'd0;
        end else begin
            if (write_rx_polarity && control[0])
                rx_polarity_value <= access_data[11:0];
            if (write_tx_polarity && control[2])
                tx_polarity_value <= access_data[11:0];
        end
    end

    // polarity in use, taken by each domain while it is in reset
    always @(posedge rx_clk)
        if (rx_rst)
            rx_polarity <= rx_polarity_value;

    always @(posedge tx_clk)
        if (tx_rst)
            tx_polarity <= tx_polarity_value;

    // no reset here, because the counter must hold the reset it causes for eight clocks
    // and then release it cleanly
    reg [3:0] ctrl_reset_count;

    initial begin
        ctrl_reset_count = 4'd0;
        ctrl_soft_reset = 1'b0;
    end

    always @(posedge ctrl_clk) begin
        if (write_control && access_data[3])
            ctrl_reset_count <= 4'd8;
        else if (ctrl_reset_count != 4'd0)
            ctrl_reset_count <= ctrl_reset_count - 1'b1;

        ctrl_soft_reset <= ctrl_reset_count != 4'd0;
    end

    // links to the other domains
    wire rx_zero_ctrl;
    wire rx_active_ctrl;
    wire rx_zero;
    wire rx_active;
    wire core_zero_ctrl;
    wire core_active_ctrl;
    wire core_zero;
    wire core_active;
    wire tx_zero_ctrl;
    wire tx_active_ctrl;
    wire tx_zero;
    wire tx_active;

    cdc_link rx_link (
        .a_clk    (ctrl_clk),
        .a_rst    (ctrl_rst),
        .a_zero   (rx_zero_ctrl),
        .a_active (rx_active_ctrl),
        .b_clk    (rx_clk),
        .b_rst    (rx_rst),
        .b_zero   (rx_zero),
        .b_active (rx_active)
    );

    cdc_link core_link (
        .a_clk    (ctrl_clk),
        .a_rst    (ctrl_rst),
        .a_zero   (core_zero_ctrl),
        .a_active (core_active_ctrl),
        .b_clk    (core_clk),
        .b_rst    (core_rst),
        .b_zero   (core_zero),
        .b_active (core_active)
    );

    cdc_link tx_link (
        .a_clk    (ctrl_clk),
        .a_rst    (ctrl_rst),
        .a_zero   (tx_zero_ctrl),
        .a_active (tx_active_ctrl),
        .b_clk    (tx_clk),
        .b_rst    (tx_rst),
        .b_zero   (tx_zero),
        .b_active (tx_active)
    );

    // counter snapshots
    reg          rx_snap_request;
    reg          core_snap_request;
    reg          tx_snap_request;
    wire         rx_snap_request_rx;
    wire         core_snap_request_core;
    wire         tx_snap_request_tx;
    wire         rx_snap_acknowledge;
    wire         core_snap_acknowledge;
    wire         tx_snap_acknowledge;
    wire         rx_snap_seen;
    wire         core_snap_seen;
    wire         tx_snap_seen;
    wire [159:0] rx_snapshot;
    wire [799:0] rx_status_snapshot;
    wire [223:0] core_snapshot;
    wire [191:0] tx_snapshot;

    cdc_sync rx_snap_request_sync (
        .clk (rx_clk),
        .rst (1'b0),
        .d   (rx_snap_request),
        .q   (rx_snap_request_rx)
    );

    counter_snap #(.COUNT(5)) rx_snap (
        .clk         (rx_clk),
        .zero        (rx_zero),
        .enable      (rx_active),
        .request     (rx_snap_request_rx),
        .acknowledge (rx_snap_acknowledge),
        .counters    (rx_counters),
        .snapshot    (rx_snapshot)
    );

    // the diagnostic bank copies in the same clock as the counters, so the counters'
    // acknowledge stands for both
    counter_snap #(.COUNT(25)) rx_status_snap (
        .clk         (rx_clk),
        .zero        (rx_zero),
        .enable      (rx_active),
        .request     (rx_snap_request_rx),
        .acknowledge (),
        .counters    ({rx_prbs_errors, rx_lane_status, rx_link_status}),
        .snapshot    (rx_status_snapshot)
    );

    cdc_sync rx_snap_acknowledge_sync (
        .clk (ctrl_clk),
        .rst (1'b0),
        .d   (rx_snap_acknowledge),
        .q   (rx_snap_seen)
    );

    cdc_sync core_snap_request_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (core_snap_request),
        .q   (core_snap_request_core)
    );

    counter_snap #(.COUNT(7)) core_snap (
        .clk         (core_clk),
        .zero        (core_zero),
        .enable      (core_active),
        .request     (core_snap_request_core),
        .acknowledge (core_snap_acknowledge),
        .counters    (core_counters),
        .snapshot    (core_snapshot)
    );

    cdc_sync core_snap_acknowledge_sync (
        .clk (ctrl_clk),
        .rst (1'b0),
        .d   (core_snap_acknowledge),
        .q   (core_snap_seen)
    );

    cdc_sync tx_snap_request_sync (
        .clk (tx_clk),
        .rst (1'b0),
        .d   (tx_snap_request),
        .q   (tx_snap_request_tx)
    );

    counter_snap #(.COUNT(6)) tx_snap (
        .clk         (tx_clk),
        .zero        (tx_zero),
        .enable      (tx_active),
        .request     (tx_snap_request_tx),
        .acknowledge (tx_snap_acknowledge),
        .counters    (tx_counters),
        .snapshot    (tx_snapshot)
    );

    cdc_sync tx_snap_acknowledge_sync (
        .clk (ctrl_clk),
        .rst (1'b0),
        .d   (tx_snap_acknowledge),
        .q   (tx_snap_seen)
    );

    wire rx_snap_busy = rx_active_ctrl && rx_snap_request != rx_snap_seen;
    wire core_snap_busy = core_active_ctrl && core_snap_request != core_snap_seen;
    wire tx_snap_busy = tx_active_ctrl && tx_snap_request != tx_snap_seen;

    // the request toggles have no reset. they are zeroed only once the other end is no
    // longer active, and a ctrl reset never shows there as a request.
    always @(posedge ctrl_clk) begin
        if (rx_zero_ctrl)
            rx_snap_request <= 1'b0;
        else if (write_snapshot && rx_active_ctrl && !rx_snap_busy)
            rx_snap_request <= ~rx_snap_request;

        if (core_zero_ctrl)
            core_snap_request <= 1'b0;
        else if (write_snapshot && core_active_ctrl && !core_snap_busy)
            core_snap_request <= ~core_snap_request;

        if (tx_zero_ctrl)
            tx_snap_request <= 1'b0;
        else if (write_snapshot && tx_active_ctrl && !tx_snap_busy)
            tx_snap_request <= ~tx_snap_request;
    end

    // a counter read waits while its domain is copying, because the bank is read straight
    // from the other clock domain
    wire rx_counter = access_domain[0];
    wire core_counter = access_domain[1];
    wire tx_counter = access_domain[2];

    assign access_stall = access_valid && !access_write &&
                          ((rx_counter && rx_snap_busy) || (core_counter && core_snap_busy) ||
                           (tx_counter && tx_snap_busy));

    // tables refused, copied like the other counters
    reg [31:0] tables_refused;
    reg [31:0] tables_refused_snapshot;

    initial tables_refused_snapshot = 32'd0;

    always @(posedge ctrl_clk) begin
        if (write_snapshot)
            tables_refused_snapshot <= tables_refused;
    end

    // shadow table
    reg        check_select;
    wire [6:0] check_entry;
    wire [31:0] table_a_word0;
    wire [31:0] table_a_word1;
    wire [31:0] table_b_word0;
    wire [31:0] table_b_word1;
    wire       pending;

    shadow_table shadow (
        .clk         (ctrl_clk),
        .write       (write_table && !pending),
        .write_entry (access_address[7:1]),
        .write_word  (access_address[0]),
        .write_data  (access_data),
        .a_entry     (access_address[7:1]),
        .a_word0     (table_a_word0),
        .a_word1     (table_a_word1),
        .b_entry     (check_select ? check_entry : table_entry),
        .b_word0     (table_b_word0),
        .b_word1     (table_b_word1)
    );

    assign table_data = {table_b_word1, table_b_word0};

    // rule check
    wire       check_done;
    wire       check_refused;
    wire [6:0] check_refuse_entry;
    wire [3:0] check_refuse_rule;

    table_check #(.DISABLED_RULE(DISABLED_RULE)) check (
        .clk          (ctrl_clk),
        .rst          (commit_reset),
        .start        (write_commit && !pending),
        .entry        (check_entry),
        .word         (table_b_word0),
        .done         (check_done),
        .refused      (check_refused),
        .refuse_entry (check_refuse_entry),
        .refuse_rule  (check_refuse_rule)
    );

    // commit to the core
    localparam [1:0] COMMIT_IDLE  = 2'd0;
    localparam [1:0] COMMIT_CHECK = 2'd1;
    localparam [1:0] COMMIT_SEND  = 2'd2;
    localparam [1:0] COMMIT_WAIT  = 2'd3;

    reg  [1:0]  commit_state;
    reg         commit_request;
    reg         refused;
    reg  [11:0] refuse_reason;
    wire        commit_seen_ctrl;

    assign pending = commit_state != COMMIT_IDLE;

    wire commit_refused = commit_state == COMMIT_CHECK && check_done && check_refused;
    wire commit_applied = commit_state == COMMIT_WAIT && commit_seen_ctrl;

    // the request is a level that only a ctrl reset or the acknowledge lowers, so a core
    // reset leaves a pending commit and its staged copy in place
    always @(posedge ctrl_clk or posedge commit_reset) begin
        if (commit_reset) begin
            commit_state <= COMMIT_IDLE;
            commit_request <= 1'b0;
            check_select <= 1'b0;
            refused <= 1'b0;
            refuse_reason <= 12'd0;
            tables_refused <= 32'd0;
        end else begin
            case (commit_state)
                COMMIT_IDLE:
                    if (write_commit) begin
                        check_select <= 1'b1;
                        commit_state <= COMMIT_CHECK;
                    end

                COMMIT_CHECK:
                    if (check_done) begin
                        check_select <= 1'b0;
                        if (check_refused) begin
                            refused <= 1'b1;
                            refuse_reason <= {check_refuse_rule, 1'b0, check_refuse_entry};
                            tables_refused <= tables_refused + 1'b1;
                            commit_state <= COMMIT_IDLE;
                        end else
                            commit_state <= COMMIT_SEND;
                    end

                // the acknowledge of the commit before must have fallen
                COMMIT_SEND:
                    if (!commit_seen_ctrl) begin
                        commit_request <= 1'b1;
                        commit_state <= COMMIT_WAIT;
                    end

                default:
                    if (commit_applied) begin
                        commit_request <= 1'b0;
                        refused <= 1'b0;
                        commit_state <= COMMIT_IDLE;
                    end
            endcase
        end
    end

    // core end of the commit, which runs through a core reset
    wire commit_request_core;
    reg  commit_seen;

    initial
        commit_seen = 1'b0;

    cdc_sync commit_request_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (commit_request),
        .q   (commit_request_core)
    );

    assign table_commit = commit_request_core && !commit_seen;

    always @(posedge core_clk) begin
        if (!commit_request_core)
            commit_seen <= 1'b0;
        else if (table_commit && table_done)
            commit_seen <= 1'b1;
    end

    cdc_sync #(.RESET_VALUE(1'b1)) commit_seen_sync (
        .clk (ctrl_clk),
        .rst (commit_reset),
        .d   (commit_seen),
        .q   (commit_seen_ctrl)
    );

    // status levels
    wire rx_clock_seen;
    wire rx_aligned_seen;
    wire rx_reset_seen;
    wire core_reset_seen;
    wire tx_reset_seen;

    cdc_sync #(.WIDTH(5)) status_sync (
        .clk (ctrl_clk),
        .rst (status_reset),
        .d   ({tx_rst, core_rst, rx_rst, rx_aligned, rx_clock_present}),
        .q   ({tx_reset_seen, core_reset_seen, rx_reset_seen, rx_aligned_seen, rx_clock_seen})
    );

    // events from the other domains
    wire rx_lost_event;
    wire rx_bad_event;
    wire core_dropped_event;
    wire core_overflow_event;

    cdc_toggle rx_lost_cross (
        .src_clk   (rx_clk),
        .src_rst   (rx_rst),
        .src_event (rx_link_lost),
        .src_ready (),
        .dst_clk   (ctrl_clk),
        .dst_rst   (ctrl_rst),
        .dst_event (rx_lost_event)
    );

    cdc_toggle rx_bad_cross (
        .src_clk   (rx_clk),
        .src_rst   (rx_rst),
        .src_event (rx_frame_bad),
        .src_ready (),
        .dst_clk   (ctrl_clk),
        .dst_rst   (ctrl_rst),
        .dst_event (rx_bad_event)
    );

    cdc_toggle core_dropped_cross (
        .src_clk   (core_clk),
        .src_rst   (core_rst),
        .src_event (core_symbol_dropped),
        .src_ready (),
        .dst_clk   (ctrl_clk),
        .dst_rst   (ctrl_rst),
        .dst_event (core_dropped_event)
    );

    cdc_toggle core_overflow_cross (
        .src_clk   (core_clk),
        .src_rst   (core_rst),
        .src_event (core_slot_overflow),
        .src_ready (),
        .dst_clk   (ctrl_clk),
        .dst_rst   (ctrl_rst),
        .dst_event (core_overflow_event)
    );

    // receive settings, sent whole after every write and after every restart of the rx
    // crossing, which holds them dirty while it is inactive
    reg  settings_dirty;
    wire settings_ready;
    wire settings_send = settings_dirty && rx_active_ctrl && settings_ready;

    always @(posedge ctrl_clk or posedge port_reset) begin
        if (port_reset)
            settings_dirty <= 1'b1;
        else if (write_rx_test || write_offset || !rx_active_ctrl)
            settings_dirty <= 1'b1;
        else if (settings_send)
            settings_dirty <= 1'b0;
    end

    cdc_handshake #(.WIDTH(105)) settings_cross (
        .src_clk   (ctrl_clk),
        .src_rst   (ctrl_rst),
        .src_valid (settings_send),
        .src_data  ({settings_number, rx_test, rx_offsets}),
        .src_ready (settings_ready),
        .dst_clk   (rx_clk),
        .dst_rst   (rx_rst),
        .dst_valid (rx_settings_load),
        .dst_data  ({rx_settings_number, rx_settings_check, rx_settings_offsets})
    );

    // transmit test mode and CRC injection
    cdc_sync tx_test_sync (
        .clk (tx_clk),
        .rst (1'b0),
        .d   (tx_test),
        .q   (tx_prbs_send)
    );

    // the injection request is a toggle on the shared tx link, like the snapshot requests,
    // so a reset of either side never shows as a request. a write is ignored while ctrl
    // sees tx in reset, and merged with a request that is still crossing.
    reg  crc_request;
    reg  crc_seen;
    wire crc_request_tx;
    wire crc_seen_ctrl;
    wire crc_busy = tx_active_ctrl && crc_request != crc_seen_ctrl;

    always @(posedge ctrl_clk) begin
        if (tx_zero_ctrl)
            crc_request <= 1'b0;
        else if (write_crc_inject && tx_active_ctrl && !tx_reset_seen && !crc_busy)
            crc_request <= ~crc_request;
    end

    cdc_sync crc_request_sync (
        .clk (tx_clk),
        .rst (1'b0),
        .d   (crc_request),
        .q   (crc_request_tx)
    );

    always @(posedge tx_clk) begin
        if (tx_zero) begin
            crc_seen <= 1'b0;
            tx_crc_inject <= 1'b0;
        end else begin
            tx_crc_inject <= tx_active && crc_request_tx != crc_seen;
            if (tx_active)
                crc_seen <= crc_request_tx;
        end
    end

    cdc_sync crc_acknowledge_sync (
        .clk (ctrl_clk),
        .rst (1'b0),
        .d   (crc_seen),
        .q   (crc_seen_ctrl)
    );

    // latency from the tx domain
    wire        latency_valid;
    wire [31:0] latency_value;

    cdc_handshake #(.WIDTH(32)) latency_cross (
        .src_clk   (tx_clk),
        .src_rst   (tx_rst),
        .src_valid (tx_latency_valid),
        .src_data  (tx_latency),
        .src_ready (),
        .dst_clk   (ctrl_clk),
        .dst_rst   (ctrl_rst),
        .dst_valid (latency_valid),
        .dst_data  (latency_value)
    );

    reg [31:0] latency_last;
    reg [31:0] latency_max;
    reg [31:0] latency_limit;

    wire latency_over = latency_valid && latency_value > latency_limit;

    always @(posedge ctrl_clk or posedge status_reset) begin
        if (status_reset) begin
            latency_last <= 32'd0;
            latency_max <= 32'd0;
            latency_limit <= LIMIT_RESET;
        end else begin
            if (latency_valid) begin
                latency_last <= latency_value;
                if (write_clear || latency_value > latency_max)
                    latency_max <= latency_value;
            end else if (write_clear)
                latency_max <= 32'd0;

            if (write_limit)
                latency_limit <= access_data;
        end
    end

    // forwarded clock frequency, in heartbeat edges of 4 rx_clk cycles per window
    localparam WINDOW_BITS = $clog2(FREQUENCY_WINDOW);

    reg [WINDOW_BITS-1:0] window_count;
    reg            [21:0] edge_count;
    reg                   clock_absent;
    reg             [1:0] status_settled;
    reg            [31:0] clock_count;

    wire window_end = window_count == FREQUENCY_WINDOW - 1;
    wire [21:0] edges = edge_count + rx_clock_tick;
    wire absent_now = status_settled[1] && !rx_clock_seen;

    always @(posedge ctrl_clk or posedge status_reset) begin
        if (status_reset) begin
            window_count <= {WINDOW_BITS{1'b0}};
            edge_count <= 22'd0;
            clock_absent <= 1'b0;
            status_settled <= 2'b00;
            clock_count <= 32'd0;
        end else begin
            status_settled <= {status_settled[0], 1'b1};
            if (window_end) begin
                window_count <= {WINDOW_BITS{1'b0}};
                edge_count <= 22'd0;
                clock_absent <= 1'b0;
                clock_count <= {1'b1, clock_absent || absent_now, 6'd0, edges, 2'b00};
            end else begin
                window_count <= window_count + 1'b1;
                edge_count <= edges;
                clock_absent <= clock_absent || absent_now;
            end
        end
    end

    // events and interrupt
    reg  [8:0] events;
    reg  [8:0] irq_enable;
    reg        rx_clock_before;

    wire [8:0] event_set = {
        polarity_ignored,
        core_overflow_event,
        latency_over,
        (write_table || write_commit) && pending,
        commit_applied,
        commit_refused,
        core_dropped_event,
        rx_bad_event,
        rx_lost_event || (rx_clock_before && !rx_clock_seen)
    };

    wire [8:0] event_clear = write_events ? access_data[8:0] : 9'd0;

    always @(posedge ctrl_clk or posedge status_reset) begin
        if (status_reset) begin
            events <= 9'd0;
            irq_enable <= 9'd0;
            rx_clock_before <= 1'b0;
            irq_n <= 1'b1;
        end else begin
            events <= (events & ~event_clear) | event_set;
            if (write_enable)
                irq_enable <= access_data[8:0];
            rx_clock_before <= rx_clock_seen;
            irq_n <= !(|(events & irq_enable));
        end
    end

    // read data, selected within each page and then between the pages
    reg [31:0] low_value;
    reg [31:0] test_value;
    reg [31:0] read_value;

    always @(*) begin
        case (access_address[5:0])
            6'h00: low_value = ID_VALUE;
            6'h01: low_value = VERSION_VALUE;
            6'h02: low_value = {29'd0, control};
            6'h04: low_value = {25'd0, tx_reset_seen, core_reset_seen, rx_reset_seen,
                                rx_aligned_seen, rx_clock_seen, refused, pending};
            6'h05: low_value = {20'd0, refuse_reason};
            6'h06: low_value = {23'd0, events};
            6'h07: low_value = {23'd0, irq_enable};
            6'h10: low_value = rx_snapshot[31:0];
            6'h11: low_value = rx_snapshot[63:32];
            6'h12: low_value = rx_snapshot[95:64];
            6'h13: low_value = rx_snapshot[127:96];
            6'h14: low_value = rx_snapshot[159:128];
            6'h15: low_value = core_snapshot[31:0];
            6'h16: low_value = core_snapshot[63:32];
            6'h17: low_value = core_snapshot[95:64];
            6'h18: low_value = core_snapshot[127:96];
            6'h19: low_value = core_snapshot[159:128];
            6'h1A: low_value = core_snapshot[191:160];
            6'h1B: low_value = tx_snapshot[31:0];
            6'h1C: low_value = tx_snapshot[63:32];
            6'h1D: low_value = tx_snapshot[95:64];
            6'h1E: low_value = core_snapshot[223:192];
            6'h1F: low_value = tables_refused_snapshot;
            6'h20: low_value = latency_last;
            6'h21: low_value = latency_max;
            6'h22: low_value = latency_limit;
            6'h24: low_value = tx_snapshot[127:96];
            default: low_value = 32'd0;
        endcase
    end

    // lane n status at 0x50 + n and errors at 0x60 + n, words 1 + n and 13 + n of the bank
    reg [31:0] lane_status_value;
    reg [31:0] lane_errors_value;
    integer    lane;

    always @(*) begin
        lane_status_value = 32'd0;
        lane_errors_value = 32'd0;
        for (lane = 0; lane < 12; lane = lane + 1)
            if (access_address[3:0] == lane[3:0]) begin
                lane_status_value = rx_status_snapshot[32 * (1 + lane) +: 32];
                lane_errors_value = rx_status_snapshot[32 * (13 + lane) +: 32];
            end
    end

    always @(*) begin
        test_value = 32'd0;
        case (access_address[5:4])
            2'b00:
                case (access_address[3:0])
                    4'h0: test_value = {16'd0, settings_number, 7'd0, rx_test};
                    4'h1: test_value = {20'd0, rx_polarity_value};
                    4'h2: test_value = rx_status_snapshot[31:0];
                    4'h3: test_value = clock_count;
                    4'h4: test_value = rx_offsets[31:0];
                    4'h5: test_value = rx_offsets[63:32];
                    4'h6: test_value = rx_offsets[95:64];
                    4'h8: test_value = {31'd0, tx_test};
                    4'h9: test_value = {20'd0, tx_polarity_value};
                    4'hC: test_value = tx_snapshot[159:128];
                    4'hD: test_value = tx_snapshot[191:160];
                    default: test_value = 32'd0;
                endcase
            2'b01:
                test_value = lane_status_value;
            2'b10:
                test_value = lane_errors_value;
            default:
                test_value = 32'd0;
        endcase
    end

    always @(*) begin
        if (in_table)
            read_value = access_address[0] ? table_a_word1 : table_a_word0;
        else if (low_page)
            read_value = low_value;
        else if (test_page)
            read_value = test_value;
        else
            read_value = 32'd0;
    end

    always @(posedge ctrl_clk or posedge status_reset) begin
        if (status_reset)
            read_hold <= 32'd0;
        else if (access_done && !access_write)
            read_hold <= read_value;
    end
endmodule

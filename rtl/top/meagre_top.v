module meagre_top #(
    parameter FREQUENCY_WINDOW = 2500000
) (
    input         ref_clk_25,
    input         reset_n,

    input         rx_clk_p,
    input  [11:0] rx_data_p,
`ifndef SYNTHESIS
    input         rx_clk_n,
    input  [11:0] rx_data_n,
    output        tx_clk_n,
    output [11:0] tx_data_n,
`endif
    output        tx_clk_p,
    output [11:0] tx_data_p,

    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        irq_n,
    output  [1:0] led
);
    // clocks and resets
    wire rx_clk, rx_eclk, rx_gear_reset;
    wire core_clk, ctrl_clk;
    wire tx_clk, tx_eclk, tx_gear_reset;
    wire rx_rst, core_rst, tx_rst, ctrl_rst, ctrl_base_rst, rx_power_rst;
    wire rx_clock_present, rx_clock_tick, core_pll_locked, tx_pll_locked;
    wire rx_soft_reset, core_soft_reset, tx_soft_reset, ctrl_soft_reset;

    meagre_clocks clocks (
        .ref_clk_25       (ref_clk_25),
        .reset_n          (reset_n),
        .rx_clk_p         (rx_clk_p),
        .soft_reset_rx    (rx_soft_reset),
        .soft_reset_core  (core_soft_reset),
        .soft_reset_tx    (tx_soft_reset),
        .soft_reset_ctrl  (ctrl_soft_reset),
        .rx_clk           (rx_clk),
        .rx_eclk          (rx_eclk),
        .rx_gear_reset    (rx_gear_reset),
        .core_clk         (core_clk),
        .ctrl_clk         (ctrl_clk),
        .tx_clk           (tx_clk),
        .tx_eclk          (tx_eclk),
        .tx_gear_reset    (tx_gear_reset),
        .rx_rst           (rx_rst),
        .rx_power_rst     (rx_power_rst),
        .core_rst         (core_rst),
        .tx_rst           (tx_rst),
        .ctrl_rst         (ctrl_rst),
        .ctrl_base_rst    (ctrl_base_rst),
        .rx_clock_present (rx_clock_present),
        .rx_clock_tick    (rx_clock_tick),
        .core_pll_locked  (core_pll_locked),
        .tx_pll_locked    (tx_pll_locked)
    );

`ifndef SYNTHESIS
    // the negative pins exist only in simulation; nextpnr places them with the positive pin
    assign tx_clk_n = ~tx_clk_p;
    assign tx_data_n = ~tx_data_p;
`endif

    // time counter, tx to rx
    wire [31:0] time_tx, time_rx;
    wire        time_tx_valid, time_rx_valid;

    cdc_gray_count #(.WIDTH(32)) time_cross (
        .src_clk   (tx_clk),
        .src_rst   (tx_rst),
        .src_count (time_tx),
        .src_valid (time_tx_valid),
        .dst_clk   (rx_clk),
        .dst_rst   (rx_rst),
        .dst_count (time_rx),
        .dst_valid (time_rx_valid)
    );

    // input link
    wire [83:0] rx_word;
    wire [11:0] lane_slip, lane_loadn, lane_move, lane_direction, lane_limit;

    lvds_rx_phy rx_phy (
        .rx_eclk              (rx_eclk),
        .rx_clk               (rx_clk),
        .rx_gear_reset        (rx_gear_reset),
        .rx_data_p            (rx_data_p),
        .lane_align_word      (lane_slip),
        .lane_delay_load_n    (lane_loadn),
        .lane_delay_move      (lane_move),
        .lane_delay_direction (lane_direction),
        .lane_delay_limit     (lane_limit),
        .rx_word              (rx_word)
    );

    wire        rx_entry_valid, rx_entry_ready, rx_entry_open;
    wire [71:0] rx_entry;
    wire        rx_aligned, rx_lost, rx_scanning;
    wire [31:0] rx_frames_good, rx_headers_bad, rx_frames_bad, rx_format_errors;
    wire [31:0] rx_link_losses, rx_overflows;
    wire [11:0] rx_polarity;
    wire        rx_settings_load, rx_settings_check;
    wire [95:0] rx_settings_offsets;
    wire  [7:0] rx_settings_number;
    wire [31:0] rx_link_status;
    wire [383:0] rx_lane_status, rx_prbs_errors;

    link_rx link_rx (
        .clk              (rx_clk),
        .rst              (rx_rst),
        .power_rst        (rx_power_rst),
        .phy_data         (rx_word),
        .phy_slip         (lane_slip),
        .delay_loadn      (lane_loadn),
        .delay_move       (lane_move),
        .delay_direction  (lane_direction),
        .delay_cflag      (lane_limit),
        .ts_rx            (time_rx),
        .ts_valid         (time_rx_valid),
        .polarity         (rx_polarity),
        .settings_load    (rx_settings_load),
        .settings_check   (rx_settings_check),
        .settings_offsets (rx_settings_offsets),
        .settings_number  (rx_settings_number),
        .entry_valid      (rx_entry_valid),
        .entry_data       (rx_entry),
        .entry_ready      (rx_entry_ready),
        .entry_open       (rx_entry_open),
        .aligned          (rx_aligned),
        .lost             (rx_lost),
        .scanning         (rx_scanning),
        .frames_good      (rx_frames_good),
        .headers_bad      (rx_headers_bad),
        .frames_bad       (rx_frames_bad),
        .format_errors    (rx_format_errors),
        .link_losses      (rx_link_losses),
        .overflows        (rx_overflows),
        .link_status      (rx_link_status),
        .lane_status      (rx_lane_status),
        .prbs_errors      (rx_prbs_errors)
    );

    wire rx_frame_bad = rx_entry_valid && rx_entry_ready
                        && (rx_entry[71:68] == 4'd3 || rx_entry[71:68] == 4'd4);

    wire        core_entry_valid, core_entry_ready;
    wire [71:0] core_entry;

    cdc_async_fifo #(.WIDTH(72), .ADDR_WIDTH(9)) rx_fifo (
        .wr_clk   (rx_clk),
        .wr_rst   (rx_rst),
        .wr_valid (rx_entry_valid),
        .wr_data  (rx_entry),
        .wr_ready (rx_entry_ready),
        .wr_open  (rx_entry_open),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_valid (core_entry_valid),
        .rd_data  (core_entry),
        .rd_ready (core_entry_ready)
    );

    // core
    wire        out_valid, out_ready;
    wire [83:0] out_entry;
    wire        table_commit, table_done;
    wire  [6:0] table_entry;
    wire [63:0] table_data;
    wire        core_symbol_dropped, core_slot_overflow;
    wire [223:0] core_counters;

    wire rx_rst_core, tx_rst_core;
    wire tx_start_hold;

    // these levels must keep acting while core itself is in reset, so the synchronizer
    // resets to "in reset"
    cdc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) reset_levels (
        .clk (core_clk),
        .rst (1'b0),
        .d   ({tx_rst, rx_rst}),
        .q   ({tx_rst_core, rx_rst_core})
    );

    core_ctrl core (
        .clk            (core_clk),
        .rst            (core_rst),
        .rx_valid       (core_entry_valid),
        .rx_data        (core_entry),
        .rx_ready       (core_entry_ready),
        .rx_reset_level (rx_rst_core),
        .tx_reset_level (tx_rst_core),
        .tx_hold_level  (tx_start_hold),
        .table_commit   (table_commit),
        .table_entry    (table_entry),
        .table_data     (table_data),
        .table_done     (table_done),
        .tx_valid       (out_valid),
        .tx_data        (out_entry),
        .tx_ready       (out_ready),
        .counters       (core_counters),
        .symbol_dropped (core_symbol_dropped),
        .slot_overflow  (core_slot_overflow)
    );

    // output link
    wire        tx_entry_valid, tx_entry_ready;
    wire [83:0] tx_entry;

    cdc_async_fifo #(.WIDTH(84), .ADDR_WIDTH(9), .OUTPUT_STAGE(1)) tx_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_rst),
        .wr_valid (out_valid),
        .wr_data  (out_entry),
        .wr_ready (out_ready),
        .rd_clk   (tx_clk),
        .rd_rst   (tx_rst),
        .rd_valid (tx_entry_valid),
        .rd_data  (tx_entry),
        .rd_ready (tx_entry_ready)
    );

    wire [83:0] tx_word;
    wire        latency_valid;
    wire [31:0] latency;
    wire [31:0] tx_symbols_out, tx_blocks_out, tx_blocks_lost, tx_entry_errors, tx_symbols_late;
    wire [31:0] tx_crcs_corrupted, tx_symbols_discarded;
    wire [11:0] tx_polarity;
    wire        tx_prbs_send, tx_crc_inject;

    // a core reset empties the transmit fifo on both sides, so link_tx drops its frame
    wire core_rst_tx;

    cdc_sync #(.RESET_VALUE(1'b1)) core_reset_tx (
        .clk (tx_clk),
        .rst (1'b0),
        .d   (core_rst),
        .q   (core_rst_tx)
    );

    link_tx link_tx (
        .clk               (tx_clk),
        .rst               (tx_rst),
        .flush             (core_rst_tx),
        .fifo_valid        (tx_entry_valid),
        .fifo_data         (tx_entry),
        .fifo_ready        (tx_entry_ready),
        .tx_word           (tx_word),
        .start_hold        (tx_start_hold),
        .polarity          (tx_polarity),
        .prbs_send         (tx_prbs_send),
        .crc_inject        (tx_crc_inject),
        .time_count        (time_tx),
        .time_valid        (time_tx_valid),
        .latency_valid     (latency_valid),
        .latency           (latency),
        .symbols_out       (tx_symbols_out),
        .blocks_out        (tx_blocks_out),
        .blocks_lost       (tx_blocks_lost),
        .entry_errors      (tx_entry_errors),
        .symbols_late      (tx_symbols_late),
        .crcs_corrupted    (tx_crcs_corrupted),
        .symbols_discarded (tx_symbols_discarded)
    );

    lvds_tx_phy tx_phy (
        .tx_eclk       (tx_eclk),
        .tx_clk        (tx_clk),
        .tx_gear_reset (tx_gear_reset),
        .tx_word       (tx_word),
        .tx_data_p     (tx_data_p),
        .tx_clk_p      (tx_clk_p)
    );

    // registers
    wire spi_miso_out, spi_miso_oe;

    regs #(.FREQUENCY_WINDOW(FREQUENCY_WINDOW)) regs (
        .ctrl_clk            (ctrl_clk),
        .ctrl_rst            (ctrl_rst),
        .ctrl_base_rst       (ctrl_base_rst),
        .rx_clk              (rx_clk),
        .rx_rst              (rx_rst),
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .tx_clk              (tx_clk),
        .tx_rst              (tx_rst),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso_out),
        .spi_miso_oe         (spi_miso_oe),
        .irq_n               (irq_n),
        .rx_soft_reset       (rx_soft_reset),
        .core_soft_reset     (core_soft_reset),
        .tx_soft_reset       (tx_soft_reset),
        .ctrl_soft_reset     (ctrl_soft_reset),
        .rx_clock_present    (rx_clock_present),
        .rx_clock_tick       (rx_clock_tick),
        .rx_aligned          (rx_aligned),
        .rx_link_lost        (rx_lost),
        .rx_frame_bad        (rx_frame_bad),
        .rx_counters         ({rx_link_losses, rx_format_errors, rx_frames_bad,
                               rx_headers_bad, rx_frames_good}),
        .rx_link_status      (rx_link_status),
        .rx_lane_status      (rx_lane_status),
        .rx_prbs_errors      (rx_prbs_errors),
        .rx_polarity         (rx_polarity),
        .rx_settings_load    (rx_settings_load),
        .rx_settings_check   (rx_settings_check),
        .rx_settings_offsets (rx_settings_offsets),
        .rx_settings_number  (rx_settings_number),
        .core_symbol_dropped (core_symbol_dropped),
        .core_slot_overflow  (core_slot_overflow),
        .core_counters       (core_counters),
        .table_commit        (table_commit),
        .table_done          (table_done),
        .table_entry         (table_entry),
        .table_data          (table_data),
        .tx_counters         ({tx_symbols_discarded, tx_crcs_corrupted, tx_symbols_late,
                               tx_blocks_lost, tx_blocks_out, tx_symbols_out}),
        .tx_latency_valid    (latency_valid),
        .tx_latency          (latency),
        .tx_polarity         (tx_polarity),
        .tx_prbs_send        (tx_prbs_send),
        .tx_crc_inject       (tx_crc_inject)
    );

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

    // status lights: link aligned, and traffic leaving
    assign led = {~tx_rst & tx_entry_valid, rx_aligned};

`ifndef SYNTHESIS
    // a symbol still being received starts only while the framer owes at most HOLD_LIMIT
    // IDLE words outside the test mode and reset; the hold crosses into core_clk, so this
    // checks the margin of that crossing in every top-level run
    always @(posedge core_clk)
        if (core.control.readout.starting_open && !link_tx.reset && !link_tx.testing &&
            link_tx.idles_owed > link_tx.HOLD_LIMIT) begin
            $display("meagre_top: a symbol still being received started with %0d IDLE words owed at %0t",
                     link_tx.idles_owed, $time);
            $fatal(1);
        end
`endif
endmodule

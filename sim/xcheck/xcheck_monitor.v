`timescale 1ns / 1ps

// second top-level module beside tb_top; it reads the pins through hierarchical names
module xcheck_monitor;
    real window_ns = 20000.0;
    real release_ns = -1.0;
    real first_known_ns = -1.0;
    real first_unknown_ns = -1.0;
    integer unknown_events = 0;
    reg [8*256-1:0] run;
    integer result_file;

    wire [27:0] pins = {tb_top.tx_clk_p, tb_top.tx_data_p, tb_top.dut.tx_clk_n, tb_top.dut.tx_data_n,
                        tb_top.irq_n, tb_top.led};
    wire miso = tb_top.spi_miso;
    wire selected = !tb_top.spi_cs_n;

    initial begin
        if ($value$plusargs("xcheck_window_ns=%f", window_ns)) ;
        if (!$value$plusargs("run=%s", run)) begin
            $display("xcheck: FAIL +run=<run folder> missing");
            $fatal(1);
        end
    end

    always @(posedge tb_top.reset_n)
        if (release_ns < 0.0)
            release_ns = $realtime;

    // spi_miso floats while the port is deselected, and must be a level while it is selected
    function known;
        input dummy;
        begin
            known = (^pins !== 1'bx) && (selected ? (miso === 1'b0 || miso === 1'b1) : miso === 1'bz)
                    && (tb_top.spi_cs_n === 1'b0 || tb_top.spi_cs_n === 1'b1);
        end
    endfunction

    task judge;
        begin
            if (release_ns >= 0.0 && first_known_ns < 0.0 && known(1'b0))
                first_known_ns = $realtime;
            if (release_ns >= 0.0 && $realtime >= release_ns + window_ns && !known(1'b0)) begin
                unknown_events = unknown_events + 1;
                if (first_unknown_ns < 0.0) begin
                    first_unknown_ns = $realtime;
                    $display("xcheck: unknown output at %0.3f ns: tx_clk %b tx_data %b irq_n %b led %b spi_cs_n %b spi_miso %b",
                             $realtime, tb_top.tx_clk_p, tb_top.tx_data_p, tb_top.irq_n, tb_top.led,
                             tb_top.spi_cs_n, miso);
                end
            end
        end
    endtask

    always @(pins or miso or selected)
        judge;

    // a pin that is already unknown when the window opens does not change
    initial begin
        wait (release_ns >= 0.0);
        #(window_ns);
        judge;
    end

`ifdef XCHECK_PLANT
    // an interrupt enable register left without reset: it keeps x once the reset has
    // released. The register block releases its local reset copies a few ctrl clocks after
    // ctrl_rst, so the x is set 200 ns after it.
    initial begin
        wait (release_ns >= 0.0);
        @(negedge tb_top.dut.regs.ctrl_rst);
        #200;
        tb_top.dut.regs.irq_enable = 8'hxx;
    end
`endif

    always @(posedge tb_top.report) begin
        result_file = $fopen($sformatf("%0s/xcheck_result.txt", run), "w");
        $fwrite(result_file, "release_ns %0.3f\n", release_ns);
        $fwrite(result_file, "window_ns %0.3f\n", window_ns);
        $fwrite(result_file, "first_known_ns %0.3f\n", first_known_ns);
        $fwrite(result_file, "end_ns %0.3f\n", $realtime);
        $fwrite(result_file, "unknown_events %0d\n", unknown_events);
        $fwrite(result_file, "first_unknown_ns %0.3f\n", first_unknown_ns);
        $fclose(result_file);
    end
endmodule

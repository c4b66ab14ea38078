module core_ram (
    input         clk,

    input         wr_en,
    input  [8:0]  wr_address,
    input  [31:0] wr_data,

    input         rd_en,
    input  [8:0]  rd_address,
    output [31:0] rd_data
);

    // one EBR, written on port A and read on port B, whose data come from the EBR's output
    // register two clocks after the read, because the EBR's output without that register
    // is 4.3 ns (grade 8) to 5.1 ns (grade 7) late in the clock
`ifdef SYNTHESIS
    wire [35:0] data_out;

    assign rd_data = data_out[31:0];

    DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .GSR          ("DISABLED")
    ) memory (
        .CLKA  (clk),
        .CEA   (wr_en),
        .OCEA  (1'b0),
        .WEA   (1'b1),
        .RSTA  (1'b0),
        .CSA2  (1'b0),
        .CSA1  (1'b0),
        .CSA0  (1'b0),
        .ADA13 (wr_address[8]),
        .ADA12 (wr_address[7]),
        .ADA11 (wr_address[6]),
        .ADA10 (wr_address[5]),
        .ADA9  (wr_address[4]),
        .ADA8  (wr_address[3]),
        .ADA7  (wr_address[2]),
        .ADA6  (wr_address[1]),
        .ADA5  (wr_address[0]),
        .ADA4  (1'b0),
        .ADA3  (1'b1),
        .ADA2  (1'b1),
        .ADA1  (1'b1),
        .ADA0  (1'b1),
        .DIA17 (wr_data[17]),
        .DIA16 (wr_data[16]),
        .DIA15 (wr_data[15]),
        .DIA14 (wr_data[14]),
        .DIA13 (wr_data[13]),
        .DIA12 (wr_data[12]),
        .DIA11 (wr_data[11]),
        .DIA10 (wr_data[10]),
        .DIA9  (wr_data[9]),
        .DIA8  (wr_data[8]),
        .DIA7  (wr_data[7]),
        .DIA6  (wr_data[6]),
        .DIA5  (wr_data[5]),
        .DIA4  (wr_data[4]),
        .DIA3  (wr_data[3]),
        .DIA2  (wr_data[2]),
        .DIA1  (wr_data[1]),
        .DIA0  (wr_data[0]),
        .DIB17 (1'b0),
        .DIB16 (1'b0),
        .DIB15 (1'b0),
        .DIB14 (1'b0),
        .DIB13 (wr_data[31]),
        .DIB12 (wr_data[30]),
        .DIB11 (wr_data[29]),
        .DIB10 (wr_data[28]),
        .DIB9  (wr_data[27]),
        .DIB8  (wr_data[26]),
        .DIB7  (wr_data[25]),
        .DIB6  (wr_data[24]),
        .DIB5  (wr_data[23]),
        .DIB4  (wr_data[22]),
        .DIB3  (wr_data[21]),
        .DIB2  (wr_data[20]),
        .DIB1  (wr_data[19]),
        .DIB0  (wr_data[18]),
        .CLKB  (clk),
        .CEB   (rd_en),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .RSTB  (1'b0),
        .CSB2  (1'b0),
        .CSB1  (1'b0),
        .CSB0  (1'b0),
        .ADB13 (rd_address[8]),
        .ADB12 (rd_address[7]),
        .ADB11 (rd_address[6]),
        .ADB10 (rd_address[5]),
        .ADB9  (rd_address[4]),
        .ADB8  (rd_address[3]),
        .ADB7  (rd_address[2]),
        .ADB6  (rd_address[1]),
        .ADB5  (rd_address[0]),
        .ADB4  (1'b0),
        .ADB3  (1'b0),
        .ADB2  (1'b0),
        .ADB1  (1'b0),
        .ADB0  (1'b0),
        .DOA17 (data_out[17]),
        .DOA16 (data_out[16]),
        .DOA15 (data_out[15]),
        .DOA14 (data_out[14]),
        .DOA13 (data_out[13]),
        .DOA12 (data_out[12]),
        .DOA11 (data_out[11]),
        .DOA10 (data_out[10]),
        .DOA9  (data_out[9]),
        .DOA8  (data_out[8]),
        .DOA7  (data_out[7]),
        .DOA6  (data_out[6]),
        .DOA5  (data_out[5]),
        .DOA4  (data_out[4]),
        .DOA3  (data_out[3]),
        .DOA2  (data_out[2]),
        .DOA1  (data_out[1]),
        .DOA0  (data_out[0]),
        .DOB17 (data_out[35]),
        .DOB16 (data_out[34]),
        .DOB15 (data_out[33]),
        .DOB14 (data_out[32]),
        .DOB13 (data_out[31]),
        .DOB12 (data_out[30]),
        .DOB11 (data_out[29]),
        .DOB10 (data_out[28]),
        .DOB9  (data_out[27]),
        .DOB8  (data_out[26]),
        .DOB7  (data_out[25]),
        .DOB6  (data_out[24]),
        .DOB5  (data_out[23]),
        .DOB4  (data_out[22]),
        .DOB3  (data_out[21]),
        .DOB2  (data_out[20]),
        .DOB1  (data_out[19]),
        .DOB0  (data_out[18])
    );
`else
    reg [31:0] memory [0:511];
    reg [31:0] latched;
    reg [31:0] registered;

    assign rd_data = registered;

    always @(posedge clk) begin
        if (wr_en)
            memory[wr_address] <= wr_data;
        if (rd_en)
            latched <= memory[rd_address];
        registered <= latched;
    end
`endif

endmodule

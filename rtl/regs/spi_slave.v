module spi_slave (
    input             spi_sck,
    input             spi_cs_n,
    input             spi_mosi,
    (* syn_useioff = 1 *)
    output reg        spi_miso,
    output            spi_miso_oe,

    output reg        request,
    output reg        request_write,
    output reg [15:0] request_address,
    output reg [31:0] request_data,
    input             acknowledge,
    input      [31:0] read_data
);
    localparam [2:0] COMMAND    = 3'd0;
    localparam [2:0] ADDRESS    = 3'd1;
    localparam [2:0] TURNAROUND = 3'd2;
    localparam [2:0] WRITE      = 3'd3;
    localparam [2:0] READ       = 3'd4;
    localparam [2:0] IGNORE     = 3'd5;

    reg [2:0]  state;
    reg [4:0]  count;
    reg [30:0] shift;
    reg        is_write;
    reg [15:0] address;
    reg [31:0] out_shift;
    reg        reading;

    // spi_mosi is sampled on the rising edge in its I/O cell, so the pin path has no fabric
    // routing. the logic that uses the bit runs on the falling edge half a period later,
    // which still completes every word before spi_cs_n can rise.
    (* syn_useioff = 1 *) reg mosi_sample;

    always @(posedge spi_sck)
        mosi_sample <= spi_mosi;

    // acknowledge from ctrl_clk
    (* async_reg = "true" *) reg acknowledge_meta;
    (* async_reg = "true" *) reg acknowledge_seen;

    initial begin
        acknowledge_meta = 1'b0;
        acknowledge_seen = 1'b0;
    end

    always @(negedge spi_sck) begin
        acknowledge_meta <= acknowledge;
        acknowledge_seen <= acknowledge_meta;
    end

    wire        answered = acknowledge_seen == request;
    wire [31:0] word = {shift, mosi_sample};

    wire header_done = state == ADDRESS && count == 5'd15;
    wire turn_done = state == TURNAROUND && count == 5'd7;
    wire read_done = state == READ && count == 5'd31;
    wire write_done = state == WRITE && count == 5'd31;

    wire issue_first = header_done && !is_write;
    wire issue = answered && (issue_first || turn_done || read_done || write_done);

    // transaction state. only the state and the bit count are reset by spi_cs_n: the shift
    // registers, the command and the address are loaded before they are used.
    always @(negedge spi_sck or posedge spi_cs_n) begin
        if (spi_cs_n) begin
            state <= COMMAND;
            count <= 5'd0;
        end else begin
            count <= count + 1'b1;

            case (state)
                COMMAND:
                    if (count == 5'd7) begin
                        count <= 5'd0;
                        if (word[7:0] == 8'h02 || word[7:0] == 8'h03)
                            state <= ADDRESS;
                        else
                            state <= IGNORE;
                    end

                ADDRESS:
                    if (header_done) begin
                        count <= 5'd0;
                        if (is_write)
                            state <= WRITE;
                        else if (answered)
                            state <= TURNAROUND;
                        else
                            state <= IGNORE;
                    end

                TURNAROUND, READ:
                    if (turn_done || read_done) begin
                        count <= 5'd0;
                        state <= answered ? READ : IGNORE;
                    end

                WRITE:
                    if (write_done && !answered)
                        state <= IGNORE;

                default:
                    count <= 5'd0;
            endcase
        end
    end

    always @(negedge spi_sck) begin
        shift <= word[30:0];

        if (state == COMMAND && count == 5'd7)
            is_write <= word[7:0] == 8'h02;

        if (header_done)
            address <= is_write ? word[15:0] : word[15:0] + 1'b1;
        else if ((turn_done || read_done || write_done) && answered)
            address <= address + 1'b1;
    end

    // read data, on the rising edge. it sees the state that the last falling edge left,
    // which the next falling edge decides on too, so both halves take the same decisions.
    always @(posedge spi_sck or posedge spi_cs_n) begin
        if (spi_cs_n)
            reading <= 1'b0;
        else if (turn_done || read_done)
            reading <= answered;
    end

    always @(posedge spi_sck) begin
        out_shift <= {out_shift[30:0], 1'b0};
        if ((turn_done || read_done) && answered)
            out_shift <= read_data;
    end

    // the held request has no reset, because the last word of a write is still crossing
    // when spi_cs_n rises. it changes only after ctrl_clk has acknowledged the one before.
    initial begin
        request = 1'b0;
        request_write = 1'b0;
        request_address = 16'd0;
        request_data = 32'd0;
    end

    always @(negedge spi_sck) begin
        if (issue) begin
            request <= ~request;
            request_write <= write_done;
            request_address <= issue_first ? word[15:0] : address;
            request_data <= word;
        end
    end

    // miso changes on the falling edge, from the output register of its I/O cell
    always @(negedge spi_sck or posedge spi_cs_n) begin
        if (spi_cs_n)
            spi_miso <= 1'b0;
        else
            spi_miso <= reading && out_shift[31];
    end

    assign spi_miso_oe = !spi_cs_n;
endmodule

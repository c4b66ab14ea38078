module transpose_bank #(
    parameter PAIR = 0,
    parameter ODD  = 0
) (
    input             clk,

    input             write_enable,
    input      [8:0]  write_address,
    input      [35:0] write_data,

    input             read_enable,
    input      [8:0]  read_address,
    output reg [35:0] read_data
);

    // the arbiter never grants a bank in the clock it is written, and a read that is not
    // granted gives zeros below
    (* no_rw_check *)
    reg [35:0] memory [0:511];
    reg [35:0] fetched;

    // a bank that is not read gives zeros, which the read select relies on. yosys maps this
    // to the block's output reset and leaves the read port enabled in every clock.
    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            fetched <= memory[read_address];
        else
            fetched <= 36'd0;
    end

    // the block's own clock-to-output is too slow to feed the read select directly
    always @(posedge clk)
        read_data <= fetched;

`ifndef SYNTHESIS
    // no_rw_check above rests on this: a bank is never read in a clock in which it is
    // written, so a read never meets a write at its own address
    always @(posedge clk)
        if (write_enable && read_enable)
            $fatal(1, "transpose: bank %0d (%0s bank of pair %0d) read at row %0d and written at row %0d in one clock%0s at %0t",
                   2 * PAIR + ODD, ODD ? "odd" : "even", PAIR, read_address, write_address,
                   read_address == write_address ? ", one address" : "", $time);
`endif

endmodule

module demap (
    input             clk,
    input             rst,

    input             in_valid,
    input      [35:0] in_y,
    input       [1:0] in_modulation,
    input      [15:0] in_scale,
    input             in_zero,

    output reg        out_valid,
    output reg [35:0] out_llr
);

    localparam signed [34:0] HALF  = 35'sd32768;
    localparam signed [34:0] T     = 35'sd1048576;
    localparam signed [34:0] T_OUT = 35'sd524288;

    function [5:0] saturate(input signed [18:0] value);
        if (value > 19'sd31)
            saturate = 6'd31;
        else if (value < -19'sd31)
            saturate = 6'b100001;
        else
            saturate = value[5:0];
    endfunction

    // local copy of the core reset, asserted with it and released one clock later
    reg reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            reset <= 1'b1;
        else
            reset <= 1'b0;

    // input register
    reg signed [17:0] y_i, y_q;
    reg        [15:0] scale;
    reg         [1:0] modulation1;
    reg               zero1, valid1;

    always @(posedge clk) begin
        y_i         <= in_y[35:18];
        y_q         <= in_y[17:0];
        scale       <= in_scale;
        modulation1 <= in_modulation;
        zero1       <= in_zero;
    end

    // scale, one MULT18X18D per component
    wire signed [17:0] scale_signed = {2'b00, scale};
    reg  signed [33:0] z_i, z_q;
    reg          [1:0] modulation2;
    reg                zero2, valid2;

    always @(posedge clk) begin
        z_i         <= y_i * scale_signed;
        z_q         <= y_q * scale_signed;
        modulation2 <= modulation1;
        zero2       <= zero1;
    end

    // sign bits and magnitudes
    reg signed [17:0] round_i, round_q;
    reg signed [34:0] mag_i, mag_q;
    reg         [1:0] modulation3;
    reg               zero3, valid3;

    always @(posedge clk) begin
        round_i     <= z_i[33:16] + {17'd0, z_i[15]};
        round_q     <= z_q[33:16] + {17'd0, z_q[15]};
        mag_i       <= z_i[33] ? -{z_i[33], z_i} : {z_i[33], z_i};
        mag_q       <= z_q[33] ? -{z_q[33], z_q} : {z_q[33], z_q};
        modulation3 <= modulation2;
        zero3       <= zero2;
    end

    // amplitude bits
    // With a = |z|, T/2 - |a - T| is a - T/2 below T and 3T/2 - a from T up,
    // so each needs one adder rather than two in series.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [34:0] inner_i = T + HALF - mag_i;
    wire signed [34:0] inner_q = T + HALF - mag_q;
    wire signed [34:0] outer_i = (mag_i >= T) ? T + T_OUT + HALF - mag_i : mag_i - T_OUT + HALF;
    wire signed [34:0] outer_q = (mag_q >= T) ? T + T_OUT + HALF - mag_q : mag_q - T_OUT + HALF;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         [5:0] llr0, llr1;
    reg signed [18:0] round2, round3, round4, round5;
    reg         [1:0] modulation4;
    reg               zero4, valid4;

    always @(posedge clk) begin
        llr0        <= saturate({round_i[17], round_i});
        llr1        <= saturate({round_q[17], round_q});
        round2      <= inner_i[34:16];
        round3      <= inner_q[34:16];
        round4      <= outer_i[34:16];
        round5      <= outer_q[34:16];
        modulation4 <= modulation3;
        zero4       <= zero3;
    end

    // output group
    wire uses_b2 = modulation4 == 2'd1 || modulation4 == 2'd2;
    wire uses_b4 = modulation4 == 2'd2;

    always @(posedge clk)
        if (zero4)
            out_llr <= 36'd0;
        else
            out_llr <= {llr0, llr1,
                        uses_b2 ? {saturate(round2), saturate(round3)} : 12'd0,
                        uses_b4 ? {saturate(round4), saturate(round5)} : 12'd0};

    always @(posedge clk or posedge reset)
        if (reset) begin
            valid1    <= 1'b0;
            valid2    <= 1'b0;
            valid3    <= 1'b0;
            valid4    <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid1    <= in_valid;
            valid2    <= valid1;
            valid3    <= valid2;
            valid4    <= valid3;
            out_valid <= valid4;
        end

endmodule

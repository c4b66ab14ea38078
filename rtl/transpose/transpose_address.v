module transpose_address #(
    parameter SLOT_PITCH     = 602,
    parameter INPUT_REGISTER = 0
) (
    input             clk,
    input             rst,

    input             in_valid,
    input      [4:0]  in_slot,
    input      [6:0]  in_first_rb,
    input      [9:0]  in_k,

    output reg        out_valid,
    output reg [4:0]  out_bank,
    output reg [8:0]  out_row
);

    // optional input register
    wire       valid0;
    wire [4:0] slot0;
    wire [6:0] first_rb0;
    wire [9:0] k0;

    generate
        if (INPUT_REGISTER != 0) begin : input_register
            reg       valid_held;
            reg [4:0] slot_held;
            reg [6:0] first_rb_held;
            reg [9:0] k_held;

            always @(posedge clk or posedge rst)
                if (rst)
                    valid_held <= 1'b0;
                else
                    valid_held <= in_valid;

            always @(posedge clk) begin
                slot_held     <= in_slot;
                first_rb_held <= in_first_rb;
                k_held        <= in_k;
            end

            assign valid0    = valid_held;
            assign slot0     = slot_held;
            assign first_rb0 = first_rb_held;
            assign k0        = k_held;
        end else begin : direct
            assign valid0    = in_valid;
            assign slot0     = in_slot;
            assign first_rb0 = in_first_rb;
            assign k0        = in_k;
        end
    endgenerate

    // slot and resource block tables
    wire [4:0] slot_bank [0:31];
    wire [8:0] slot_row  [0:31];
    wire [4:0] rb_bank   [0:127];
    wire [4:0] rb_row    [0:127];

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : slot_table
            localparam integer BANK = (SLOT_PITCH * index) % 20;
            localparam integer ROW  = (SLOT_PITCH * index) / 20;
            assign slot_bank[index] = BANK[4:0];
            assign slot_row[index]  = ROW[8:0];
        end
        for (index = 0; index < 128; index = index + 1) begin : rb_table
            localparam integer BANK = (6 * index) % 20;
            localparam integer ROW  = (6 * index) / 20;
            assign rb_bank[index] = BANK[4:0];
            assign rb_row[index]  = ROW[4:0];
        end
    endgenerate

    // stage 1. no divider is built: each term of p is split into p div 20 and p mod 20 on
    // its own and the remainders are folded. with k = 64a + 4b + c, k div 20 is
    // 3a + (a+b) div 5 and k mod 20 is 4((a+b) mod 5) + c, because 16 is 1 mod 5.
    wire [5:0] base_sum   = {1'b0, slot_bank[slot0]} + {1'b0, rb_bank[first_rb0]};
    wire       base_carry = (base_sum >= 6'd20);
    wire [4:0] base_fold  = base_carry ? base_sum[4:0] - 5'd20 : base_sum[4:0];
    wire [8:0] base_row   = slot_row[slot0] + {4'd0, rb_row[first_rb0]} + {8'd0, base_carry};

    wire [4:0] k_sum = {1'b0, k0[9:6]} + {1'b0, k0[5:2]};
    reg  [2:0] sum_div5;

    always @(*)
        if (k_sum >= 5'd20)
            sum_div5 = 3'd4;
        else if (k_sum >= 5'd15)
            sum_div5 = 3'd3;
        else if (k_sum >= 5'd10)
            sum_div5 = 3'd2;
        else if (k_sum >= 5'd5)
            sum_div5 = 3'd1;
        else
            sum_div5 = 3'd0;

    // the remainder is below 8, so it is formed at that width
    wire [2:0] sum_mod5 = k_sum[2:0] - {sum_div5[0], 2'b00} - sum_div5;

    reg       valid1;
    reg [4:0] bank1, k_bank1, k_row1;
    reg [8:0] row1;

    always @(posedge clk or posedge rst)
        if (rst)
            valid1 <= 1'b0;
        else
            valid1 <= valid0;

    always @(posedge clk)
        if (valid0) begin
            bank1   <= base_fold;
            row1    <= base_row;
            k_bank1 <= {sum_mod5, k0[1:0]};
            k_row1  <= {1'b0, k0[9:6]} + {k0[9:6], 1'b0} + {2'b00, sum_div5};
        end

    // stage 2: add the k terms
    wire [5:0] bank_sum   = {1'b0, bank1} + {1'b0, k_bank1};
    wire       bank_carry = (bank_sum >= 6'd20);
    wire [4:0] bank_fold  = bank_carry ? bank_sum[4:0] - 5'd20 : bank_sum[4:0];

    always @(posedge clk or posedge rst)
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid1;

    always @(posedge clk)
        if (valid1) begin
            out_bank <= bank_fold;
            out_row  <= row1 + {4'd0, k_row1} + {8'd0, bank_carry};
        end

endmodule

module transpose_address #(
    parameter SLOT_PITCH = 602
) (
    input             clk,
    input             rst,

    input             in_valid,
    input      [4:0]  in_slot,
    input      [6:0]  in_first_rb,
    input      [9:0]  in_k,

    output reg        out_valid,
    output reg [4:0]  out_bank,
    output reg [4:0]  out_bank_next,
    output reg [8:0]  out_row
);

    // slot and resource block tables
    wire [4:0] slot_bank [0:31];
    wire [8:0] slot_row  [0:31];
    wire [4:0] rb_bank   [0:127];
    wire [4:0] rb_row    [0:127];
    wire [4:0] fold      [0:63];
    wire [4:0] fold_next [0:63];
    wire [2:0] div5      [0:31];
    wire [2:0] mod5      [0:31];
    wire [4:0] triple    [0:15];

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
        // sums of two remainders reduced mod 20 by table, so that no adder follows the sum
        for (index = 0; index < 64; index = index + 1) begin : fold_table
            localparam integer FOLD = index % 20;
            localparam integer NEXT = (index + 1) % 20;
            assign fold[index]      = FOLD[4:0];
            assign fold_next[index] = NEXT[4:0];
        end
        for (index = 0; index < 32; index = index + 1) begin : five_table
            localparam integer DIV = index / 5;
            localparam integer MOD = index % 5;
            assign div5[index] = DIV[2:0];
            assign mod5[index] = MOD[2:0];
        end
        for (index = 0; index < 16; index = index + 1) begin : triple_table
            localparam integer TRIPLE = 3 * index;
            assign triple[index] = TRIPLE[4:0];
        end
    endgenerate

    // input register. the fields arrive from across the device, so only the slot and
    // resource block tables lie before it and the arithmetic starts a clock later.
    reg       valid0;
    reg [4:0] slot_bank0, rb_bank0, rb_row0;
    reg [8:0] slot_row0;
    reg [9:0] k0;

    always @(posedge clk or posedge rst)
        if (rst)
            valid0 <= 1'b0;
        else
            valid0 <= in_valid;

    always @(posedge clk) begin
        slot_bank0 <= slot_bank[in_slot];
        slot_row0  <= slot_row[in_slot];
        rb_bank0   <= rb_bank[in_first_rb];
        rb_row0    <= rb_row[in_first_rb];
        k0         <= in_k;
    end

    // stage 1. no divider is built: each term of p is split into p div 20 and p mod 20 on
    // its own and the remainders are folded. with k = 64a + 4b + c, k div 20 is
    // 3a + (a+b) div 5 and k mod 20 is 4((a+b) mod 5) + c, because 16 is 1 mod 5.
    // the fold's carry and the k row are added in stage 2, so that no row adder waits for
    // a compare here.
    wire [5:0] base_sum   = {1'b0, slot_bank0} + {1'b0, rb_bank0};
    wire       base_carry = (base_sum >= 6'd20);
    wire [8:0] base_row   = slot_row0 + {4'd0, rb_row0};

    wire [4:0] k_sum = {1'b0, k0[9:6]} + {1'b0, k0[5:2]};

    reg       valid1, base_carry1;
    reg [4:0] bank1, k_bank1, k_triple1;
    reg [2:0] k_div1;
    reg [8:0] row1;

    always @(posedge clk or posedge rst)
        if (rst)
            valid1 <= 1'b0;
        else
            valid1 <= valid0;

    always @(posedge clk)
        if (valid0) begin
            bank1       <= fold[base_sum];
            base_carry1 <= base_carry;
            row1        <= base_row;
            k_bank1     <= {mod5[k_sum], k0[1:0]};
            k_div1      <= div5[k_sum];
            k_triple1   <= triple[k0[9:6]];
        end

    // stage 2: add the k terms and the carries
    wire [5:0] bank_sum   = {1'b0, bank1} + {1'b0, k_bank1};
    wire       bank_carry = (bank_sum >= 6'd20);
    wire [5:0] k_row      = {1'b0, k_triple1} + {3'd0, k_div1} + {5'd0, base_carry1};

    always @(posedge clk or posedge rst)
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid1;

    always @(posedge clk)
        if (valid1) begin
            out_bank      <= fold[bank_sum];
            out_bank_next <= fold_next[bank_sum];
            out_row       <= row1 + {3'd0, k_row} + {8'd0, bank_carry};
        end

endmodule

module engine_butterfly5 #(
  parameter LANE_WIDTH = 19,
  parameter SLOTS = 5
) (
  input clk,
  input [1:0] term,
  input same_0,
  input same_2,
  input keep,
  input use_kept,
  input negate_kept,
  input [2:0] slot,
  input shift,
  input signed [17:0] c0_re,
  input signed [17:0] c0_im,
  input signed [17:0] c2_re,
  input signed [17:0] c2_im,
  input signed [17:0] t0_re,
  input signed [17:0] t0_im,
  input signed [LANE_WIDTH-1:0] t1_re,
  input signed [LANE_WIDTH-1:0] t1_im,
  input signed [LANE_WIDTH-1:0] t2_re,
  input signed [LANE_WIDTH-1:0] t2_im,
  input signed [LANE_WIDTH-1:0] t3_re,
  input signed [LANE_WIDTH-1:0] t3_im,
  input signed [LANE_WIDTH-1:0] t4_re,
  input signed [LANE_WIDTH-1:0] t4_im,
  output reg signed [17:0] out_re,
  output reg signed [17:0] out_im
);

  localparam PAIR_WIDTH = LANE_WIDTH + 1;
  localparam SUM_WIDTH = LANE_WIDTH + 2;
  localparam QUARTER_WIDTH = LANE_WIDTH + 5;
  localparam PRODUCT_WIDTH = PAIR_WIDTH + 18;
  localparam WIDE = LANE_WIDTH + 23;

  // the integer part K is in units of 16384: 4 t0 plus the rounding constant, and 4 S,
  // 4 B2, nothing or -2 S
  localparam [1:0] TERM_S = 2'd0, TERM_B2 = 2'd1, TERM_NONE = 2'd2, TERM_MINUS_S = 2'd3;

  // stage 1: pair sums and S, and t0 with the upper half of the rounding constant
  wire signed [PAIR_WIDTH-1:0] a1_re = t1_re + t4_re;
  wire signed [PAIR_WIDTH-1:0] a1_im = t1_im + t4_im;
  wire signed [PAIR_WIDTH-1:0] a2_re = t2_re + t3_re;
  wire signed [PAIR_WIDTH-1:0] a2_im = t2_im + t3_im;

  reg signed [PAIR_WIDTH-1:0] a1_re_1, a1_im_1, b1_re_1, b1_im_1, a2_re_1, a2_im_1, b2_re_1, b2_im_1;
  reg signed [SUM_WIDTH-1:0] s_re_1, s_im_1;
  reg signed [18:0] t0_re_1, t0_im_1;
  reg [1:0] term_1;
  reg same_0_1, same_2_1, keep_1, use_kept_1, negate_kept_1, shift_1;
  reg [2:0] slot_1;

  always @(posedge clk) begin
    a1_re_1 <= a1_re;
    a1_im_1 <= a1_im;
    b1_re_1 <= t1_re - t4_re;
    b1_im_1 <= t1_im - t4_im;
    a2_re_1 <= a2_re;
    a2_im_1 <= a2_im;
    b2_re_1 <= t2_re - t3_re;
    b2_im_1 <= t2_im - t3_im;
    s_re_1 <= a1_re + a2_re;
    s_im_1 <= a1_im + a2_im;
    t0_re_1 <= t0_re + $signed({1'b0, shift});
    t0_im_1 <= t0_im + $signed({1'b0, shift});
  end

  // each engine keeps its own control and its own copy of the constants, which come one
  // clock early from the stage, because Yosys would otherwise share them with the other
  // engine across the die
  reg signed [17:0] c0_re_2, c0_im_2, c2_re_2, c2_im_2;

  (* keep *)
  always @(posedge clk) begin
    term_1 <= term; same_0_1 <= same_0; same_2_1 <= same_2; keep_1 <= keep;
    use_kept_1 <= use_kept; negate_kept_1 <= negate_kept; shift_1 <= shift; slot_1 <= slot;
    c0_re_2 <= c0_re;
    c0_im_2 <= c0_im;
    c2_re_2 <= c2_re;
    c2_im_2 <= c2_im;
  end

  // stage 2: K, and the multiplier operands, A in the same part or B across
  function signed [QUARTER_WIDTH-1:0] term_value;
    input [1:0] kind;
    input signed [SUM_WIDTH-1:0] s;
    input signed [PAIR_WIDTH-1:0] b2;
    case (kind)
      TERM_S: term_value = s <<< 2;
      TERM_B2: term_value = b2 <<< 2;
      TERM_MINUS_S: term_value = ~(s <<< 1);
      default: term_value = 0;
    endcase
  endfunction

  // with -2 S the low bit of the first operand holds the +1 of the negation
  wire negative_1 = term_1 == TERM_MINUS_S;

  reg signed [QUARTER_WIDTH-1:0] k_re_2, k_im_2;
  reg signed [PAIR_WIDTH-1:0] x0_re_2, x0_im_2, x2_re_2, x2_im_2;
  reg keep_2, use_kept_2, negate_kept_2, shift_2;
  reg [2:0] slot_2;

  always @(posedge clk) begin
    k_re_2 <= $signed({t0_re_1, !shift_1, negative_1}) + term_value(term_1, s_re_1, b2_re_1);
    k_im_2 <= $signed({t0_im_1, !shift_1, negative_1}) + term_value(term_1, s_im_1, b2_im_1);
    x0_re_2 <= same_0_1 ? a1_re_1 : b1_im_1;
    x0_im_2 <= same_0_1 ? a1_im_1 : b1_re_1;
    x2_re_2 <= same_2_1 ? a2_re_1 : b2_im_1;
    x2_im_2 <= same_2_1 ? a2_im_1 : b2_re_1;
    keep_2 <= keep_1; use_kept_2 <= use_kept_1; negate_kept_2 <= negate_kept_1;
    shift_2 <= shift_1; slot_2 <= slot_1;
  end

  // stages 3 and 4: products, the real part's taken with the opposite sign
  wire signed [PRODUCT_WIDTH-1:0] p0_re_4, p0_im_4, p2_re_4, p2_im_4;

  engine_mulc #(.X_WIDTH(PAIR_WIDTH)) multiply_0_re (.clk(clk), .x(x0_re_2), .c(c0_re_2), .p(p0_re_4));
  engine_mulc #(.X_WIDTH(PAIR_WIDTH)) multiply_0_im (.clk(clk), .x(x0_im_2), .c(c0_im_2), .p(p0_im_4));
  engine_mulc #(.X_WIDTH(PAIR_WIDTH)) multiply_2_re (.clk(clk), .x(x2_re_2), .c(c2_re_2), .p(p2_re_4));
  engine_mulc #(.X_WIDTH(PAIR_WIDTH)) multiply_2_im (.clk(clk), .x(x2_im_2), .c(c2_im_2), .p(p2_im_4));

  reg signed [QUARTER_WIDTH-1:0] k_re_3, k_im_3, k_re_4, k_im_4, k_re_5, k_im_5;
  reg keep_3, keep_4, keep_5, use_kept_3, use_kept_4, use_kept_5;
  reg negate_kept_3, negate_kept_4, negate_kept_5;
  reg shift_3, shift_4, shift_5, shift_6;
  reg [2:0] slot_3, slot_4, slot_5;

  always @(posedge clk) begin
    k_re_3 <= k_re_2; k_im_3 <= k_im_2;
    k_re_4 <= k_re_3; k_im_4 <= k_im_3;
    k_re_5 <= k_re_4; k_im_5 <= k_im_4;
    keep_3 <= keep_2; keep_4 <= keep_3; keep_5 <= keep_4;
    use_kept_3 <= use_kept_2; use_kept_4 <= use_kept_3; use_kept_5 <= use_kept_4;
    negate_kept_3 <= negate_kept_2; negate_kept_4 <= negate_kept_3; negate_kept_5 <= negate_kept_4;
    shift_3 <= shift_2; shift_4 <= shift_3; shift_5 <= shift_4; shift_6 <= shift_5;
    slot_3 <= slot_2; slot_4 <= slot_3; slot_5 <= slot_4;
  end

  // stage 5: V. On digit 0 of radix 5 it is the real part sum c1 A1 + c2 A2, which is kept
  // for the other digits of the group and left out of X0.
  reg signed [PRODUCT_WIDTH:0] v_re_5, v_im_5, u_re_5, u_im_5;

  always @(posedge clk) begin
    u_re_5 <= p0_re_4 + p2_re_4;
    u_im_5 <= p0_im_4 + p2_im_4;
    if (keep_4) begin
      v_re_5 <= 0;
      v_im_5 <= 0;
    end else begin
      v_re_5 <= p0_re_4 + p2_re_4;
      v_im_5 <= p0_im_4 + p2_im_4;
    end
  end

  reg signed [PRODUCT_WIDTH:0] kept_re [0:SLOTS-1];
  reg signed [PRODUCT_WIDTH:0] kept_im [0:SLOTS-1];

  wire [2:0] kept_slot = SLOTS > 1 ? slot_5 : 3'd0;

  always @(posedge clk)
    if (keep_5) begin
      kept_re[kept_slot] <= u_re_5;
      kept_im[kept_slot] <= u_im_5;
    end

  // stage 6: K with V, and the kept sum with its sign, the real part's being stored
  // negated. K has no low bits, so the +1 of a negation goes into its bit 0.
  wire signed [PRODUCT_WIDTH:0] kept_re_5 = kept_re[kept_slot];
  wire signed [PRODUCT_WIDTH:0] kept_im_5 = kept_im[kept_slot];
  wire carry_re_5 = use_kept_5 && !negate_kept_5;
  wire carry_im_5 = use_kept_5 && negate_kept_5;
  wire signed [WIDE-1:0] k_re_wide_5 = $signed({k_re_5, 13'd0, carry_re_5});
  wire signed [WIDE-1:0] k_im_wide_5 = $signed({k_im_5, 13'd0, carry_im_5});

  reg signed [WIDE-1:0] w_re_6, w_im_6;
  reg signed [PRODUCT_WIDTH:0] u_re_6, u_im_6;

  always @(posedge clk) begin
    w_re_6 <= k_re_wide_5 - v_re_5;
    w_im_6 <= k_im_wide_5 + v_im_5;
    if (!use_kept_5) begin
      u_re_6 <= 0;
      u_im_6 <= 0;
    end else begin
      u_re_6 <= negate_kept_5 ? kept_re_5 : ~kept_re_5;
      u_im_6 <= negate_kept_5 ? ~kept_im_5 : kept_im_5;
    end
  end

  // stage 7: the full sum, scaled and saturated
  wire signed [WIDE-1:0] total_re_6 = w_re_6 + u_re_6;
  wire signed [WIDE-1:0] total_im_6 = w_im_6 + u_im_6;

  // the range is found from the top bits alone
  function signed [17:0] saturate;
    input signed [WIDE-1:0] total;
    input halve;
    reg [WIDE-34:0] top_whole;
    reg [WIDE-35:0] top_half;
    reg outside;
    begin
      top_whole = total[WIDE-1:33];
      top_half = total[WIDE-1:34];
      outside = halve ? !(&top_half || !(|top_half)) : !(&top_whole || !(|top_whole));
      if (outside)
        saturate = {total[WIDE-1], {17{!total[WIDE-1]}}};
      else
        saturate = halve ? total[34:17] : total[33:16];
    end
  endfunction

  always @(posedge clk) begin
    out_re <= saturate(total_re_6, shift_6);
    out_im <= saturate(total_im_6, shift_6);
  end

endmodule

module engine_butterfly4 #(
  parameter LANE_WIDTH = 19
) (
  input clk,
  input negate_t2,
  input [1:0] half_term,
  input shift,
  input signed [17:0] c_re,
  input signed [17:0] c_im,
  input signed [17:0] t0_re,
  input signed [17:0] t0_im,
  input signed [LANE_WIDTH-1:0] t1_re,
  input signed [LANE_WIDTH-1:0] t1_im,
  input signed [LANE_WIDTH-1:0] t2_re,
  input signed [LANE_WIDTH-1:0] t2_im,
  input signed [LANE_WIDTH-1:0] t3_re,
  input signed [LANE_WIDTH-1:0] t3_im,
  output reg signed [17:0] out_re,
  output reg signed [17:0] out_im
);

  localparam PAIR_WIDTH = LANE_WIDTH + 1;
  localparam HALF_WIDTH = LANE_WIDTH + 4;
  localparam PRODUCT_WIDTH = PAIR_WIDTH + 18;
  localparam TOTAL = HALF_WIDTH + 2;

  // X = (2 E + H + 1 + shift) 32768 + c B1 across, with E = t0 +- t2 and H one of
  // 2 A1, -2 A1, -A1 or nothing
  localparam [1:0] HALF_DOUBLE = 2'd0, HALF_MINUS_DOUBLE = 2'd1, HALF_MINUS = 2'd2, HALF_NONE = 2'd3;

  // stage 1: A1, B1 and E; B1 goes straight to the multipliers, whose constants come one
  // clock early from the stage and are registered here, next to them
  reg signed [PAIR_WIDTH-1:0] a1_re_1, a1_im_1, b1_re_1, b1_im_1, e_re_1, e_im_1;
  reg signed [17:0] c_re_1, c_im_1;
  reg [1:0] half_term_1;
  reg shift_1;

  always @(posedge clk) begin
    a1_re_1 <= t1_re + t3_re;
    a1_im_1 <= t1_im + t3_im;
    b1_re_1 <= t1_re - t3_re;
    b1_im_1 <= t1_im - t3_im;
    e_re_1 <= t0_re + (negate_t2 ? ~t2_re : t2_re) + $signed({1'b0, negate_t2});
    e_im_1 <= t0_im + (negate_t2 ? ~t2_im : t2_im) + $signed({1'b0, negate_t2});
  end

  // each engine keeps its own constants and control, which Yosys would otherwise share
  // with the other engine across the die
  (* keep *)
  always @(posedge clk) begin
    c_re_1 <= c_re;
    c_im_1 <= c_im;
    half_term_1 <= half_term;
    shift_1 <= shift;
  end

  // stages 2 and 3: c B1 across, the real part with -c
  wire signed [PRODUCT_WIDTH-1:0] q_re_3, q_im_3;

  engine_mulc #(.X_WIDTH(PAIR_WIDTH)) multiply_re (.clk(clk), .x(b1_im_1), .c(c_re_1), .p(q_re_3));
  engine_mulc #(.X_WIDTH(PAIR_WIDTH)) multiply_im (.clk(clk), .x(b1_re_1), .c(c_im_1), .p(q_im_3));

  // stage 2: Y = 2 E + H + 1 in halves, the +1 held in the low bit of 2 E and each
  // negation's +1 in the carry
  function signed [HALF_WIDTH-1:0] half_value;
    input [1:0] kind;
    input signed [PAIR_WIDTH-1:0] a1;
    case (kind)
      HALF_DOUBLE: half_value = a1 <<< 1;
      HALF_MINUS_DOUBLE: half_value = ~(a1 <<< 1);
      HALF_MINUS: half_value = ~a1;
      default: half_value = 0;
    endcase
  endfunction

  wire negative_1 = half_term_1 == HALF_MINUS_DOUBLE || half_term_1 == HALF_MINUS;

  reg signed [HALF_WIDTH-1:0] y_re_2, y_im_2, y_re_3, y_im_3;
  reg shift_2, shift_3;

  always @(posedge clk) begin
    y_re_2 <= $signed({e_re_1, 1'b1}) + half_value(half_term_1, a1_re_1) + $signed({1'b0, negative_1});
    y_im_2 <= $signed({e_im_1, 1'b1}) + half_value(half_term_1, a1_im_1) + $signed({1'b0, negative_1});
    y_re_3 <= y_re_2; y_im_3 <= y_im_2;
    shift_2 <= shift_1; shift_3 <= shift_2;
  end

  // stage 4: the total in units of 32768, scaled and saturated. Y 32768 has no low bits,
  // so only the product's bits from 15 up are added, and the shift's half of the rounding
  // goes in the carry.
  wire signed [TOTAL-1:0] total_re_3 = y_re_3 + (q_re_3 >>> 15) + $signed({1'b0, shift_3});
  wire signed [TOTAL-1:0] total_im_3 = y_im_3 + (q_im_3 >>> 15) + $signed({1'b0, shift_3});

  // the range is found from the top bits alone
  function signed [17:0] saturate;
    input signed [TOTAL-1:0] total;
    input halve;
    reg [TOTAL-19:0] top_whole;
    reg [TOTAL-20:0] top_half;
    reg outside;
    begin
      top_whole = total[TOTAL-1:18];
      top_half = total[TOTAL-1:19];
      outside = halve ? !(&top_half || !(|top_half)) : !(&top_whole || !(|top_whole));
      if (outside)
        saturate = {total[TOTAL-1], {17{!total[TOTAL-1]}}};
      else
        saturate = halve ? total[19:2] : total[18:1];
    end
  endfunction

  always @(posedge clk) begin
    out_re <= saturate(total_re_3, shift_3);
    out_im <= saturate(total_im_3, shift_3);
  end

endmodule

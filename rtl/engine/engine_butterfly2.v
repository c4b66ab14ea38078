module engine_butterfly2 (
  input clk,
  input [2:0] digit,
  input shift,
  input signed [17:0] w_re,
  input signed [17:0] w_im,
  input signed [17:0] u0_re,
  input signed [17:0] u0_im,
  input signed [17:0] u1_re,
  input signed [17:0] u1_im,
  output reg signed [17:0] out_re,
  output reg signed [17:0] out_im
);

  // stages 1 to 4: twiddle of the second input
  wire signed [18:0] t1_re_4, t1_im_4;

  engine_rot #(.IN_WIDTH(18), .OUT_WIDTH(19), .SPLIT(1), .INPUT_REGISTER(1)) rotate (
    .clk(clk), .v_re(u1_re), .v_im(u1_im), .w_re(w_re), .w_im(w_im),
    .t_re(t1_re_4), .t_im(t1_im_4));

  // u0 takes the rounding constant while the twiddle is applied, so that the sum needs one
  // carry chain with the sign of t1 in its carry
  reg signed [17:0] u0_re_1, u0_im_1, u0_re_2, u0_im_2, u0_re_3, u0_im_3;
  reg signed [18:0] u0_re_4, u0_im_4;
  reg subtract_1, subtract_2, subtract_3, subtract_4;
  reg shift_1, shift_2, shift_3, shift_4;

  // each engine keeps its own control, which Yosys would otherwise share with the other
  // engine across the die
  (* keep *)
  always @(posedge clk) begin
    subtract_1 <= digit != 3'd0;
    shift_1 <= shift;
  end

  always @(posedge clk) begin
    u0_re_1 <= u0_re;
    u0_im_1 <= u0_im;
    u0_re_2 <= u0_re_1;
    u0_im_2 <= u0_im_1;
    u0_re_3 <= u0_re_2;
    u0_im_3 <= u0_im_2;
    u0_re_4 <= u0_re_3 + $signed({1'b0, shift_3});
    u0_im_4 <= u0_im_3 + $signed({1'b0, shift_3});
    subtract_2 <= subtract_1;
    subtract_3 <= subtract_2;
    subtract_4 <= subtract_3;
    shift_2 <= shift_1;
    shift_3 <= shift_2;
    shift_4 <= shift_3;
  end

  // stage 5: sum with the rounding constant
  reg signed [20:0] sum_re_5, sum_im_5;
  reg shift_5;

  always @(posedge clk) begin
    sum_re_5 <= u0_re_4 + (subtract_4 ? ~t1_re_4 : t1_re_4) + $signed({1'b0, subtract_4});
    sum_im_5 <= u0_im_4 + (subtract_4 ? ~t1_im_4 : t1_im_4) + $signed({1'b0, subtract_4});
    shift_5 <= shift_4;
  end

  // stage 6: scale and saturate, the range found from the top bits alone
  function signed [17:0] saturate;
    input signed [20:0] total;
    input halve;
    reg [3:0] top_whole;
    reg [2:0] top_half;
    reg outside;
    begin
      top_whole = total[20:17];
      top_half = total[20:18];
      outside = halve ? !(&top_half || !(|top_half)) : !(&top_whole || !(|top_whole));
      if (outside)
        saturate = {total[20], {17{!total[20]}}};
      else
        saturate = halve ? total[18:1] : total[17:0];
    end
  endfunction

  always @(posedge clk) begin
    out_re <= saturate(sum_re_5, shift_5);
    out_im <= saturate(sum_im_5, shift_5);
  end

endmodule

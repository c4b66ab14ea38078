module engine_pair #(
  parameter FRONT_TABLE = "rtl/engine/generated/engine_twiddle_front.hex",
  parameter STAGE_TABLE = "rtl/engine/generated/engine_twiddle_stage.hex"
) (
  input clk,
  input rst,
  input job_valid,
  output job_ready,
  input [5:0] job_size,
  input [3:0] job_plane,
  input [6:0] job_first_rb,
  input [47:0] job_tag,
  output rd_en,
  output [3:0] rd_plane,
  output [6:0] rd_first_rb,
  output [9:0] rd_m,
  input [31:0] rd_lo,
  input [31:0] rd_hi,
  output out_valid,
  output reg out_first,
  output reg out_last,
  output reg [9:0] out_k,
  output reg [5:0] out_size,
  output [47:0] out_tag,
  output [35:0] out_even,
  output [35:0] out_odd
);

`include "engine_plan.vh"
`include "engine_timing.vh"

  // stage positions: largest radix, twiddle mode, lane width and lane depth
  localparam RADIX_1 = 5, TWIDDLE_1 = 0, LANE_1 = 18, DEPTH_1 = 8;
  localparam RADIX_2 = 5, TWIDDLE_2 = 1, LANE_2 = 19, DEPTH_2 = 32;
  localparam RADIX_3 = 4, TWIDDLE_3 = 1, LANE_3 = 19, DEPTH_3 = 48;
  localparam RADIX_4 = 4, TWIDDLE_4 = 1, LANE_4 = 19, DEPTH_4 = 64;
  localparam RADIX_5 = 4, TWIDDLE_5 = 1, LANE_5 = 19, DEPTH_5 = 256;
  localparam RADIX_6 = 2, TWIDDLE_6 = 2, LANE_6 = 18, DEPTH_6 = 512;

  // the clock in which each stream point carries sample 0 of a job, counted from the
  // clock after the front takes the job
  localparam FRONT_LATENCY = 2 + 2 + TWIDDLE_LATENCY;
  localparam AT_0 = FRONT_LATENCY;
  localparam AT_1 = AT_0 + STAGE_DELAY_1 + stage_pipeline(RADIX_1, TWIDDLE_1);
  localparam AT_2 = AT_1 + STAGE_DELAY_2 + stage_pipeline(RADIX_2, TWIDDLE_2);
  localparam AT_3 = AT_2 + STAGE_DELAY_3 + stage_pipeline(RADIX_3, TWIDDLE_3);
  localparam AT_4 = AT_3 + STAGE_DELAY_4 + stage_pipeline(RADIX_4, TWIDDLE_4);
  localparam AT_5 = AT_4 + STAGE_DELAY_5 + stage_pipeline(RADIX_5, TWIDDLE_5);
  localparam AT_6 = AT_5 + STAGE_DELAY_6 + stage_pipeline(RADIX_6, TWIDDLE_6);

  localparam D_ENGINE = AT_6 - AT_0;

  // counters start one clock before the sample they describe
  localparam ARRIVAL_1 = AT_0 - arrival_lead(TWIDDLE_1) - 1;
  localparam EMISSION_1 = AT_1 - read_latency(RADIX_1) - emission_lead(TWIDDLE_1) - 1;
  localparam ARRIVAL_2 = AT_1 - arrival_lead(TWIDDLE_2) - 1;
  localparam EMISSION_2 = AT_2 - read_latency(RADIX_2) - emission_lead(TWIDDLE_2) - 1;
  localparam ARRIVAL_3 = AT_2 - arrival_lead(TWIDDLE_3) - 1;
  localparam EMISSION_3 = AT_3 - read_latency(RADIX_3) - emission_lead(TWIDDLE_3) - 1;
  localparam ARRIVAL_4 = AT_3 - arrival_lead(TWIDDLE_4) - 1;
  localparam EMISSION_4 = AT_4 - read_latency(RADIX_4) - emission_lead(TWIDDLE_4) - 1;
  localparam ARRIVAL_5 = AT_4 - arrival_lead(TWIDDLE_5) - 1;
  localparam EMISSION_5 = AT_5 - read_latency(RADIX_5) - emission_lead(TWIDDLE_5) - 1;
  localparam ARRIVAL_6 = AT_5 - arrival_lead(TWIDDLE_6) - 1;
  localparam EMISSION_6 = AT_6 - read_latency(RADIX_6) - emission_lead(TWIDDLE_6) - 1;
  localparam OUTPUT = AT_6 - 1;

  // delay line of each position by its length
  function [8*9-1:0] line_style;
    input integer delay;
    line_style = delay <= 8 ? "registers" : delay <= 48 ? "lut" : "block";
  endfunction

  // local copies of the core reset, asserted with it and released one clock later: the
  // front, the start line, each stage position and the output each have their own
  reg [8:0] reset;

  (* keep *)
  always @(posedge clk or posedge rst)
    if (rst)
      reset <= 9'h1ff;
    else
      reset <= 9'h000;

  // each position starts a job one clock before its first sample and is told one clock
  // before its last. Every counter, and the output counter, takes these a clock earlier
  // still and registers them.
  wire loaded, loaded_last;
  wire [5:0] loaded_size;
  wire [6:0] start, start_last;
  wire [5:0] start_size [0:6];
  wire output_start, output_last;
  wire [5:0] output_size;

  engine_pipe #(.WIDTH(8), .STAGES(ARRIVAL_1 - 1)) first_start (
    .clk(clk), .rst(reset[1]), .in({loaded, loaded_last, loaded_size}),
    .out({start[0], start_last[0], start_size[0]}));

  // front
  wire [10:0] front_index;
  wire [3:0] front_class;
  wire [17:0] front_re, front_im;
  wire [35:0] front_a, front_b;

  engine_front front (
    .clk(clk), .rst(reset[0]), .job_valid(job_valid), .job_ready(job_ready), .job_size(job_size),
    .job_plane(job_plane), .job_first_rb(job_first_rb), .rd_en(rd_en), .rd_plane(rd_plane),
    .rd_first_rb(rd_first_rb), .rd_m(rd_m), .rd_lo(rd_lo), .rd_hi(rd_hi),
    .twiddle_index(front_index), .twiddle_class(front_class), .twiddle_re(front_re),
    .twiddle_im(front_im), .out_a(front_a), .out_b(front_b), .loaded(loaded),
    .loaded_last(loaded_last), .loaded_size(loaded_size));

  engine_twiddle #(.FRONT(1), .FILE(FRONT_TABLE), .ROWS(1167), .ADDR_WIDTH(11)) front_twiddle (
    .clk(clk), .index_a(front_index), .class_a(front_class), .index_b(11'd0), .class_b(4'd0),
    .w_re_a(front_re), .w_im_a(front_im), .w_re_b(), .w_im_b());

  // stage positions
  wire [35:0] stream_a [0:6];
  wire [35:0] stream_b [0:6];
  wire [10:0] index [1:6];
  wire [3:0] class_index [1:6];
  wire [17:0] w_re [1:6];
  wire [17:0] w_im [1:6];

  assign stream_a[0] = front_a;
  assign stream_b[0] = front_b;

  engine_stage #(.POSITION(1), .MAX_RADIX(RADIX_1), .TWIDDLE_MODE(TWIDDLE_1),
                 .LANE_WIDTH(LANE_1), .DEPTH(DEPTH_1), .BLOCK(0), .SLOTS(1),
                 .GAP(EMISSION_1 - ARRIVAL_1), .NEXT_GAP(ARRIVAL_2 - ARRIVAL_1),
                 .LINE_STYLE(line_style(EMISSION_1 - ARRIVAL_1))) stage_1 (
    .clk(clk), .rst(reset[2]), .arrival_start(start[0]), .arrival_last(start_last[0]),
    .arrival_size(start_size[0]), .next_start(start[1]), .next_last(start_last[1]),
    .next_size(start_size[1]), .in_a(stream_a[0]),
    .in_b(stream_b[0]), .twiddle_index(index[1]), .twiddle_class(class_index[1]),
    .twiddle_re(w_re[1]), .twiddle_im(w_im[1]), .out_a(stream_a[1]), .out_b(stream_b[1]));

  engine_stage #(.POSITION(2), .MAX_RADIX(RADIX_2), .TWIDDLE_MODE(TWIDDLE_2),
                 .LANE_WIDTH(LANE_2), .DEPTH(DEPTH_2), .BLOCK(0), .SLOTS(5),
                 .GAP(EMISSION_2 - ARRIVAL_2), .NEXT_GAP(ARRIVAL_3 - ARRIVAL_2),
                 .LINE_STYLE(line_style(EMISSION_2 - ARRIVAL_2))) stage_2 (
    .clk(clk), .rst(reset[3]), .arrival_start(start[1]), .arrival_last(start_last[1]),
    .arrival_size(start_size[1]), .next_start(start[2]), .next_last(start_last[2]),
    .next_size(start_size[2]), .in_a(stream_a[1]),
    .in_b(stream_b[1]), .twiddle_index(index[2]), .twiddle_class(class_index[2]),
    .twiddle_re(w_re[2]), .twiddle_im(w_im[2]), .out_a(stream_a[2]), .out_b(stream_b[2]));

  engine_stage #(.POSITION(3), .MAX_RADIX(RADIX_3), .TWIDDLE_MODE(TWIDDLE_3),
                 .LANE_WIDTH(LANE_3), .DEPTH(DEPTH_3), .BLOCK(0),
                 .GAP(EMISSION_3 - ARRIVAL_3), .NEXT_GAP(ARRIVAL_4 - ARRIVAL_3),
                 .LINE_STYLE(line_style(EMISSION_3 - ARRIVAL_3))) stage_3 (
    .clk(clk), .rst(reset[4]), .arrival_start(start[2]), .arrival_last(start_last[2]),
    .arrival_size(start_size[2]), .next_start(start[3]), .next_last(start_last[3]),
    .next_size(start_size[3]), .in_a(stream_a[2]),
    .in_b(stream_b[2]), .twiddle_index(index[3]), .twiddle_class(class_index[3]),
    .twiddle_re(w_re[3]), .twiddle_im(w_im[3]), .out_a(stream_a[3]), .out_b(stream_b[3]));

  engine_stage #(.POSITION(4), .MAX_RADIX(RADIX_4), .TWIDDLE_MODE(TWIDDLE_4),
                 .LANE_WIDTH(LANE_4), .DEPTH(DEPTH_4), .BLOCK(1),
                 .GAP(EMISSION_4 - ARRIVAL_4), .NEXT_GAP(ARRIVAL_5 - ARRIVAL_4),
                 .LINE_STYLE(line_style(EMISSION_4 - ARRIVAL_4))) stage_4 (
    .clk(clk), .rst(reset[5]), .arrival_start(start[3]), .arrival_last(start_last[3]),
    .arrival_size(start_size[3]), .next_start(start[4]), .next_last(start_last[4]),
    .next_size(start_size[4]), .in_a(stream_a[3]),
    .in_b(stream_b[3]), .twiddle_index(index[4]), .twiddle_class(class_index[4]),
    .twiddle_re(w_re[4]), .twiddle_im(w_im[4]), .out_a(stream_a[4]), .out_b(stream_b[4]));

  engine_stage #(.POSITION(5), .MAX_RADIX(RADIX_5), .TWIDDLE_MODE(TWIDDLE_5),
                 .LANE_WIDTH(LANE_5), .DEPTH(DEPTH_5), .BLOCK(1),
                 .GAP(EMISSION_5 - ARRIVAL_5), .NEXT_GAP(ARRIVAL_6 - ARRIVAL_5),
                 .LINE_STYLE(line_style(EMISSION_5 - ARRIVAL_5))) stage_5 (
    .clk(clk), .rst(reset[6]), .arrival_start(start[4]), .arrival_last(start_last[4]),
    .arrival_size(start_size[4]), .next_start(start[5]), .next_last(start_last[5]),
    .next_size(start_size[5]), .in_a(stream_a[4]),
    .in_b(stream_b[4]), .twiddle_index(index[5]), .twiddle_class(class_index[5]),
    .twiddle_re(w_re[5]), .twiddle_im(w_im[5]), .out_a(stream_a[5]), .out_b(stream_b[5]));

  engine_stage #(.POSITION(6), .MAX_RADIX(RADIX_6), .TWIDDLE_MODE(TWIDDLE_6),
                 .LANE_WIDTH(LANE_6), .DEPTH(DEPTH_6), .BLOCK(1),
                 .GAP(EMISSION_6 - ARRIVAL_6), .NEXT_GAP(OUTPUT - ARRIVAL_6),
                 .LINE_STYLE(line_style(EMISSION_6 - ARRIVAL_6))) stage_6 (
    .clk(clk), .rst(reset[7]), .arrival_start(start[5]), .arrival_last(start_last[5]),
    .arrival_size(start_size[5]), .next_start(output_start), .next_last(output_last),
    .next_size(output_size), .in_a(stream_a[5]),
    .in_b(stream_b[5]), .twiddle_index(index[6]), .twiddle_class(class_index[6]),
    .twiddle_re(w_re[6]), .twiddle_im(w_im[6]), .out_a(stream_a[6]), .out_b(stream_b[6]));

  // shared twiddle tables, two readers to a copy
  engine_twiddle #(.FRONT(0), .FILE(STAGE_TABLE), .ROWS(704), .ADDR_WIDTH(10)) twiddle_23 (
    .clk(clk), .index_a(index[2]), .class_a(class_index[2]), .index_b(index[3]),
    .class_b(class_index[3]), .w_re_a(w_re[2]), .w_im_a(w_im[2]), .w_re_b(w_re[3]),
    .w_im_b(w_im[3]));

  engine_twiddle #(.FRONT(0), .FILE(STAGE_TABLE), .ROWS(704), .ADDR_WIDTH(10)) twiddle_45 (
    .clk(clk), .index_a(index[4]), .class_a(class_index[4]), .index_b(index[5]),
    .class_b(class_index[5]), .w_re_a(w_re[4]), .w_im_a(w_im[4]), .w_re_b(w_re[5]),
    .w_im_b(w_im[5]));

  engine_twiddle #(.FRONT(0), .FILE(STAGE_TABLE), .ROWS(704), .ADDR_WIDTH(10)) twiddle_6 (
    .clk(clk), .index_a(index[6]), .class_a(class_index[6]), .index_b(11'd0), .class_b(4'd0),
    .w_re_a(w_re[6]), .w_im_a(w_im[6]), .w_re_b(), .w_im_b());

  assign w_re[1] = 18'd0;
  assign w_im[1] = 18'd0;

  // output counter start
  engine_pipe #(.WIDTH(8), .STAGES(1)) output_line (
    .clk(clk), .rst(reset[8]), .in({output_start, output_last, output_size}),
    .out({start[6], start_last[6], start_size[6]}));

  // job tags wait in order for their outputs. The tag is written a clock after the take,
  // because the take comes from job_ready through logic and reaches the byte enables of
  // both block RAMs.
  (* ram_style = "block", no_rw_check *) reg [53:0] tags [0:511];
  reg [8:0] tag_write, tag_read;
  reg [53:0] tag_taken, tag_head;
  reg tag_valid, out_active;

  // no output is shown while the reset is asserted
  assign out_valid = out_active && !reset[8];

  always @(posedge clk) begin
    tag_valid <= job_valid && job_ready;
    tag_taken <= {job_size, job_tag};
    if (tag_valid)
      tags[tag_write] <= tag_taken;
    if (start[6])
      tag_head <= tags[tag_read];
  end

  always @(posedge clk) begin
    if (reset[8]) begin
      tag_write <= 9'd0;
      tag_read <= 9'd0;
      out_active <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (tag_valid)
        tag_write <= tag_write + 9'd1;
      out_last <= start_last[6];
      if (start[6]) begin
        tag_read <= tag_read + 9'd1;
        out_active <= 1'b1;
        out_first <= 1'b1;
        out_k <= 10'd0;
        out_size <= start_size[6];
      end else if (out_active) begin
        out_first <= 1'b0;
        out_k <= out_k + 10'd1;
        if (out_last)
          out_active <= 1'b0;
      end
    end
  end

  assign out_tag = tag_head[47:0];
  assign out_even = stream_a[6];
  assign out_odd = stream_b[6];

endmodule

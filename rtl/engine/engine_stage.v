module engine_stage #(
  parameter POSITION = 1,
  parameter MAX_RADIX = 5,
  parameter TWIDDLE_MODE = 0,
  parameter LANE_WIDTH = 18,
  parameter DEPTH = 16,
  parameter BLOCK = 0,
  parameter SLOTS = 1,
  parameter GAP = 8,
  parameter NEXT_GAP = 16,
  parameter LINE_STYLE = "lut"
) (
  input clk,
  input rst,
  input arrival_start,
  input arrival_last,
  input [5:0] arrival_size,
  output next_start,
  output next_last,
  output [5:0] next_size,
  input [35:0] in_a,
  input [35:0] in_b,
  output [10:0] twiddle_index,
  output [3:0] twiddle_class,
  input [17:0] twiddle_re,
  input [17:0] twiddle_im,
  output [35:0] out_a,
  output [35:0] out_b
);

`include "engine_plan.vh"
`include "engine_timing.vh"

  localparam ADDR_WIDTH = $clog2(DEPTH);
  localparam WRITE_DELAY = arrival_lead(TWIDDLE_MODE) + write_latency(TWIDDLE_MODE);
  localparam READ_DELAY = emission_lead(TWIDDLE_MODE);

  // lane 0 never carries a twiddle, so it keeps the 18-bit input format
  function integer lane_width;
    input integer lane;
    lane_width = lane == 0 ? 72 : 4 * LANE_WIDTH;
  endfunction

  function integer lane_bytes;
    input integer lane;
    lane_bytes = (lane_width(lane) + 8) / 9;
  endfunction

  function integer lane_first_byte;
    input integer lane;
    integer previous;
    begin
      lane_first_byte = 0;
      for (previous = 0; previous < lane; previous = previous + 1)
        lane_first_byte = lane_first_byte + lane_bytes(previous);
    end
  endfunction

  function integer byte_lane;
    input integer byte_index;
    integer lane;
    begin
      byte_lane = MAX_RADIX;
      for (lane = 0; lane < MAX_RADIX; lane = lane + 1)
        if (byte_index >= lane_first_byte(lane) && byte_index < lane_first_byte(lane + 1))
          byte_lane = lane;
    end
  endfunction

  localparam BYTES = lane_first_byte(MAX_RADIX);
  localparam BLOCKS = (BYTES + 3) / 4;

  // arrival counter
  wire arrival_valid, arrival_first, arrival_end;
  wire [5:0] arrival_job;
  wire [2:0] arrival_radix, arrival_digit;
  wire [8:0] arrival_offset;
  wire [ADDR_WIDTH-1:0] arrival_address;
  wire [10:0] arrival_index;
  wire [3:0] arrival_class;
  wire arrival_shift;

  engine_counter #(.POSITION(POSITION), .DEPTH(DEPTH), .ADDR_WIDTH(ADDR_WIDTH),
                   .EMISSION(TWIDDLE_MODE == 2)) arrival (
    .clk(clk), .rst(rst), .start(arrival_start), .last_in(arrival_last), .size(arrival_size),
    .valid(arrival_valid), .first(arrival_first), .last(arrival_end), .job_size(arrival_job),
    .radix(arrival_radix), .digit(arrival_digit), .offset(arrival_offset),
    .address(arrival_address), .index(arrival_index), .shift(arrival_shift),
    .twiddle_class(arrival_class), .last_digit());

  // the emission side walks the same groups GAP clocks later, so it reads the arrival
  // counter through a delay line instead of counting again
  wire emission_valid, emission_first, emission_last, emission_shift;
  wire [5:0] emission_job;
  wire [2:0] emission_radix, emission_digit, emission_slot;
  wire [ADDR_WIDTH-1:0] emission_address;
  wire [10:0] emission_index;
  wire [3:0] emission_class;

  // the line ends two clocks early, so that the next position can start as early as this
  // one's read side and still be one register away
  wire ahead_first, ahead_last;
  wire [5:0] ahead_job;

  generate
    if (TWIDDLE_MODE == 2) begin : line_read_twiddle
      // this position is always radix 2, so one bit of digit does
      localparam WIDTH = 26 + ADDR_WIDTH;
      wire [WIDTH-1:0] line_ahead, line_out;
      engine_event_delay #(.WIDTH(WIDTH), .DELAY(GAP - 2), .STYLE(LINE_STYLE),
                          .FLUSH({3'b111, {(WIDTH-3){1'b0}}})) line (
        .clk(clk), .rst(rst),
        .in({arrival_valid, arrival_first, arrival_end, arrival_job, arrival_digit[0],
             arrival_shift, arrival_address, arrival_index, arrival_class}),
        .out(line_ahead));
      engine_pipe #(.WIDTH(WIDTH), .STAGES(2)) line_end (
        .clk(clk), .rst(rst), .in(line_ahead), .out(line_out));
      assign {ahead_first, ahead_last, ahead_job} = line_ahead[ADDR_WIDTH+24:ADDR_WIDTH+17];
      assign {emission_valid, emission_first, emission_last, emission_job, emission_digit[0],
              emission_shift, emission_address, emission_index, emission_class} = line_out;
      assign emission_digit[2:1] = 2'd0;
      assign emission_radix = 3'd2;
      assign emission_slot = 3'd0;
    end else if (SLOTS > 1) begin : line_slots
      localparam WIDTH = 19 + ADDR_WIDTH;
      wire [WIDTH-1:0] line_ahead, line_out;
      engine_event_delay #(.WIDTH(WIDTH), .DELAY(GAP - 2), .STYLE(LINE_STYLE),
                          .FLUSH({3'b111, {(WIDTH-3){1'b0}}})) line (
        .clk(clk), .rst(rst),
        .in({arrival_valid, arrival_first, arrival_end, arrival_job, arrival_radix,
             arrival_digit, arrival_offset[2:0], arrival_shift, arrival_address}),
        .out(line_ahead));
      engine_pipe #(.WIDTH(WIDTH), .STAGES(2)) line_end (
        .clk(clk), .rst(rst), .in(line_ahead), .out(line_out));
      assign {ahead_first, ahead_last, ahead_job} = line_ahead[ADDR_WIDTH+17:ADDR_WIDTH+10];
      assign {emission_valid, emission_first, emission_last, emission_job, emission_radix,
              emission_digit, emission_slot, emission_shift, emission_address} = line_out;
      assign emission_index = 11'd0;
      assign emission_class = 4'd0;
    end else begin : line_plain
      localparam WIDTH = 16 + ADDR_WIDTH;
      wire [WIDTH-1:0] line_ahead, line_out;
      engine_event_delay #(.WIDTH(WIDTH), .DELAY(GAP - 2), .STYLE(LINE_STYLE),
                          .FLUSH({3'b111, {(WIDTH-3){1'b0}}})) line (
        .clk(clk), .rst(rst),
        .in({arrival_valid, arrival_first, arrival_end, arrival_job, arrival_radix,
             arrival_digit, arrival_shift, arrival_address}),
        .out(line_ahead));
      engine_pipe #(.WIDTH(WIDTH), .STAGES(2)) line_end (
        .clk(clk), .rst(rst), .in(line_ahead), .out(line_out));
      assign {ahead_first, ahead_last, ahead_job} = line_ahead[ADDR_WIDTH+14:ADDR_WIDTH+7];
      assign {emission_valid, emission_first, emission_last, emission_job, emission_radix,
              emission_digit, emission_shift, emission_address} = line_out;
      assign emission_slot = 3'd0;
      assign emission_index = 11'd0;
      assign emission_class = 4'd0;
    end
  endgenerate

  // the next position starts a fixed time after this one, its counter taking the start a
  // clock early
  engine_pipe #(.WIDTH(8), .STAGES(NEXT_GAP - GAP)) next_line (
    .clk(clk), .rst(rst), .in({ahead_first, ahead_last, ahead_job}),
    .out({next_start, next_last, next_size}));

  assign twiddle_index = TWIDDLE_MODE == 1 ? arrival_index : TWIDDLE_MODE == 2 ? emission_index : 11'd0;
  assign twiddle_class = TWIDDLE_MODE == 1 ? arrival_class : TWIDDLE_MODE == 2 ? emission_class : 4'd0;

  // the lanes a digit goes to, so that a butterfly sees every radix in the same places
  function [2:0] lane_of;
    input [2:0] radix;
    input [2:0] digit;
    begin
      lane_of = digit;
      if (MAX_RADIX == 5)
        case (radix)
          3'd4: lane_of = digit >= 3'd2 ? digit + 3'd1 : digit;
          3'd3: lane_of = digit == 3'd2 ? 3'd4 : digit;
          3'd2: lane_of = digit == 3'd1 ? 3'd3 : digit;
          default: ;
        endcase
      else if (MAX_RADIX == 4 && radix == 3'd3 && digit == 3'd2)
        lane_of = 3'd3;
    end
  endfunction

  // write side lined up with the lane data, the lane enables registered because each
  // drives every LUT RAM cell of its lane
  wire early_valid;
  wire [2:0] early_radix, early_digit;
  wire [ADDR_WIDTH-1:0] early_address;
  reg [4:0] write_lane;
  reg [ADDR_WIDTH-1:0] write_address;

  engine_pipe #(.WIDTH(ADDR_WIDTH + 7), .STAGES(WRITE_DELAY - 1)) write_line (
    .clk(clk), .rst(rst), .in({arrival_valid, arrival_radix, arrival_digit, arrival_address}),
    .out({early_valid, early_radix, early_digit, early_address}));

  always @(posedge clk) begin
    write_lane <= rst || !early_valid ? 5'd0 : 5'd1 << lane_of(early_radix, early_digit);
    write_address <= early_address;
  end

  wire [2*LANE_WIDTH-1:0] sample_a, sample_b;

  generate
    if (TWIDDLE_MODE == 1) begin : twiddled
      wire signed [LANE_WIDTH-1:0] a_re, a_im, b_re, b_im;

      engine_rot #(.IN_WIDTH(18), .OUT_WIDTH(LANE_WIDTH), .SPLIT(1), .INPUT_REGISTER(1)) rotate_a (
        .clk(clk), .v_re(in_a[35:18]), .v_im(in_a[17:0]), .w_re(twiddle_re), .w_im(twiddle_im),
        .t_re(a_re), .t_im(a_im));

      engine_rot #(.IN_WIDTH(18), .OUT_WIDTH(LANE_WIDTH), .SPLIT(1), .INPUT_REGISTER(1)) rotate_b (
        .clk(clk), .v_re(in_b[35:18]), .v_im(in_b[17:0]), .w_re(twiddle_re), .w_im(twiddle_im),
        .t_re(b_re), .t_im(b_im));

      assign sample_a = {a_re, a_im};
      assign sample_b = {b_re, b_im};
    end else begin : plain
      assign sample_a = {{(LANE_WIDTH-18){in_a[35]}}, in_a[35:18], {(LANE_WIDTH-18){in_a[17]}}, in_a[17:0]};
      assign sample_b = {{(LANE_WIDTH-18){in_b[35]}}, in_b[35:18], {(LANE_WIDTH-18){in_b[17]}}, in_b[17:0]};
    end
  endgenerate

  // lane 0 keeps the low 18 bits, which hold the whole value because its twiddle is one
  wire [71:0] first_lane = {sample_a[LANE_WIDTH +: 18], sample_a[0 +: 18],
                            sample_b[LANE_WIDTH +: 18], sample_b[0 +: 18]};
  wire [4*LANE_WIDTH-1:0] other_lane = {sample_a, sample_b};

  // read side
  wire read_valid, read_retire;
  wire [ADDR_WIDTH-1:0] read_address;
  wire [2:0] radix_early, digit_early, slot_early;
  wire shift_early;

  engine_pipe #(.WIDTH(ADDR_WIDTH + 2), .STAGES(READ_DELAY)) read_line (
    .clk(clk), .rst(rst),
    .in({emission_valid, emission_valid && emission_digit == emission_radix - 3'd1,
         emission_address}),
    .out({read_valid, read_retire, read_address}));

  // the control is decoded for both engines two clocks ahead of the lane data
  engine_pipe #(.WIDTH(10), .STAGES(READ_DELAY)) control_line (
    .clk(clk), .rst(rst),
    .in({emission_radix, emission_digit, emission_slot, emission_shift}),
    .out({radix_early, digit_early, slot_early, shift_early}));

  // lanes a radix leaves empty read as zero
  function [4:0] unused_lanes;
    input [2:0] radix;
    if (MAX_RADIX == 5)
      case (radix)
        3'd5: unused_lanes = 5'b00000;
        3'd4: unused_lanes = 5'b00100;
        3'd3: unused_lanes = 5'b01100;
        3'd2: unused_lanes = 5'b10110;
        default: unused_lanes = 5'b11110;
      endcase
    else if (MAX_RADIX == 4)
      case (radix)
        3'd4: unused_lanes = 5'b00000;
        3'd3: unused_lanes = 5'b00100;
        3'd2: unused_lanes = 5'b01100;
        default: unused_lanes = 5'b01110;
      endcase
    else
      unused_lanes = 5'b00000;
  endfunction

  reg [4:0] clear_lane;

  always @(posedge clk)
    clear_lane <= unused_lanes(radix_early);

  // lanes of both engines side by side, one stride each
  localparam STRIDE = 4 * LANE_WIDTH;
  wire [STRIDE*MAX_RADIX-1:0] lanes_read;
  reg [STRIDE*MAX_RADIX-1:0] lanes;

  genvar lane, block;

  integer lane_index;

  always @(posedge clk)
    for (lane_index = 0; lane_index < MAX_RADIX; lane_index = lane_index + 1)
      if (clear_lane[lane_index])
        lanes[STRIDE*lane_index +: STRIDE] <= 0;
      else
        lanes[STRIDE*lane_index +: STRIDE] <= lanes_read[STRIDE*lane_index +: STRIDE];

  generate
    if (BLOCK) begin : block_lanes
      wire [36*BLOCKS-1:0] packed_write, packed_read;

      for (lane = 0; lane < MAX_RADIX; lane = lane + 1) begin : place
        localparam FIRST = 9 * lane_first_byte(lane);
        localparam WIDTH = lane_width(lane);
        localparam PAD = 9 * lane_bytes(lane) - WIDTH;
        if (PAD > 0) begin : padded
          assign packed_write[FIRST + WIDTH +: PAD] = 0;
        end
        if (lane == 0) begin : first
          assign packed_write[FIRST +: WIDTH] = first_lane;
        end else begin : other
          assign packed_write[FIRST +: WIDTH] = other_lane;
        end
        assign lanes_read[STRIDE*lane +: WIDTH] = packed_read[FIRST +: WIDTH];
        if (WIDTH < STRIDE) begin : unused
          assign lanes_read[STRIDE*lane + WIDTH +: STRIDE - WIDTH] = 0;
        end
      end

      if (36 * BLOCKS > 9 * BYTES) begin : spare
        assign packed_write[36*BLOCKS-1:9*BYTES] = 0;
      end

      for (block = 0; block < BLOCKS; block = block + 1) begin : ram
        wire [3:0] enable;
        genvar lane_byte;
        for (lane_byte = 0; lane_byte < 4; lane_byte = lane_byte + 1) begin : byte_enable
          assign enable[lane_byte] = write_lane[byte_lane(4 * block + lane_byte)];
        end
        engine_ram_block #(.DEPTH(DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) bank (
          .clk(clk), .write_enable(enable), .write_address(write_address),
          .write_data(packed_write[36*block +: 36]), .read_address(read_address),
          .read_data(packed_read[36*block +: 36]));
      end
    end else begin : lut_lanes
      for (lane = 0; lane < MAX_RADIX; lane = lane + 1) begin : ram
        localparam WIDTH = lane_width(lane);
        wire [WIDTH-1:0] write_data;
        if (lane == 0) begin : first
          assign write_data = first_lane;
        end else begin : other
          assign write_data = other_lane;
        end
        engine_ram_lut #(.WIDTH(WIDTH), .DEPTH(DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) bank (
          .clk(clk), .write_enable(write_lane[lane]),
          .write_address(write_address), .write_data(write_data),
          .read_address(read_address), .read_data(lanes_read[STRIDE*lane +: WIDTH]));
        if (WIDTH < STRIDE) begin : unused
          assign lanes_read[STRIDE*lane + WIDTH +: STRIDE - WIDTH] = 0;
        end
      end
    end
  endgenerate

  // lane fields: lane 0 as {a_re, a_im, b_re, b_im} of 18 bits, others of LANE_WIDTH bits
  wire [LANE_WIDTH-1:0] field [0:4][0:3];

  generate
    for (lane = 0; lane < 5; lane = lane + 1) begin : fields
      genvar part;
      for (part = 0; part < 4; part = part + 1) begin : parts
        if (lane > 0 && lane < MAX_RADIX) begin : used
          assign field[lane][part] = lanes[STRIDE*lane + (3 - part) * LANE_WIDTH +: LANE_WIDTH];
        end else begin : unused
          assign field[lane][part] = 0;
        end
      end
    end
  endgenerate

  // control one clock ahead and in line with the lane data
  reg [2:0] radix_ahead, digit_ahead, slot_ahead;
  reg shift_ahead;
  reg [2:0] radix_now, digit_now, slot_now;
  reg shift_now;

  always @(posedge clk) begin
    radix_ahead <= radix_early; digit_ahead <= digit_early;
    slot_ahead <= slot_early; shift_ahead <= shift_early;
    radix_now <= radix_ahead; digit_now <= digit_ahead;
    slot_now <= slot_ahead; shift_now <= shift_ahead;
  end

  localparam signed [17:0] ONE = 18'sd65536, MINUS_ONE = -18'sd65536, MINUS_HALF = -18'sd32768;

  wire [17:0] a_re, a_im, b_re, b_im;

  generate
    if (MAX_RADIX == 5) begin : radix5
      // per digit: the term of K, the operands of both multiplier pairs (A in the same
      // part or B across), and the real part sum of radix 5 kept on digit 0
      reg [1:0] term;
      reg same_0, same_2, keep, use_kept, negate_kept;

      always @(posedge clk) begin
        term <= 2'd0; same_0 <= 1'b0; same_2 <= 1'b0;
        keep <= 1'b0; use_kept <= 1'b0; negate_kept <= 1'b0;
        case (radix_ahead)
          3'd5:
            case (digit_ahead)
              3'd0: begin same_0 <= 1'b1; same_2 <= 1'b1; keep <= 1'b1; end
              3'd1: begin term <= 2'd2; use_kept <= 1'b1; end
              3'd2: begin term <= 2'd3; use_kept <= 1'b1; negate_kept <= 1'b1; end
              3'd3: begin term <= 2'd3; use_kept <= 1'b1; negate_kept <= 1'b1; end
              default: begin term <= 2'd2; use_kept <= 1'b1; end
            endcase
          3'd4:
            case (digit_ahead)
              3'd0: ;
              3'd2: begin term <= 2'd2; same_0 <= 1'b1; same_2 <= 1'b1; end
              default: term <= 2'd1;
            endcase
          3'd3:
            if (digit_ahead != 3'd0)
              term <= 2'd3;
          3'd2:
            if (digit_ahead != 3'd0)
              term <= 2'd1;
          default: ;
        endcase
      end

      // constants, one clock ahead of the butterflies' operand registers. The real part
      // takes every product with the opposite sign, so a product across has the same
      // constant in both parts and one in the same part has opposite constants.
      wire [2:0] radix_constant, digit_constant;

      engine_pipe #(.WIDTH(6), .STAGES(1)) constant_line (
        .clk(clk), .rst(1'b0), .in({radix_ahead, digit_ahead}),
        .out({radix_constant, digit_constant}));

      reg signed [17:0] c0_re, c0_im, c2_re, c2_im;

      always @(posedge clk) begin
        c0_re <= 0; c0_im <= 0; c2_re <= 0; c2_im <= 0;
        case (radix_constant)
          3'd5:
            case (digit_constant)
              3'd0: begin
                c0_re <= -BUTTERFLY_C5_1_RE; c0_im <= BUTTERFLY_C5_1_RE;
                c2_re <= -BUTTERFLY_C5_2_RE; c2_im <= BUTTERFLY_C5_2_RE;
              end
              3'd1: begin
                c0_re <= BUTTERFLY_C5_1_IM; c0_im <= BUTTERFLY_C5_1_IM;
                c2_re <= BUTTERFLY_C5_2_IM; c2_im <= BUTTERFLY_C5_2_IM;
              end
              3'd2: begin
                c0_re <= BUTTERFLY_C5_2_IM; c0_im <= BUTTERFLY_C5_2_IM;
                c2_re <= -BUTTERFLY_C5_1_IM; c2_im <= -BUTTERFLY_C5_1_IM;
              end
              3'd3: begin
                c0_re <= -BUTTERFLY_C5_2_IM; c0_im <= -BUTTERFLY_C5_2_IM;
                c2_re <= BUTTERFLY_C5_1_IM; c2_im <= BUTTERFLY_C5_1_IM;
              end
              default: begin
                c0_re <= -BUTTERFLY_C5_1_IM; c0_im <= -BUTTERFLY_C5_1_IM;
                c2_re <= -BUTTERFLY_C5_2_IM; c2_im <= -BUTTERFLY_C5_2_IM;
              end
            endcase
          3'd4:
            case (digit_constant)
              3'd1: begin c0_re <= ONE; c0_im <= ONE; end
              3'd2: begin c0_re <= ONE; c0_im <= MINUS_ONE; c2_re <= MINUS_ONE; c2_im <= ONE; end
              3'd3: begin c0_re <= MINUS_ONE; c0_im <= MINUS_ONE; end
              default: ;
            endcase
          3'd3:
            case (digit_constant)
              3'd1: begin c0_re <= BUTTERFLY_C3_IM; c0_im <= BUTTERFLY_C3_IM; end
              3'd2: begin c0_re <= -BUTTERFLY_C3_IM; c0_im <= -BUTTERFLY_C3_IM; end
              default: ;
            endcase
          default: ;
        endcase
      end

      engine_butterfly5 #(.LANE_WIDTH(LANE_WIDTH), .SLOTS(SLOTS)) engine_a (
        .clk(clk), .term(term), .same_0(same_0), .same_2(same_2), .keep(keep),
        .use_kept(use_kept), .negate_kept(negate_kept), .slot(slot_now), .shift(shift_now),
        .c0_re(c0_re), .c0_im(c0_im), .c2_re(c2_re), .c2_im(c2_im),
        .t0_re(lanes[54 +: 18]), .t0_im(lanes[36 +: 18]),
        .t1_re(field[1][0]), .t1_im(field[1][1]), .t2_re(field[2][0]), .t2_im(field[2][1]),
        .t3_re(field[3][0]), .t3_im(field[3][1]), .t4_re(field[4][0]), .t4_im(field[4][1]),
        .out_re(a_re), .out_im(a_im));
      engine_butterfly5 #(.LANE_WIDTH(LANE_WIDTH), .SLOTS(SLOTS)) engine_b (
        .clk(clk), .term(term), .same_0(same_0), .same_2(same_2), .keep(keep),
        .use_kept(use_kept), .negate_kept(negate_kept), .slot(slot_now), .shift(shift_now),
        .c0_re(c0_re), .c0_im(c0_im), .c2_re(c2_re), .c2_im(c2_im),
        .t0_re(lanes[18 +: 18]), .t0_im(lanes[0 +: 18]),
        .t1_re(field[1][2]), .t1_im(field[1][3]), .t2_re(field[2][2]), .t2_im(field[2][3]),
        .t3_re(field[3][2]), .t3_im(field[3][3]), .t4_re(field[4][2]), .t4_im(field[4][3]),
        .out_re(b_re), .out_im(b_im));
    end else if (MAX_RADIX == 4) begin : radix4
      // per digit: the sign of t2, the A1 term in halves, and c for B1 across
      reg negate_t2;
      reg [1:0] half_term;

      always @(posedge clk) begin
        negate_t2 <= radix_ahead == 3'd4 && digit_ahead[0];
        half_term <= 2'd0;
        case (radix_ahead)
          3'd4: half_term <= digit_ahead[0] ? 2'd3 : digit_ahead[1] ? 2'd1 : 2'd0;
          3'd3: half_term <= digit_ahead == 3'd0 ? 2'd0 : 2'd2;
          3'd2: half_term <= digit_ahead == 3'd0 ? 2'd0 : 2'd1;
          default: ;
        endcase
      end

      wire [2:0] radix_constant, digit_constant;

      engine_pipe #(.WIDTH(6), .STAGES(0)) constant_line (
        .clk(clk), .rst(1'b0), .in({radix_ahead, digit_ahead}),
        .out({radix_constant, digit_constant}));

      reg signed [17:0] c_re, c_im;

      always @(posedge clk) begin
        c_re <= 0; c_im <= 0;
        if (radix_constant == 3'd4 && digit_constant == 3'd1) begin
          c_re <= MINUS_ONE; c_im <= ONE;
        end else if (radix_constant == 3'd4 && digit_constant == 3'd3) begin
          c_re <= ONE; c_im <= MINUS_ONE;
        end else if (radix_constant == 3'd3 && digit_constant == 3'd1) begin
          c_re <= -BUTTERFLY_C3_IM; c_im <= BUTTERFLY_C3_IM;
        end else if (radix_constant == 3'd3 && digit_constant == 3'd2) begin
          c_re <= BUTTERFLY_C3_IM; c_im <= -BUTTERFLY_C3_IM;
        end
      end

      engine_butterfly4 #(.LANE_WIDTH(LANE_WIDTH)) engine_a (
        .clk(clk), .negate_t2(negate_t2), .half_term(half_term), .shift(shift_now),
        .c_re(c_re), .c_im(c_im), .t0_re(lanes[54 +: 18]), .t0_im(lanes[36 +: 18]),
        .t1_re(field[1][0]), .t1_im(field[1][1]), .t2_re(field[2][0]), .t2_im(field[2][1]),
        .t3_re(field[3][0]), .t3_im(field[3][1]),
        .out_re(a_re), .out_im(a_im));
      engine_butterfly4 #(.LANE_WIDTH(LANE_WIDTH)) engine_b (
        .clk(clk), .negate_t2(negate_t2), .half_term(half_term), .shift(shift_now),
        .c_re(c_re), .c_im(c_im), .t0_re(lanes[18 +: 18]), .t0_im(lanes[0 +: 18]),
        .t1_re(field[1][2]), .t1_im(field[1][3]), .t2_re(field[2][2]), .t2_im(field[2][3]),
        .t3_re(field[3][2]), .t3_im(field[3][3]),
        .out_re(b_re), .out_im(b_im));
    end else begin : radix2
      engine_butterfly2 engine_a (
        .clk(clk), .digit(digit_now), .shift(shift_now), .w_re(twiddle_re), .w_im(twiddle_im),
        .u0_re(lanes[54 +: 18]), .u0_im(lanes[36 +: 18]),
        .u1_re(field[1][0]), .u1_im(field[1][1]),
        .out_re(a_re), .out_im(a_im));
      engine_butterfly2 engine_b (
        .clk(clk), .digit(digit_now), .shift(shift_now), .w_re(twiddle_re), .w_im(twiddle_im),
        .u0_re(lanes[18 +: 18]), .u0_im(lanes[0 +: 18]),
        .u1_re(field[1][2]), .u1_im(field[1][3]),
        .out_re(b_re), .out_im(b_im));
    end
  endgenerate

  assign out_a = {a_re, a_im};
  assign out_b = {b_re, b_im};

`ifndef SYNTHESIS
  // groups held in the lanes, checked against the depth on every new group
  wire group_created = write_lane[0];
  wire group_retired = read_valid && read_retire;
  reg [ADDR_WIDTH+1:0] occupancy, occupancy_peak;

  always @(posedge clk) begin
    if (rst) begin
      occupancy <= 0;
      occupancy_peak <= 0;
    end else begin
      occupancy <= occupancy + group_created - group_retired;
      if (group_created && occupancy + 1 > occupancy_peak)
        occupancy_peak <= occupancy + 1;
      if (group_created && occupancy >= DEPTH) begin
        $display("engine_stage %0d: a new group finds all %0d entries in use", POSITION, DEPTH);
        $fatal;
      end
    end
  end
`endif

endmodule

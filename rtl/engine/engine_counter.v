module engine_counter #(
  parameter POSITION = 1,
  parameter DEPTH = 64,
  parameter ADDR_WIDTH = 6,
  parameter EMISSION = 0
) (
  input clk,
  input rst,
  input start,
  input last_in,
  input [5:0] size,
  output reg valid,
  output reg first,
  output reg last,
  output reg [5:0] job_size,
  output reg [2:0] radix,
  output reg [2:0] digit,
  output reg [8:0] offset,
  output reg [ADDR_WIDTH-1:0] address,
  output reg [10:0] index,
  output reg shift,
  output reg [3:0] twiddle_class,
  output last_digit
);

`include "engine_plan.vh"

  localparam [2:0] POSITION_CODE = POSITION;

  // the start, the size and the last flag come a clock early, so that the plan lookup has
  // a clock of its own
  reg start_1, last_1;
  reg [5:0] size_1;
  reg [26:0] plan;

  always @(posedge clk) begin
    start_1 <= !rst && start;
    last_1 <= !rst && last_in;
    size_1 <= size;
    plan <= plan_stage({POSITION_CODE, size});
  end

  reg [8:0] last_offset_value;
  reg [2:0] last_digit_value;
  reg [9:0] step;
  reg [10:0] increment;
  reg [ADDR_WIDTH-1:0] base;

  wire last_offset = offset == last_offset_value;
  assign last_digit = digit == last_digit_value;
  wire block_done = valid && last_offset && last_digit;

  // group addresses wrap at DEPTH, which need not be a power of two
  wire [ADDR_WIDTH:0] base_sum = base + last_offset_value + 1'b1;
  wire [ADDR_WIDTH-1:0] next_base = base_sum >= DEPTH ? base_sum - DEPTH : base_sum;
  wire [ADDR_WIDTH-1:0] next_address = address == DEPTH - 1 ? 0 : address + 1'b1;

  always @(posedge clk) begin
    first <= !rst && start_1;
    last <= !rst && last_1;

    if (rst) begin
      valid <= 1'b0;
      base <= 0;
      address <= 0;
    end else begin
      if (block_done)
        base <= next_base;

      if (start_1) begin
        valid <= 1'b1;
        job_size <= size_1;
        radix <= plan[2:0];
        last_digit_value <= plan[2:0] - 3'd1;
        last_offset_value <= plan[11:3];
        shift <= plan[12];
        step <= plan[22:13];
        twiddle_class <= plan[26:23];
        digit <= 3'd0;
        offset <= 9'd0;
        index <= 11'd0;
        increment <= EMISSION ? plan[22:13] : 10'd0;
        address <= block_done ? next_base : base;
      end else if (valid) begin
        if (last)
          valid <= 1'b0;
        if (last_offset) begin
          offset <= 9'd0;
          index <= 11'd0;
          if (last_digit) begin
            digit <= 3'd0;
            increment <= EMISSION ? step : 10'd0;
            address <= next_base;
          end else begin
            digit <= digit + 3'd1;
            increment <= EMISSION ? step : increment + step;
            address <= base;
          end
        end else begin
          offset <= offset + 9'd1;
          index <= index + increment;
          address <= next_address;
        end
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && start_1 && valid && !last) begin
      $display("engine_counter %0d: job starts before the last sample", POSITION);
      $fatal;
    end
`endif

endmodule

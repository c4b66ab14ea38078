module core_walk (
    input             clk,
    input             rst,

    input             layer_start,
    input      [1:0]  start_layer,
    input      [3:0]  start_plane,
    input             start_writes,

    input             data_valid,
    input      [63:0] data,

    output     [8:0]  start_address,
    input      [9:0]  start_data,

    output reg        store_valid,
    output reg [11:0] store_address,
    output reg        store_half,
    output reg [31:0] store_even,
    output reg [31:0] store_odd,

    output reg        filled,
    output     [6:0]  rbs
);

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    function [11:0] plane_base(input [3:0] plane);
        plane_base = {plane, 8'd0} + {3'd0, plane, 5'd0} + {5'd0, plane, 3'd0} + {6'd0, plane, 2'd0};
    endfunction

    // DATA entries reach the walk one clock after the sequencer takes them, which leaves a
    // clock for the start record of a layer's first block
    reg        valid_q;
    reg [63:0] data_q;

    always @(posedge clk or posedge reset_local)
        if (reset_local)
            valid_q <= 1'b0;
        else
            valid_q <= data_valid;

    always @(posedge clk)
        data_q <= data;

    // position in the layer: resource block and even offset in it
    reg [1:0]  layer;
    reg [6:0]  rb;
    reg [3:0]  position;
    reg        writes;

    // start records of the current block and of the next one, read one block ahead so that
    // the record memory's output only ever goes into a register
    reg        loading;
    reg [9:0]  record;
    reg [9:0]  record_next;

    assign start_address = layer_start ? {start_layer, 7'd0} : {layer, rb + 7'd1};

    always @(posedge clk) begin
        loading <= layer_start;
        record_next <= start_data;
        if (loading)
            record <= start_data;
        else if (valid_q && position == 4'd10)
            record <= record_next;
    end

    // allocation being received; a record holds the DATA entries of each half, N/4, and
    // the entries left in the current half are counted down
    reg        active;
    reg [8:0]  entries;
    reg [8:0]  left;
    reg [8:0]  offset;
    reg        half;
    reg [11:0] base;
    reg [11:0] block_base;

    wire       begins = valid_q && position == 4'd0 && record[9];
    wire       in_allocation = begins || active;
    wire       half_done = !begins && left == 9'd1;
    wire       half_now = begins ? 1'b0 : half;
    wire       complete = half_done && half;
    wire [11:0] base_now = begins ? block_base : base;
    wire [8:0] offset_now = begins ? 9'd0 : offset;

    assign rbs = rb;

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            active <= 1'b0;
            store_valid <= 1'b0;
            filled <= 1'b0;
            position <= 4'd0;
            rb <= 7'd0;
            layer <= 2'd0;
            writes <= 1'b0;
        end else begin
            if (layer_start) begin
                position <= 4'd0;
                rb <= 7'd0;
                layer <= start_layer;
                writes <= start_writes;
            end else if (valid_q) begin
                position <= (position == 4'd10) ? 4'd0 : position + 4'd2;
                if (position == 4'd10)
                    rb <= rb + 7'd1;
            end

            store_valid <= valid_q && in_allocation && writes;
            filled <= valid_q && in_allocation && complete && writes;
            if (layer_start)
                active <= 1'b0;
            else if (valid_q && in_allocation)
                active <= !complete;
        end

    // store address of the block and of the sample pair
    always @(posedge clk) begin
        if (layer_start)
            block_base <= plane_base(start_plane);
        else if (valid_q && position == 4'd10)
            block_base <= block_base + 12'd3;
        if (valid_q && in_allocation) begin
            if (begins)
                entries <= record[8:0];
            left <= half_done ? entries : begins ? record[8:0] - 9'd1 : left - 9'd1;
            base <= base_now;
            offset <= half_done ? 9'd0 : offset_now + 9'd1;
            half <= half_now || half_done;
        end
        store_address <= base_now + {3'd0, offset_now};
        store_half <= half_now;
        store_even <= data_q[63:32];
        store_odd <= data_q[31:0];
    end

endmodule

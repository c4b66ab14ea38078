module core_descriptors (
    input              clk,
    input              rst,

    input              lost_open,
    input      [1:0]   lost_d,
    input      [1:0]   lost_bank,
    input      [7:0]   lost_slot,
    input      [3:0]   lost_symbol,
    input              real_open,
    input      [1:0]   real_d,
    input      [1:0]   real_bank,
    input      [7:0]   real_slot,
    input      [3:0]   real_symbol,
    input      [7:0]   tx_generation,
    input              stale_normal,
    input              stale_drops,

    input              good,
    input      [1:0]   good_d,
    input      [1:0]   good_layer,
    input      [6:0]   good_rbs,
    input              good_position,
    input      [40:0]  good_stamp,
    input              layer_start,
    input      [1:0]   layer_d,
    input      [1:0]   layer_layer,
    input      [3:0]   layer_plane,
    input              layer_dropped,
    input              close,
    input      [1:0]   close_d,
    input              close_normal,

    input              scanned_set,
    input      [1:0]   scanned_d,
    input              output_set,
    input      [1:0]   output_d,

    output reg [1:0]   free_first,
    output reg [1:0]   free_second,
    output reg         free_any,
    output reg         free_two,
    output reg [3:0]   banks_held,

    output reg [3:0]   used,
    output reg [3:0]   window,
    output reg [3:0]   normal,
    output reg [7:0]   banks,
    output reg [31:0]  slots,
    output reg [15:0]  symbols,
    output reg [111:0] received,
    output reg [15:0]  dropped,
    output reg [63:0]  planes,
    output reg [163:0] stamps,
    output reg [31:0]  close_generations,
    output reg [3:0]   closed_stale,
    output reg [3:0]   lost,
    output reg [7:0]   order,
    output reg [2:0]   tail
);

    reg reset_local;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;

    reg  [3:0] scanned;
    reg  [3:0] output_done;
    reg  [3:0] freeing;
    integer    free_d;
    integer    control_d;
    integer    field_d;
    integer    data_d;
    integer    held_d;
    integer    layer;

    always @*
        for (free_d = 0; free_d < 4; free_d = free_d + 1)
            freeing[free_d] = used[free_d] && output_done[free_d] && scanned[free_d] && !window[free_d];

    // control state
    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            used <= 4'd0;
            window <= 4'd0;
            scanned <= 4'd0;
            output_done <= 4'd0;
            tail <= 3'd0;
        end else begin
            for (control_d = 0; control_d < 4; control_d = control_d + 1) begin
                if (freeing[control_d])
                    used[control_d] <= 1'b0;
                if (close && close_d == control_d)
                    window[control_d] <= 1'b0;
                if (scanned_set && scanned_d == control_d)
                    scanned[control_d] <= 1'b1;
                if (output_set && output_d == control_d)
                    output_done[control_d] <= 1'b1;
                if ((lost_open && lost_d == control_d) || (real_open && real_d == control_d)) begin
                    used[control_d] <= 1'b1;
                    window[control_d] <= real_open && real_d == control_d;
                    scanned[control_d] <= 1'b0;
                    output_done[control_d] <= 1'b0;
                end
            end
            tail <= tail + {2'd0, lost_open} + {2'd0, real_open};
        end

    // opening order, read by the packer and the readout at their own positions
    wire [1:0] real_position = tail[1:0] + {1'b0, lost_open};

    always @(posedge clk) begin
        if (lost_open)
            order[2*tail[1:0] +: 2] <= lost_d;
        if (real_open)
            order[2*real_position +: 2] <= real_d;
    end

    // fields written at the opening and by the window
    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            received <= 112'd0;
            dropped <= 16'd0;
            normal <= 4'd0;
        end else
            for (field_d = 0; field_d < 4; field_d = field_d + 1) begin
                for (layer = 0; layer < 4; layer = layer + 1)
                    if (good && good_position && good_d == field_d && good_layer == layer)
                        received[28*field_d + 7*layer +: 7] <= good_rbs;
                if (layer_start && layer_dropped && layer_d == field_d)
                    dropped[4*field_d + layer_layer] <= 1'b1;
                if (close && close_normal && close_d == field_d)
                    normal[field_d] <= 1'b1;
                if ((lost_open && lost_d == field_d) || (real_open && real_d == field_d)) begin
                    received[28*field_d +: 28] <= 28'd0;
                    dropped[4*field_d +: 4] <= 4'd0;
                    normal[field_d] <= 1'b0;
                end
            end

    always @(posedge clk)
        for (data_d = 0; data_d < 4; data_d = data_d + 1) begin
            if (good && good_d == data_d)
                stamps[41*data_d +: 41] <= good_stamp;
            if (layer_start && layer_d == data_d)
                planes[16*data_d + 4*layer_layer +: 4] <= layer_plane;
            if (lost_open && lost_d == data_d) begin
                banks[2*data_d +: 2] <= lost_bank;
                slots[8*data_d +: 8] <= lost_slot;
                symbols[4*data_d +: 4] <= lost_symbol;
            end
            if (real_open && real_d == data_d) begin
                banks[2*data_d +: 2] <= real_bank;
                slots[8*data_d +: 8] <= real_slot;
                symbols[4*data_d +: 4] <= real_symbol;
            end
            if (close && close_d == data_d) begin
                close_generations[8*data_d +: 8] <= tx_generation;
                closed_stale[data_d] <= close_normal ? stale_normal : stale_drops;
            end
            if ((lost_open && lost_d == data_d) || (real_open && real_d == data_d)) begin
                stamps[41*data_d +: 41] <= 41'd0;
                close_generations[8*data_d +: 8] <= tx_generation;
                closed_stale[data_d] <= lost_open && lost_d == data_d && stale_drops;
                lost[data_d] <= lost_open && lost_d == data_d;
            end
        end

    // free descriptors and held banks, registered; the ingest can only miss a descriptor
    // freed in the clock before
    reg  [3:0] held_now;

    always @* begin
        held_now = 4'd0;
        for (held_d = 0; held_d < 4; held_d = held_d + 1)
            if (used[held_d])
                held_now[banks[2*held_d +: 2]] = 1'b1;
    end

    always @(posedge clk or posedge reset_local)
        if (reset_local) begin
            free_any <= 1'b0;
            free_two <= 1'b0;
            banks_held <= 4'd0;
        end else begin
            free_any <= used != 4'hF;
            free_two <= (!used[0] + !used[1] + !used[2] + !used[3]) >= 2;
            banks_held <= held_now;
        end

    always @(posedge clk) begin
        free_first <= !used[0] ? 2'd0 : !used[1] ? 2'd1 : !used[2] ? 2'd2 : 2'd3;
        free_second <= (!used[0] && !used[1]) ? 2'd1 :
                       ((!used[0] || !used[1]) && !used[2]) ? 2'd2 : 2'd3;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!reset_local) begin
            if (lost_open && used[lost_d] || real_open && used[real_d]) begin
                $display("%m: descriptor opened while in use at %0t", $time);
                $fatal(1);
            end
            if (lost_open && real_open && lost_d == real_d) begin
                $display("%m: two openings of one descriptor at %0t", $time);
                $fatal(1);
            end
        end
`endif

endmodule

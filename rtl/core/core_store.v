module core_store (
    input         clk,

    input         wr_valid,
    input  [11:0] wr_address,
    input         wr_half,
    input  [31:0] wr_even,
    input  [31:0] wr_odd,

    input         rd_en,
    input  [3:0]  rd_plane,
    input  [6:0]  rd_first_rb,
    input  [9:0]  rd_m,
    output [31:0] rd_lo,
    output [31:0] rd_hi
);

    // plane bases, 300 entries per plane and bank
    function [11:0] plane_base(input [3:0] plane);
        case (plane)
            4'd0:    plane_base = 12'd0;
            4'd1:    plane_base = 12'd300;
            4'd2:    plane_base = 12'd600;
            4'd3:    plane_base = 12'd900;
            4'd4:    plane_base = 12'd1200;
            4'd5:    plane_base = 12'd1500;
            4'd6:    plane_base = 12'd1800;
            4'd7:    plane_base = 12'd2100;
            4'd8:    plane_base = 12'd2400;
            default: plane_base = 12'd2700;
        endcase
    endfunction

    wire [11:0] rd_address = plane_base(rd_plane) + {3'd0, rd_first_rb, 1'b0} +
                             {5'd0, rd_first_rb} + {3'd0, rd_m[9:1]};

    // banks by half and parity, six EBRs of 512 deep each; the two samples of a write share
    // one half and one address
    wire [31:0] low_even  [0:5];
    wire [31:0] low_odd   [0:5];
    wire [31:0] high_even [0:5];
    wire [31:0] high_odd  [0:5];

    genvar part;
    generate
        for (part = 0; part < 6; part = part + 1) begin : parts
            wire write = wr_valid && wr_address[11:9] == part;
            wire read  = rd_en && rd_address[11:9] == part;

            core_ram low_even_ram (
                .clk (clk), .wr_en (write && !wr_half), .wr_address (wr_address[8:0]),
                .wr_data (wr_even), .rd_en (read), .rd_address (rd_address[8:0]),
                .rd_data (low_even[part])
            );

            core_ram low_odd_ram (
                .clk (clk), .wr_en (write && !wr_half), .wr_address (wr_address[8:0]),
                .wr_data (wr_odd), .rd_en (read), .rd_address (rd_address[8:0]),
                .rd_data (low_odd[part])
            );

            core_ram high_even_ram (
                .clk (clk), .wr_en (write && wr_half), .wr_address (wr_address[8:0]),
                .wr_data (wr_even), .rd_en (read), .rd_address (rd_address[8:0]),
                .rd_data (high_even[part])
            );

            core_ram high_odd_ram (
                .clk (clk), .wr_en (write && wr_half), .wr_address (wr_address[8:0]),
                .wr_data (wr_odd), .rd_en (read), .rd_address (rd_address[8:0]),
                .rd_data (high_odd[part])
            );
        end
    endgenerate

    // the part and the parity of a read follow it to the output registers; the data leave
    // through this selection, the only logic between the EBRs and the engine front
    reg [2:0] part_read [1:2];
    reg       odd_read  [1:2];

    always @(posedge clk) begin
        part_read[1] <= rd_address[11:9];
        odd_read[1] <= rd_m[0];
        part_read[2] <= part_read[1];
        odd_read[2] <= odd_read[1];
    end

    assign rd_lo = odd_read[2] ? low_odd[part_read[2]] : low_even[part_read[2]];
    assign rd_hi = odd_read[2] ? high_odd[part_read[2]] : high_even[part_read[2]];

endmodule

// index of the lowest set bit of a user row, through its one-hot form, so the logic is a
// carry chain and an OR tree instead of a chain of priority muxes
function [4:0] lowest_user(input [23:0] bits);
    reg [23:0] hot;
    integer    index;
    begin
        hot = bits & (~bits + 24'd1);
        lowest_user = 5'd0;
        for (index = 0; index < 24; index = index + 1)
            if (hot[index])
                lowest_user = lowest_user | index[4:0];
    end
endfunction

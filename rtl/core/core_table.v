module core_table (
    input             clk,

    input             table_commit,
    output reg [6:0]  table_entry,
    input      [63:0] table_data,
    output reg        table_done,

    input             apply,
    output            staged,
    output reg [1:0]  active_bank,
    output reg [1:0]  staged_bank,
    output     [27:0] bank_counts,
    output     [15:0] bank_layers,
    input      [3:0]  banks_held,

    input      [8:0]  start_address,
    output reg [9:0]  start_data,

    input      [3:0]  pack_row_address,
    output     [23:0] pack_row,
    input             pack_record_enable,
    input      [8:0]  pack_record_address,
    output reg [31:0] pack_record,

    input      [3:0]  read_row_address,
    output     [23:0] read_row,
    input      [1:0]  read_union_address,
    output     [23:0] read_union,
    input      [8:0]  read_record_address,
    output reg [31:0] read_record
);

    // the active table, its start records, rows and counts survive a core reset, so they
    // have no reset and start empty
    reg [6:0] counts [0:3];
    reg [3:0] layers [0:3];
    reg       start_half;
    reg       staged_valid;
    integer   bank;

    initial begin
        active_bank = 2'd0;
        start_half = 1'b0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            counts[bank] = 7'd0;
            layers[bank] = 4'd0;
        end
    end

    assign bank_counts = {counts[3], counts[2], counts[1], counts[0]};
    assign bank_layers = {layers[3], layers[2], layers[1], layers[0]};

    // table_commit comes from regs across the device, so it is taken through a local
    // register and every use sees it one clock late. regs acknowledges only while
    // table_commit itself is high, so an apply in that late clock is never acknowledged.
    // The staging has no reset: a commit and its copy stay through a core reset, and only
    // a fall of table_commit drops them.
    reg commit;

    initial
        commit = 1'b0;

    always @(posedge clk)
        commit <= table_commit;

    // a copy is used only while the commit is still requested
    assign staged = staged_valid && commit;

    // free bank for the next table
    reg       bank_free;
    reg [1:0] free_bank;

    always @* begin
        bank_free = 1'b0;
        free_bank = 2'd0;
        for (bank = 3; bank >= 0; bank = bank - 1)
            if (bank[1:0] != active_bank && !banks_held[bank]) begin
                bank_free = 1'b1;
                free_bank = bank[1:0];
            end
    end

    // staging reads one entry a clock while the commit is requested
    reg        loading;
    reg        capture;
    reg [1:0]  capture_layer;
    reg [6:0]  capture_entry;
    reg [4:0]  capture_index;
    reg [4:0]  layer_index;
    reg [1:0]  layer;
    reg [63:0] entry;
    reg        dirty;

    wire start_load = !loading && !capture && !staged_valid && bank_free && commit && !dirty;
    wire applying = apply && staged;

    initial begin
        loading = 1'b0;
        capture = 1'b0;
        staged_valid = 1'b0;
        table_done = 1'b0;
        table_entry = 7'd0;
    end

    always @(posedge clk) begin
        table_done <= 1'b0;
        capture <= loading && commit;
        if (!commit) begin
            loading <= 1'b0;
            staged_valid <= 1'b0;
        end else if (apply && staged_valid) begin
            staged_valid <= 1'b0;
            table_done <= 1'b1;
        end else if (start_load) begin
            loading <= 1'b1;
            table_entry <= 7'd0;
            layer <= 2'd0;
            layer_index <= 5'd0;
        end else if (loading) begin
            table_entry <= table_entry + 7'd1;
            layer_index <= (layer_index == 5'd23) ? 5'd0 : layer_index + 5'd1;
            if (layer_index == 5'd23)
                layer <= layer + 2'd1;
            if (table_entry == 7'd95)
                loading <= 1'b0;
        end
        if (capture && capture_entry == 7'd95 && commit)
            staged_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (start_load)
            staged_bank <= free_bank;
        entry <= table_data;
        capture_layer <= layer;
        capture_entry <= table_entry;
        capture_index <= layer_index;
    end

    // entry fields; a record holds the end RB in place of the first, because every reader
    // compares the end with a receive position
    wire        entry_valid = entry[31];
    wire [4:0]  entry_user  = entry[28:24];
    wire [6:0]  entry_first = entry[22:16];
    wire [6:0]  entry_rbs   = entry[14:8];
    wire [1:0]  entry_mod   = entry[1:0];
    wire [15:0] entry_scale = entry[47:32];
    wire [6:0]  entry_end   = entry_first + entry_rbs;
    wire [8:0]  entry_entries = {1'b0, entry_rbs, 1'b0} + {2'd0, entry_rbs};
    wire        entry_write = capture && entry_valid && commit;
    wire [8:0]  entry_address = {staged_bank, capture_layer, entry_user};
    wire [31:0] entry_record  = {entry_end, entry_rbs, entry_mod, entry_scale};
    wire        layer_done = capture && capture_index == 5'd23;
    wire        table_end = capture && capture_entry == 7'd95;

    // presence rows, built while a layer is read
    reg  [23:0] user_hot;
    reg  [23:0] row_build;
    reg  [23:0] union_build;
    reg  [6:0]  count_build;
    reg  [3:0]  layers_build;

    always @* begin
        user_hot = 24'd0;
        if (entry_write)
            user_hot[entry_user] = 1'b1;
    end

    wire [23:0] row_now = row_build | user_hot;
    wire [23:0] union_now = union_build | user_hot;
    wire [6:0]  count_now = count_build + {6'd0, entry_write};
    wire        row_used = row_build != 24'd0 || entry_write;

    reg [23:0] layer_rows [0:15];
    reg [23:0] union_rows [0:3];
    integer    row;

    initial begin
        for (row = 0; row < 16; row = row + 1)
            layer_rows[row] = 24'd0;
        for (row = 0; row < 4; row = row + 1)
            union_rows[row] = 24'd0;
    end

    always @(posedge clk) begin
        if (start_load) begin
            row_build <= 24'd0;
            union_build <= 24'd0;
            count_build <= 7'd0;
            layers_build <= 4'd0;
        end else if (capture) begin
            row_build <= layer_done ? 24'd0 : row_now;
            union_build <= union_now;
            count_build <= count_now;
            if (layer_done)
                layers_build[capture_layer] <= row_used;
        end
        if (layer_done)
            layer_rows[{staged_bank, capture_layer}] <= row_now;
        if (table_end) begin
            union_rows[staged_bank] <= union_now;
            counts[staged_bank] <= count_now;
            layers[staged_bank] <= {row_used, layers_build[2:0]};
        end
        if (applying) begin
            active_bank <= staged_bank;
            start_half <= !start_half;
        end
    end

    assign pack_row = layer_rows[pack_row_address];
    assign read_row = layer_rows[read_row_address];
    assign read_union = union_rows[read_union_address];

    // start records by layer and first RB, with the DATA entries of each half (3 per RB),
    // the active table in one half and the staged one in the other. The half that is not
    // active is cleared before it is loaded, because a withdrawn commit can cut a load.
    reg [9:0]  start_memory [0:1023];
    reg [8:0]  clear_address;
    integer    initial_address;

    initial begin
        dirty = 1'b0;
        clear_address = 9'd0;
        for (initial_address = 0; initial_address < 1024; initial_address = initial_address + 1)
            start_memory[initial_address] = 10'd0;
    end

    wire clearing = dirty && !loading && !capture && !staged_valid;

    always @(posedge clk) begin
        if (entry_write)
            start_memory[{!start_half, capture_layer, entry_first}] <= {1'b1, entry_entries};
        else if (clearing)
            start_memory[{!start_half, clear_address}] <= 10'd0;
        start_data <= start_memory[{start_half ^ applying, start_address}];
    end

    always @(posedge clk) begin
        if (clearing)
            clear_address <= clear_address + 9'd1;
        if (entry_write || applying)
            dirty <= 1'b1;
        else if (clearing && clear_address == 9'd511)
            dirty <= 1'b0;
    end

    // allocation records by bank, layer and user, one copy per reader
    reg [31:0] record_pack [0:511];
    reg [31:0] record_read [0:511];

    always @(posedge clk) begin
        if (entry_write) begin
            record_pack[entry_address] <= entry_record;
            record_read[entry_address] <= entry_record;
        end
        if (pack_record_enable)
            pack_record <= record_pack[pack_record_address];
        read_record <= record_read[read_record_address];
    end

endmodule

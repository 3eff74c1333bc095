module top_consumed_bits (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  mark_valid,
    input  wire [7:0]  mark_tree,
    input  wire [63:0] mark_leaf,
    input  wire [15:0] mark_slot,
    input  wire [31:0] mark_span,

    input  wire        clear_valid,
    input  wire        clear_tree,
    input  wire [7:0]  clear_leaf,
    input  wire [1:0]  clear_slot,

    input  wire [63:0] read_fs_leaf,
    input  wire [47:0] read_wc_leaf,
    output reg  [63:0] read_bits,

    output reg         cand_valid,
    output reg         cand_tree,
    output reg  [7:0]  cand_leaf,
    output reg  [1:0]  cand_slot
);

    reg  [1023:0] consumed_fs;
    reg  [255:0]  consumed_wc;
    wire [1023:0] next_fs;
    wire [255:0]  next_wc;

    // rows are cleared one a cycle after reset, so the array itself needs no reset
    reg  [8:0]  sweep_row;
    reg         sweeping;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_row <= 9'd0;
            sweeping <= 1'b1;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 9'd1;
            if (sweep_row == 9'd319) begin
                sweeping <= 1'b0;
            end
        end
    end

    wire [8:0] clear_row = sweeping ? sweep_row : {clear_tree, clear_tree ? {2'd0, clear_leaf[5:0]} : clear_leaf};
    // the clear's address registers carry no reset, so a shift by them is kept off while no clear is asked
    wire [3:0] clear_slots = sweeping ? 4'hf : (clear_valid ? (4'd1 << clear_slot) : 4'd0);

    // row selects of each pipe's granted slot; the split span covers both halves of a split node
    reg  [255:0] fs_row [0:7];
    reg  [63:0]  wc_row [0:7];
    reg  [15:0]  high;
    reg  [15:0]  low;
    reg  [3:0]   fs_slot [0:7];
    reg  [3:0]   wc_slot [0:7];
    integer      pipe;
    integer      row;
    integer      index;

    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            for (index = 0; index < 16; index = index + 1) begin
                high[index] = (mark_leaf[8 * pipe + 4 +: 4] == index[3:0]);
                low[index] = (((mark_leaf[8 * pipe +: 4] ^ index[3:0]) & ~mark_span[4 * pipe +: 4]) == 4'd0);
            end
            for (row = 0; row < 256; row = row + 1) begin
                fs_row[pipe][row] = high[row / 16] && low[row % 16];
            end
            for (row = 0; row < 64; row = row + 1) begin
                wc_row[pipe][row] = high[row / 16] && low[row % 16];
            end
            for (index = 0; index < 4; index = index + 1) begin
                fs_slot[pipe][index] = mark_valid[pipe] && !mark_tree[pipe] && (mark_slot[2 * pipe +: 2] == index[1:0]);
                wc_slot[pipe][index] = mark_valid[pipe] && mark_tree[pipe] && (mark_slot[2 * pipe +: 2] == index[1:0]);
            end
        end
    end

    // marks set, clears applied
    genvar bit_row;
    genvar bit_slot;
    genvar bit_pipe;

    generate
        for (bit_row = 0; bit_row < 256; bit_row = bit_row + 1) begin : g_fs_row
            for (bit_slot = 0; bit_slot < 4; bit_slot = bit_slot + 1) begin : g_fs_slot
                wire [7:0] marks;
                for (bit_pipe = 0; bit_pipe < 8; bit_pipe = bit_pipe + 1) begin : g_fs_pipe
                    assign marks[bit_pipe] = fs_row[bit_pipe][bit_row] && fs_slot[bit_pipe][bit_slot];
                end
                wire cleared = (clear_row == bit_row) && clear_slots[bit_slot];
                assign next_fs[4 * bit_row + bit_slot] = (consumed_fs[4 * bit_row + bit_slot] && !cleared) || (|marks);
            end
        end

        for (bit_row = 0; bit_row < 64; bit_row = bit_row + 1) begin : g_wc_row
            for (bit_slot = 0; bit_slot < 4; bit_slot = bit_slot + 1) begin : g_wc_slot
                wire [7:0] marks;
                for (bit_pipe = 0; bit_pipe < 8; bit_pipe = bit_pipe + 1) begin : g_wc_pipe
                    assign marks[bit_pipe] = wc_row[bit_pipe][bit_row] && wc_slot[bit_pipe][bit_slot];
                end
                wire cleared = (clear_row == 256 + bit_row) && clear_slots[bit_slot];
                assign next_wc[4 * bit_row + bit_slot] = (consumed_wc[4 * bit_row + bit_slot] && !cleared) || (|marks);
            end
        end
    endgenerate

    always @(posedge clk) begin
        consumed_fs <= next_fs;
        consumed_wc <= next_wc;
    end

    // early read of each key's two leaves, including this cycle's marks
    always @* begin
        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
            read_bits[8 * pipe +: 4] = next_fs[4 * read_fs_leaf[8 * pipe +: 8] +: 4];
            read_bits[8 * pipe + 4 +: 4] = next_wc[4 * read_wc_leaf[6 * pipe +: 6] +: 4];
        end
    end

    // pending deletes: lowest fully specified leaf first, then the lowest wildcarded slot
    reg  [511:0] pending;
    reg  [31:0]  group_any;
    reg  [31:0]  group_q;
    reg          group_found;
    reg  [4:0]   group_pick;
    reg  [4:0]   group_pick_q;
    reg          group_found_q;
    reg  [15:0]  member_any;
    reg  [3:0]   member_pick;

    always @* begin
        for (row = 0; row < 256; row = row + 1) begin
            pending[row] = |consumed_fs[4 * row +: 4];
        end
        pending[511:256] = consumed_wc;
        for (index = 0; index < 32; index = index + 1) begin
            group_any[index] = |pending[16 * index +: 16];
        end
        group_found = |group_q;
        group_pick = 5'd0;
        for (index = 31; index >= 0; index = index - 1) begin
            if (group_q[index]) begin
                group_pick = index[4:0];
            end
        end
        member_any = pending[16 * group_pick_q +: 16];
        member_pick = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (member_any[index]) begin
                member_pick = index[3:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            group_q <= 32'd0;
            group_found_q <= 1'b0;
            cand_valid <= 1'b0;
        end else begin
            group_q <= group_any;
            group_found_q <= group_found;
            cand_valid <= !sweeping && group_found_q && (member_any != 16'd0);
        end
    end

    always @(posedge clk) begin
        group_pick_q <= group_pick;
        cand_tree <= group_pick_q[4];
        cand_leaf <= group_pick_q[4] ? {2'd0, group_pick_q[3:0], member_pick[3:2]} : {group_pick_q[3:0], member_pick};
        cand_slot <= group_pick_q[4] ? member_pick[1:0] : 2'd0;
    end

endmodule

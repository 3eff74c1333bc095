module engine_priority #(
    parameter FS_SLOTS = 4,
    parameter SLOT_BITS = (FS_SLOTS > 4) ? 3 : 2
) (
    input  wire [FS_SLOTS+3:0]        match,
    input  wire [FS_SLOTS+3:0]        once,
    input  wire [FS_SLOTS-1:0]        fs_read,
    input  wire [11*(FS_SLOTS+4)-1:0] id,
    input  wire [10*(FS_SLOTS+4)-1:0] action,
    output reg  [FS_SLOTS-1:0]        fs_offer,
    output reg  [SLOT_BITS*FS_SLOTS-1:0] fs_order,
    output reg  [3:0]                 wc_offer,
    output reg  [7:0]                 wc_order,
    output wire                       persist_hit,
    output reg  [10:0]                persist_id,
    output reg  [9:0]                 persist_action
);

    localparam COUNT = FS_SLOTS + 4;

    // fully specified slots rank first, then the lower ID, then the lower slot
    reg [COUNT-1:0] ahead [0:COUNT-1];
    reg [COUNT-1:0] persistent;
    reg [COUNT-1:0] consume;
    reg [COUNT-1:0] best_persistent;
    reg [COUNT-1:0] eligible;
    reg [COUNT-1:0] order [0:COUNT-1];
    reg [2:0]       rank [0:COUNT-1];

    integer row;
    integer column;
    integer position;

    always @* begin
        for (row = 0; row < COUNT; row = row + 1) begin
            for (column = 0; column < COUNT; column = column + 1) begin
                if (row == column) begin
                    ahead[row][column] = 1'b0;
                end else if ((row < FS_SLOTS) != (column < FS_SLOTS)) begin
                    ahead[row][column] = (row < FS_SLOTS);
                end else begin
                    ahead[row][column] = (id[11 * row +: 11] < id[11 * column +: 11])
                                       || ((id[11 * row +: 11] == id[11 * column +: 11]) && (row < column));
                end
            end
        end
    end

    // best persistent match and the consume-once matches that rank above it
    always @* begin
        persistent = match & ~once;
        consume = match & once;
        for (column = 0; column < COUNT; column = column + 1) begin
            best_persistent[column] = persistent[column];
            eligible[column] = consume[column];
            for (row = 0; row < COUNT; row = row + 1) begin
                if (persistent[row] && ahead[row][column]) begin
                    best_persistent[column] = 1'b0;
                    eligible[column] = 1'b0;
                end
            end
        end
    end

    // rank of each slot among the slots of its tree, matching or not
    // Keys that reach one leaf and read the same banks see the same IDs there,
    // so the arbiter can compare their offers rank by rank. A fully specified
    // bank that was not read holds a stale ID and ranks last, by slot.
    always @* begin
        for (row = 0; row < COUNT; row = row + 1) begin
            for (column = 0; column < COUNT; column = column + 1) begin
                if ((row >= FS_SLOTS) || (column >= FS_SLOTS) || (fs_read[row] && fs_read[column])) begin
                    order[row][column] = ahead[row][column];
                end else if (fs_read[row] != fs_read[column]) begin
                    order[row][column] = fs_read[row];
                end else begin
                    order[row][column] = (row < column);
                end
            end
        end
        for (column = 0; column < COUNT; column = column + 1) begin
            rank[column] = 3'd0;
            for (row = 0; row < COUNT; row = row + 1) begin
                if (((row < FS_SLOTS) == (column < FS_SLOTS)) && order[row][column]) begin
                    rank[column] = rank[column] + 3'd1;
                end
            end
        end
    end

    // offers in rank order
    always @* begin
        fs_offer = {FS_SLOTS{1'b0}};
        fs_order = {SLOT_BITS*FS_SLOTS{1'b0}};
        wc_offer = 4'd0;
        wc_order = 8'd0;
        for (position = 0; position < FS_SLOTS; position = position + 1) begin
            for (column = 0; column < FS_SLOTS; column = column + 1) begin
                if (rank[column] == position) begin
                    fs_offer[position] = fs_offer[position] | eligible[column];
                    fs_order[SLOT_BITS * position +: SLOT_BITS] = fs_order[SLOT_BITS * position +: SLOT_BITS] | column[SLOT_BITS-1:0];
                end
            end
        end
        for (position = 0; position < 4; position = position + 1) begin
            for (column = 0; column < 4; column = column + 1) begin
                if (rank[FS_SLOTS + column] == position) begin
                    wc_offer[position] = wc_offer[position] | eligible[FS_SLOTS + column];
                    wc_order[2 * position +: 2] = wc_order[2 * position +: 2] | column[1:0];
                end
            end
        end
    end

    assign persist_hit = |best_persistent;

    always @* begin
        persist_id = 11'd0;
        persist_action = 10'd0;
        for (row = 0; row < COUNT; row = row + 1) begin
            persist_id = persist_id | ({11{best_persistent[row]}} & id[11 * row +: 11]);
            persist_action = persist_action | ({10{best_persistent[row]}} & action[10 * row +: 10]);
        end
    end

endmodule

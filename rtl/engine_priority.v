module engine_priority #(
    parameter FS_SLOTS = 4
) (
    input  wire [FS_SLOTS+3:0]        match,
    input  wire [FS_SLOTS+3:0]        once,
    input  wire [11*(FS_SLOTS+4)-1:0] id,
    input  wire [10*(FS_SLOTS+4)-1:0] action,
    output wire        offer0_valid,
    output reg  [2:0]  offer0_slot,
    output reg  [10:0] offer0_id,
    output reg  [9:0]  offer0_action,
    output wire        offer1_valid,
    output reg  [2:0]  offer1_slot,
    output reg  [10:0] offer1_id,
    output reg  [9:0]  offer1_action,
    output wire        persist_hit,
    output reg  [10:0] persist_id,
    output reg  [9:0]  persist_action
);

    localparam COUNT = FS_SLOTS + 4;

    // fully specified slots rank first, then the lower ID, then the lower slot
    reg [COUNT-1:0] ahead [0:COUNT-1];
    reg [COUNT-1:0] persistent;
    reg [COUNT-1:0] consume;
    reg [COUNT-1:0] best_persistent;
    reg [COUNT-1:0] eligible;
    reg [COUNT-1:0] first;
    reg [COUNT-1:0] second;

    integer row;
    integer column;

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

    // first and second offers
    always @* begin
        for (column = 0; column < COUNT; column = column + 1) begin
            first[column] = eligible[column];
            for (row = 0; row < COUNT; row = row + 1) begin
                if (eligible[row] && ahead[row][column]) begin
                    first[column] = 1'b0;
                end
            end
        end
        for (column = 0; column < COUNT; column = column + 1) begin
            second[column] = eligible[column] && !first[column];
            for (row = 0; row < COUNT; row = row + 1) begin
                if (eligible[row] && !first[row] && ahead[row][column]) begin
                    second[column] = 1'b0;
                end
            end
        end
    end

    assign offer0_valid = |first;
    assign offer1_valid = |second;
    assign persist_hit = |best_persistent;

    // one-hot selects
    always @* begin
        offer0_slot = 3'd0;
        offer0_id = 11'd0;
        offer0_action = 10'd0;
        offer1_slot = 3'd0;
        offer1_id = 11'd0;
        offer1_action = 10'd0;
        persist_id = 11'd0;
        persist_action = 10'd0;
        for (row = 0; row < COUNT; row = row + 1) begin
            offer0_slot = offer0_slot | ({3{first[row]}} & row[2:0]);
            offer0_id = offer0_id | ({11{first[row]}} & id[11 * row +: 11]);
            offer0_action = offer0_action | ({10{first[row]}} & action[10 * row +: 10]);
            offer1_slot = offer1_slot | ({3{second[row]}} & row[2:0]);
            offer1_id = offer1_id | ({11{second[row]}} & id[11 * row +: 11]);
            offer1_action = offer1_action | ({10{second[row]}} & action[10 * row +: 10]);
            persist_id = persist_id | ({11{best_persistent[row]}} & id[11 * row +: 11]);
            persist_action = persist_action | ({10{best_persistent[row]}} & action[10 * row +: 10]);
        end
    end

endmodule

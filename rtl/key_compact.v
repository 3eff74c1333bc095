module key_compact (
    input  wire [103:0] key,
    input  wire [6:0]   pos0,
    input  wire [6:0]   pos1,
    input  wire [6:0]   pos2,
    input  wire [6:0]   pos3,
    input  wire [6:0]   pos4,
    input  wire [6:0]   pos5,
    output reg  [97:0]  compact
);

    reg [103:0] removed;
    reg [2:0]   below [0:103];

    integer index;
    integer shift;

    // removed bits and the count of removed bits beneath each position
    always @* begin
        for (index = 0; index < 104; index = index + 1) begin
            removed[index] = (pos0 == index[6:0]) || (pos1 == index[6:0]) || (pos2 == index[6:0])
                          || (pos3 == index[6:0]) || (pos4 == index[6:0]) || (pos5 == index[6:0]);
            below[index] = {2'd0, pos0 < index[6:0]} + {2'd0, pos1 < index[6:0]} + {2'd0, pos2 < index[6:0]}
                         + {2'd0, pos3 < index[6:0]} + {2'd0, pos4 < index[6:0]} + {2'd0, pos5 < index[6:0]};
        end
    end

    // a kept bit at i lands at i minus the count beneath it
    always @* begin
        for (index = 0; index < 98; index = index + 1) begin
            compact[index] = 1'b0;
            for (shift = 0; shift <= 6; shift = shift + 1) begin
                if (!removed[index + shift] && (below[index + shift] == shift[2:0])) begin
                    compact[index] = compact[index] | key[index + shift];
                end
            end
        end
    end

endmodule

module key_expand (
    input  wire [97:0]  compact,
    input  wire [6:0]   pos0,
    input  wire [6:0]   pos1,
    input  wire [6:0]   pos2,
    input  wire [6:0]   pos3,
    input  wire [6:0]   pos4,
    input  wire [6:0]   pos5,
    input  wire [5:0]   bits,
    output reg  [103:0] key
);

    reg [103:0] removed;
    reg [2:0]   below [0:103];

    integer index;
    integer shift;

    always @* begin
        for (index = 0; index < 104; index = index + 1) begin
            removed[index] = (pos0 == index[6:0]) || (pos1 == index[6:0]) || (pos2 == index[6:0])
                          || (pos3 == index[6:0]) || (pos4 == index[6:0]) || (pos5 == index[6:0]);
            below[index] = {2'd0, pos0 < index[6:0]} + {2'd0, pos1 < index[6:0]} + {2'd0, pos2 < index[6:0]}
                         + {2'd0, pos3 < index[6:0]} + {2'd0, pos4 < index[6:0]} + {2'd0, pos5 < index[6:0]};
        end
    end

    // removed positions take their bit, kept ones their compacted bit
    always @* begin
        for (index = 0; index < 104; index = index + 1) begin
            key[index] = ((pos0 == index[6:0]) && bits[0]) || ((pos1 == index[6:0]) && bits[1])
                      || ((pos2 == index[6:0]) && bits[2]) || ((pos3 == index[6:0]) && bits[3])
                      || ((pos4 == index[6:0]) && bits[4]) || ((pos5 == index[6:0]) && bits[5]);
            for (shift = 0; shift <= 6; shift = shift + 1) begin
                if ((index - shift >= 0) && (index - shift < 98)) begin
                    if (!removed[index] && (below[index] == shift[2:0])) begin
                        key[index] = key[index] | compact[index - shift];
                    end
                end
            end
        end
    end

endmodule

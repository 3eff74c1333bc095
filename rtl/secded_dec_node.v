module secded_dec_node (
    input  wire [36:0] word,
    output wire [29:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    wire [6:0] recomputed;
    wire [5:0] syndrome;
    wire       parity;
    wire       known_position;

    function [7:0] code_position;
        input integer data_index;
        integer candidate;
        integer found;
        begin
            found = 0;
            code_position = 8'd0;
            for (candidate = 3; candidate < 64; candidate = candidate + 1) begin
                if ((candidate & (candidate - 1)) != 0) begin
                    if (found == data_index) begin
                        code_position = candidate[7:0];
                    end
                    found = found + 1;
                end
            end
        end
    endfunction

    secded_enc_node u_encoder (
        .data  (word[29:0]),
        .check (recomputed)
    );

    assign syndrome = recomputed[5:0] ^ word[35:30];
    assign parity = recomputed[6] ^ (^syndrome) ^ word[36];

    // syndromes above 36 name no stored bit: an odd number of three or more flips
    assign known_position = (syndrome <= 6'd36);
    assign corrected = parity && known_position;
    assign uncorrectable = (!parity && (syndrome != 6'd0)) || (parity && !known_position);

    genvar index;

    generate
        for (index = 0; index < 30; index = index + 1) begin : g_data
            localparam [7:0] POSITION = code_position(index);
            assign data[index] = word[index] ^ (parity && (syndrome == POSITION[5:0]));
        end
    endgenerate

endmodule

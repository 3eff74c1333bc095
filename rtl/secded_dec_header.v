module secded_dec_header (
    input  wire [31:0] word,
    output wire [25:0] data,
    output wire        suspect,
    output wire        corrected,
    output wire        uncorrectable
);

    wire [5:0] recomputed;
    wire [4:0] syndrome;
    wire       parity;

    function [7:0] code_position;
        input integer data_index;
        integer candidate;
        integer found;
        begin
            found = 0;
            code_position = 8'd0;
            for (candidate = 3; candidate < 32; candidate = candidate + 1) begin
                if ((candidate & (candidate - 1)) != 0) begin
                    if (found == data_index) begin
                        code_position = candidate[7:0];
                    end
                    found = found + 1;
                end
            end
        end
    endfunction

    secded_enc_header u_encoder (
        .data  (word[25:0]),
        .check (recomputed)
    );

    assign syndrome = recomputed[4:0] ^ word[30:26];
    assign parity = recomputed[5] ^ (^syndrome) ^ word[31];

    // every syndrome names a stored bit, so an odd count of flips always reads as one
    assign suspect = (syndrome != 5'd0);
    assign corrected = parity;
    assign uncorrectable = !parity && suspect;

    genvar index;

    generate
        for (index = 0; index < 26; index = index + 1) begin : g_data
            localparam [7:0] POSITION = code_position(index);
            assign data[index] = word[index] ^ (parity && (syndrome == POSITION[4:0]));
        end
    endgenerate

endmodule

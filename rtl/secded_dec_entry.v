module secded_dec_entry (
    input  wire [127:0] word,
    output wire [119:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    wire [7:0] recomputed;
    wire [6:0] syndrome;
    wire       parity;

    function [7:0] code_position;
        input integer data_index;
        integer candidate;
        integer found;
        begin
            found = 0;
            code_position = 8'd0;
            for (candidate = 3; candidate < 256; candidate = candidate + 1) begin
                if ((candidate & (candidate - 1)) != 0) begin
                    if (found == data_index) begin
                        code_position = candidate[7:0];
                    end
                    found = found + 1;
                end
            end
        end
    endfunction

    secded_enc_entry u_encoder (
        .data  (word[119:0]),
        .check (recomputed)
    );

    assign syndrome = recomputed[6:0] ^ word[126:120];
    assign parity = recomputed[7] ^ (^syndrome) ^ word[127];

    // every 7-bit syndrome names a stored bit, so odd parity is always one flipped bit
    assign corrected = parity;
    assign uncorrectable = !parity && (syndrome != 7'd0);

    genvar index;

    generate
        for (index = 0; index < 120; index = index + 1) begin : g_data
            localparam [7:0] POSITION = code_position(index);
            assign data[index] = word[index] ^ (parity && (syndrome == POSITION[6:0]));
        end
    endgenerate

endmodule

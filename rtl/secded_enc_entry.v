module secded_enc_entry (
    input  wire [119:0] data,
    output wire [7:0] check
);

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

    function [119:0] check_mask;
        input [2:0] check_index;
        integer index;
        reg [7:0] position;
        begin
            check_mask = {120{1'b0}};
            for (index = 0; index < 120; index = index + 1) begin
                position = code_position(index);
                check_mask[index] = position[check_index];
            end
        end
    endfunction

    // overall parity taken from the data alone: a data bit counts once for itself
    // and once for every check bit it feeds, so only even-weight positions remain
    function [119:0] overall_mask;
        input integer unused;
        integer index;
        reg [7:0] position;
        begin
            overall_mask = {120{1'b0}};
            for (index = 0; index < 120; index = index + 1) begin
                position = code_position(index);
                overall_mask[index] = ~^position;
            end
        end
    endfunction

    localparam [119:0] OVERALL = overall_mask(0);

    genvar bit_number;

    generate
        for (bit_number = 0; bit_number < 7; bit_number = bit_number + 1) begin : g_check
            localparam [119:0] MASK = check_mask(bit_number);
            assign check[bit_number] = ^(data & MASK);
        end
    endgenerate

    assign check[7] = ^(data & OVERALL);

endmodule

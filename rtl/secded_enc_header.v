module secded_enc_header (
    input  wire [25:0] data,
    output wire [5:0]  check
);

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

    function [25:0] check_mask;
        input [2:0] check_index;
        integer index;
        reg [7:0] position;
        begin
            check_mask = {26{1'b0}};
            for (index = 0; index < 26; index = index + 1) begin
                position = code_position(index);
                check_mask[index] = position[check_index];
            end
        end
    endfunction

    genvar bit_number;

    generate
        for (bit_number = 0; bit_number < 5; bit_number = bit_number + 1) begin : g_check
            localparam [25:0] MASK = check_mask(bit_number);
            assign check[bit_number] = ^(data & MASK);
        end
    endgenerate

    assign check[5] = ^{data, check[4:0]};

endmodule

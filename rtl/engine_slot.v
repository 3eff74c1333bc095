module engine_slot #(
    parameter WILDCARD = 0
) (
    input  wire         clk,
    input  wire [127:0] word,
    input  wire         read,
    input  wire         probe,
    input  wire [10:0]  probe_id,
    input  wire [97:0]  compact,
    output wire [119:0] data,
    output wire         match,
    output wire         corrected,
    output wire         uncorrectable
);

    localparam [10:0] EMPTY_ID = 11'd2047;

    wire [7:0]   recomputed;
    wire [6:0]   syndrome_next;
    reg  [119:0] stored;
    reg  [6:0]   syndrome;
    reg          parity;
    wire         key_equal;
    wire         id_equal;

    function [7:0] bit_position;
        input integer data_index;
        integer candidate;
        integer found;
        begin
            found = 0;
            bit_position = 8'd0;
            for (candidate = 3; candidate < 256; candidate = candidate + 1) begin
                if ((candidate & (candidate - 1)) != 0) begin
                    if (found == data_index) begin
                        bit_position = candidate[7:0];
                    end
                    found = found + 1;
                end
            end
        end
    endfunction

    // stage 4: read data with its syndrome
    secded_enc_entry u_encoder (
        .data  (word[119:0]),
        .check (recomputed)
    );

    assign syndrome_next = recomputed[6:0] ^ word[126:120];

    always @(posedge clk) begin
        stored <= word[119:0];
        syndrome <= syndrome_next;
        parity <= recomputed[7] ^ (^syndrome_next) ^ word[127];
    end

    // stage 5: correction
    assign corrected = parity;
    assign uncorrectable = !parity && (syndrome != 7'd0);

    genvar index;

    generate
        for (index = 0; index < 120; index = index + 1) begin : g_data
            localparam [7:0] POSITION = bit_position(index);
            assign data[index] = stored[index] ^ (parity && (syndrome == POSITION[6:0]));
        end
    endgenerate

    // stage 5: masked compare
    assign id_equal = (data[118:108] == probe_id);

    generate
        if (WILDCARD) begin : g_wildcarded
            wire source_address;
            wire destination_address;
            wire source_port;

            // zero fields match any key, except in a probe
            assign source_address = (data[97:66] == compact[97:66]) || (!probe && (data[97:66] == 32'd0));
            assign destination_address = (data[65:34] == compact[65:34]) || (!probe && (data[65:34] == 32'd0));
            assign source_port = (data[33:18] == compact[33:18]) || (!probe && (data[33:18] == 16'd0));
            assign key_equal = source_address && destination_address && source_port
                            && (data[17:0] == compact[17:0]) && (data[118:108] != EMPTY_ID);
        end else begin : g_exact
            assign key_equal = (data[97:0] == compact);
        end
    endgenerate

    assign match = read && !uncorrectable && key_equal && (!probe || id_equal);

endmodule

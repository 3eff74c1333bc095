module engine_config (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         load,
    input  wire [117:0] word,
    output reg  [117:0] config_word
);

    // fully specified root 40..43, wildcarded root 8 and 9, every wildcarded node 10..13
    localparam [117:0] DEFAULT = {{4{5'd13, 5'd12, 5'd11, 5'd10}}, 5'd9, 5'd8,
                                  7'd43, 7'd42, 7'd41, 7'd40};

    wire gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load || !core_rst_n),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!core_rst_n) begin
            config_word <= DEFAULT;
        end else begin
            config_word <= word;
        end
    end

endmodule

module top_readback_copy (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         valid,
    input  wire [202:0] answer,
    output reg  [202:0] copy
);

    wire copy_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (valid),
        .test_enable (test_mode),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        copy <= answer;
    end

endmodule

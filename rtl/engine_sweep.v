module engine_sweep (
    input  wire       clk,
    input  wire       core_rst_n,
    output reg        sweeping,
    output reg  [7:0] row,
    output wire       last
);

    assign last = sweeping && (row == 8'd255);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            sweeping <= 1'b1;
            row <= 8'd0;
        end else if (sweeping) begin
            sweeping <= !last;
            row <= row + 8'd1;
        end
    end

endmodule

module reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire rst_n_sync
);

    reg meta;
    reg held;

    // plain flops: the kit's scan flops have no asynchronous clear, so assertion is also synchronized
    always @(posedge clk) begin
        meta <= async_rst_n;
        held <= meta;
    end

    assign rst_n_sync = held | test_mode;

endmodule

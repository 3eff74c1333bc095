module top_reset (
    input  wire       clk,
    input  wire       ring_clk,
    input  wire       rst_n,
    input  wire       ring_rst_n,
    input  wire       test_mode,

    output wire [7:0] engine_core_rst_n,
    output wire [7:0] engine_xing_rst_n,
    output wire       core_rst_n,
    output wire       xing_rst_n,
    output wire       ring_out_rst_n
);

    wire       core_sync;
    wire       ring_sync;
    reg        core_centre;
    reg        xing_centre;
    reg  [7:0] core_edge;
    reg  [7:0] xing_edge;
    reg        core_own;
    reg        xing_own;

    reset_sync u_core_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_sync)
    );

    reset_sync u_ring_sync (
        .clk         (clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (ring_sync)
    );

    // one shared stage at the spine centre, then one stage beside each engine and one for the top
    always @(posedge clk) begin
        core_centre <= core_sync;
        xing_centre <= core_sync && ring_sync;
        core_edge <= {8{core_centre}};
        xing_edge <= {8{xing_centre}};
        core_own <= core_centre;
        xing_own <= xing_centre;
    end

    assign engine_core_rst_n = core_edge | {8{test_mode}};
    assign engine_xing_rst_n = xing_edge | {8{test_mode}};
    assign core_rst_n = core_own || test_mode;
    assign xing_rst_n = xing_own || test_mode;

    reset_sync u_ring_out_sync (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (ring_out_rst_n)
    );

endmodule

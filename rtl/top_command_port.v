module top_command_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         swept,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    output reg          pending,
    output reg  [127:0] word,
    input  wire         done
);

    reg  ready;
    wire accept;
    wire word_clk;

    // rst_n is the synchronized reset, so cmd_ready falls on an edge in the cycle in which it is asserted
    assign cmd_ready = ready && rst_n;
    assign accept = cmd_valid && cmd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            pending <= 1'b0;
        end else begin
            pending <= accept || (pending && !done);
            ready <= swept && !accept && !(pending && !done);
        end
    end

    // the word follows the pins while the port is idle and holds from acceptance on
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word <= cmd_data;
    end

endmodule

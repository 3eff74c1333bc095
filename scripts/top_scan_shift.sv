`timescale 1ns/1ps

// The kit's scan flop has only a QN output, so a chain of L flops gives its
// data back after L cycles, inverted when L is odd.
module top_scan_shift_tb;
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [42:0] scan_in = 43'd0;
    wire [42:0] scan_out;

    // shift mode: both clocks at 100 MHz
    always #5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    machias dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    localparam integer CHAINS = 3;
    localparam integer MAX_CYCLES = 8192;
    integer length [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer cycles;
    integer errors;
    integer checked [0:CHAINS-1];
    reg expected;

    initial begin
        errors = 0;
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("BENCH FAIL: +length%0d is missing", chain);
                $fatal(1);
            end
            if (length[chain] < 2 || 2 * length[chain] + 64 > MAX_CYCLES) begin
                $display("BENCH FAIL: chain %0d length %0d out of range", chain, length[chain]);
                $fatal(1);
            end
            if (2 * length[chain] + 64 > cycles) cycles = 2 * length[chain] + 64;
            lfsr[chain] = 32'hACE1_0001 + chain;
            checked[chain] = 0;
        end

        // stream in on the falling edge, sample just before the rising edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            #4.5;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors < 10)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        errors = errors + 1;
                    end
                    checked[chain] = checked[chain] + 1;
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d bits wrong", errors);
            $fatal(1);
        end
        $finish;
    end
endmodule

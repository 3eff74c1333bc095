`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 5;
  localparam int CYCLES = 1800;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int failures = 0;

  // Every other input floats: in shift each scan flop takes SI whatever D is.
  lookup_engine dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .core_rst_n(1'b1),
    .xing_rst_n(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both trees carry the 100 MHz shift clock
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $error("scan chain %0d: no length given", chain);
        $finish;
      end
      length[chain] = given;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), given)) begin
        $error("scan chain %0d: no polarity given", chain);
        $finish;
      end
      inverted[chain] = given[0];
      if (length[chain] + 500 > CYCLES) begin
        $error("scan chain %0d: %0d flops do not fit %0d cycles", chain, length[chain], CYCLES);
        $finish;
      end
    end

    // random bits in at each falling edge, the output sampled before the next rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // each bit must leave its chain exactly length cycles later, inverted as the chain inverts
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int cycle = 0; cycle + length[chain] < CYCLES; cycle++) begin
        if (seen[chain][cycle + length[chain]] !== (sent[chain][cycle] ^ inverted[chain])) wrong++;
      end
      if (wrong) begin
        $error("scan chain %0d: %0d of %0d bits wrong after %0d flops", chain, wrong,
               CYCLES - length[chain], length[chain]);
        failures++;
      end else begin
        $display("scan chain %0d: %0d bits through %0d flops", chain, CYCLES - length[chain], length[chain]);
      end
    end

    if (failures) $error("SCAN FAIL: %0d chains", failures);
    else $display("SCAN PASS");
    $finish;
  end
endmodule

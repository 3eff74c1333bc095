`timescale 1ns/1ps

module engine_xcheck_tb;

  localparam int SWEEP_CYCLES = 256;
  localparam int WATCHDOG_CYCLES = 1500;
  localparam int RING_TIMEOUT = 60;
  localparam logic [15:0] NODE_INFO = 16'hE001;

  real period_ns = 0.941;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic core_rst_n = 0;
  logic xing_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
  end

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #0.25;
    forever #2.0 ring_clk = ~ring_clk;
  end

  logic req_valid = 0;
  wire req_ready;
  logic [103:0] req_key = 0;
  logic [7:0] req_tag = 0;
  wire rsp_valid;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = 0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic win = 0;
  logic [2:0] maint_op = 0;
  logic maint_tree = 0;
  logic [7:0] maint_leaf = 0;
  logic [1:0] maint_slot = 0;
  logic [127:0] maint_data = 0;
  wire rb_valid;

  // scan held in the functional mode; outputs that the bench does not read are watched by the monitor
  lookup_engine dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .xing_rst_n(xing_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(),
    .pipe_req_valid(req_valid),
    .pipe_req_ready(req_ready),
    .pipe_req_key(req_key),
    .pipe_req_tag(req_tag),
    .pipe_rsp_valid(rsp_valid),
    .pipe_rsp_hit(),
    .pipe_rsp_id(),
    .pipe_rsp_action(),
    .pipe_rsp_tag(),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node(4'd1),
    .win(win),
    .maint_op(maint_op),
    .maint_tree(maint_tree),
    .maint_leaf(maint_leaf),
    .maint_slot(maint_slot),
    .maint_data(maint_data),
    .lk_valid(),
    .lk_fs_leaf(),
    .lk_wc_leaf(),
    .cons_fs_valid(),
    .cons_fs_slot(),
    .cons_wc_valid(),
    .cons_wc_slot(),
    .grant(8'd0),
    .rb_valid(rb_valid),
    .rb_hit(),
    .rb_tree(),
    .rb_leaf(),
    .rb_slot(),
    .rb_entry(),
    .rb_ecc(),
    .rb_header(),
    .rb_fs_leaf(),
    .rb_wc_leaf(),
    .rb_node()
  );

  int errors = 0;
  longint cycle = 0;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [103:0] random_key();
    logic [103:0] key;
    for (int i = 0; i < 4; i++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      key[32 * i +: 32] = random_state[31:0];
    end
    return key;
  endfunction

  // keys on every cycle that ready allows, and one result for each
  bit traffic = 0;
  int accepted = 0;
  int results = 0;
  int readbacks = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready === 1'b1) accepted++;
    if (rsp_valid === 1'b1) results++;
    if (rb_valid === 1'b1) readbacks++;
  end

  always @(negedge clk) begin
    req_valid = traffic;
    req_key = traffic ? random_key() : 104'd0;
    if (traffic && req_ready === 1'b1) req_tag++;
  end

  // win in cycle t, the operation at the maint pins in cycle t + 1, the window in cycle t + 2
  task automatic maintain(logic [2:0] op, logic tree, logic [7:0] leaf, logic [1:0] slot, logic [127:0] data);
    @(negedge clk);
    win = 1;
    @(negedge clk);
    win = 0;
    maint_op = op;
    maint_tree = tree;
    maint_leaf = leaf;
    maint_slot = slot;
    maint_data = data;
    @(negedge clk);
    maint_op = 0;
    maint_tree = 0;
    maint_leaf = 0;
    maint_slot = 0;
    maint_data = 0;
    repeat (12) @(negedge clk);
  endtask

  // a read of NODE_INFO on the ring, header and data word in consecutive ring cycles
  task automatic ring_read();
    logic [15:0] words [$];
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {2'd1, 4'd1, 2'd0, 8'h00};
    @(negedge ring_clk);
    ring_in_data = 16'd0;
    @(negedge ring_clk);
    ring_in_valid = 0;
    for (int i = 0; i < RING_TIMEOUT && words.size() < 2; i++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) words.push_back(ring_out_data);
    end
    if (words.size() < 2) fail("no ring response");
    else if (words[0] !== {2'd3, 4'd1, 2'd0, 8'h00} || words[1] !== NODE_INFO)
      fail($sformatf("ring response %h %h", words[0], words[1]));
  endtask

  task automatic run();
    longint release_cycle;

    // both resets from power-up, released as the top releases them
    repeat (40) @(negedge clk);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    release_cycle = cycle;
    repeat (4) @(negedge clk);
    core_rst_n = 1;
    xing_rst_n = 1;

    while (req_ready !== 1'b1 && cycle < release_cycle + SWEEP_CYCLES + 64) @(negedge clk);
    if (req_ready !== 1'b1) fail("ready low after the sweep");

    traffic = 1;
    repeat (16) @(negedge clk);
    maintain(3'd1, 1'b0, 8'd0, 2'd0, {13'd0, 11'd5, random_key()});
    // a read of a slot that no insert wrote returns what the sweep left there
    maintain(3'd2, 1'b0, 8'd5, 2'd1, 128'd0);
    ring_read();
    repeat (16) @(negedge clk);
    traffic = 0;
    repeat (16) @(negedge clk);

    if (results != accepted) fail($sformatf("%0d keys accepted, %0d results", accepted, results));
    if (readbacks != 2) fail($sformatf("%0d read-backs for a probe and a read", readbacks));
    $display("NOTE %0d keys accepted, %0d read-backs", accepted, readbacks);
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  initial begin
    #1;
    run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module ring_node_tb;

  localparam int NODE = 5;
  localparam int SERVE_EDGE = 12;
  localparam int ANSWER_TIMEOUT = 60;

  int accesses = 30000;
  int errors = 0;
  int error_limit = 40;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // a time from low to high, spread evenly over the decades between them
  function automatic real random_span(real low, real high);
    return low * $exp(random_below(10000) / 10000.0 * $ln(high / low));
  endfunction

  // clocks, periods and phases drawn again for each segment
  real clk_half = 0.4705;
  real ring_half = 2.0;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    #(0.1 + random_below(900) / 1000.0);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(0.1 + random_below(3900) / 1000.0);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  task automatic draw_clocks();
    clk_half = (0.85 + random_below(200) / 1000.0) / 2.0;
    ring_half = (3.6 + random_below(800) / 1000.0) / 2.0;
  endtask

  // resets, and the top's clk end reset: both raw resets through two-stage synchronizers, then two
  // distribution stages
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [1:0] core_sync = 0;
  logic [1:0] ring_sync = 0;
  logic xing_centre = 0;
  logic xing_rst_n = 0;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    ring_sync <= {ring_sync[0], ring_rst_n};
    xing_centre <= core_sync[1] && ring_sync[1];
    xing_rst_n <= xing_centre;
  end

  logic in_valid = 0;
  logic [15:0] in_data = 0;
  wire out_valid;
  wire [15:0] out_data;
  wire reg_req;
  wire reg_write;
  wire [7:0] reg_addr;
  wire [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  ring_node dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .node(4'(NODE)),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .clk(clk),
    .xing_rst_n(xing_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // register file on the clk side: a read returns the value, a write the value written
  logic [15:0] registers [256];
  initial foreach (registers[a]) registers[a] = 16'(a * 'h0101);

  always @(*) reg_rdata = reg_write ? reg_wdata : registers[reg_addr];

  // accesses sent to the node, by number
  int request_kind [int];
  int request_data [int];
  bit request_clean [int];
  int request_carried [int];
  int request_expected [int];
  bit request_answered [int];
  int address_owner [256];
  int sent = 0;
  initial foreach (address_owner[a]) address_owner[a] = -1;

  // each carried-out access belongs to exactly one access that the ring sent
  int carried = 0;
  bit checking = 0;

  always @(posedge clk) begin
    int owner;
    if (checking && reg_req === 1'b1) begin
      owner = address_owner[reg_addr];
      carried++;
      if (owner < 0) begin
        fail($sformatf("access to address %h carried out, never sent", reg_addr));
      end else begin
        if (request_carried[owner] > 0)
          fail($sformatf("access %0d (%s of %h) carried out again", owner, request_kind[owner] == 2 ? "write" : "read",
                         reg_addr));
        if (reg_write !== (request_kind[owner] == 2))
          fail($sformatf("access %0d carried out as a %s", owner, reg_write ? "write" : "read"));
        if (reg_write && reg_wdata !== 16'(request_data[owner]))
          fail($sformatf("access %0d wrote %h, sent %h", owner, reg_wdata, request_data[owner]));
        request_carried[owner]++;
        request_expected[owner] = reg_rdata;
      end
      if (reg_write === 1'b1) registers[reg_addr] <= reg_wdata;
    end else if (checking && reg_req !== 1'b0) begin
      fail("reg_req unknown");
    end
  end

  // a node drops every word from the first edge that samples ring_rst_n low, and words flow again
  // from the third edge after the release, so none leaves up to two edges after the last edge that
  // sampled it low. edges since a release count pulses that no edge sampled too.
  longint ring_cycle = 0;
  longint quiet_until = -1;
  int edges_since_release = 0;
  int edges_since_ring_release = 0;
  bit released = 0;
  bit ring_released = 0;

  always @(posedge rst_n) released = 1;
  always @(posedge ring_rst_n) begin
    released = 1;
    ring_released = 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) quiet_until <= ring_cycle + 1 + 2;
    edges_since_release <= (!rst_n || !ring_rst_n) ? 0 : released ? 1 : edges_since_release + 1;
    edges_since_ring_release <= !ring_rst_n ? 0 : ring_released ? 1 : edges_since_ring_release + 1;
    released = 0;
    ring_released = 0;
  end

  // time of the last moment at which any reset was low
  realtime reset_seen_at = 0;
  always @(rst_n or ring_rst_n or xing_rst_n) if (!rst_n || !ring_rst_n || !xing_rst_n) reset_seen_at = $realtime;

  // words expected out of the node, by the ring cycle in which they leave
  logic [15:0] pass_word [longint];
  longint answer_data_cycle = -1;
  int answer_owner = -1;
  int passed = 0;
  int dropped_passing = 0;
  int answers = 0;

  always @(negedge ring_clk) begin
    bit quiet;
    bit pass_due;
    int owner;
    string kind;
    if (checking) begin
      quiet = ring_cycle <= quiet_until;
      pass_due = pass_word.exists(ring_cycle);
      if ($isunknown(out_valid)) fail("out_valid unknown");
      if (quiet && out_valid === 1'b1) begin
        kind = "word with no request";
        if (pass_due) kind = "passing word";
        else if (answer_data_cycle == ring_cycle) kind = "response data word";
        else if (out_data[15:10] == {2'd3, 4'(NODE)}) kind = "response header";
        fail($sformatf("%s %h leaves %0d ring cycles after an edge that sampled ring_rst_n low", kind, out_data,
                       ring_cycle - quiet_until + 2));
        answer_data_cycle = -1;
      end else if (answer_data_cycle == ring_cycle) begin
        if (pass_due) fail("a passing word arrived behind a response header");
        if (!out_valid) begin
          if (!quiet) fail($sformatf("response header of access %0d left alone", answer_owner));
        end else if (out_data !== 16'(request_expected[answer_owner])) begin
          fail($sformatf("access %0d answered %h, expected %h", answer_owner, out_data, request_expected[answer_owner]));
        end
        answer_data_cycle = -1;
      end else if (pass_due) begin
        if (!out_valid) begin
          dropped_passing++;
          if (!quiet) fail($sformatf("passing word %h dropped", pass_word[ring_cycle]));
        end else if (out_data !== pass_word[ring_cycle]) begin
          fail($sformatf("passing word %h left as %h", pass_word[ring_cycle], out_data));
        end else begin
          passed++;
        end
      end else if (out_valid) begin
        owner = address_owner[out_data[7:0]];
        if (out_data[15:14] != 2'd3 || out_data[13:10] != 4'(NODE) || out_data[9:8] != 0) begin
          fail($sformatf("word %h leaves with no request", out_data));
          owner = -1;
        end else if (owner < 0 || request_carried[owner] == 0) begin
          fail($sformatf("response %h for an access that was not carried out", out_data));
        end else if (request_answered[owner]) begin
          fail($sformatf("access %0d answered again", owner));
        end else begin
          answers++;
        end
        if (owner >= 0) begin
          request_answered[owner] = 1;
          answer_owner = owner;
          answer_data_cycle = ring_cycle + 1;
        end
      end
      if (pass_due) pass_word.delete(ring_cycle);
    end
  end

  // the master: one access to the node at a time, packets for other nodes between them, and now and
  // then a second request that reaches the node while it is busy. like the master of the ring, it
  // starts no packet during a ring reset nor before the twelfth ring_clk edge after it.
  task automatic wait_master();
    @(negedge ring_clk);
    while (!ring_rst_n || edges_since_ring_release + 1 < SERVE_EDGE) begin
      in_valid = 0;
      @(negedge ring_clk);
    end
  endtask

  task automatic drive_word(logic [15:0] word, bit passes);
    @(negedge ring_clk);
    in_valid = 1;
    in_data = word;
    if (passes) pass_word[ring_cycle + 1] = word;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      in_valid = 0;
      in_data = random_word();
    end
  endtask

  task automatic send_request(bit write, output int number, input bit at_once = 0);
    int address;
    int data = random_word() & 'hFFFF;
    number = sent;
    sent++;
    address = number % 256;
    request_kind[number] = write ? 2 : 1;
    request_data[number] = data;
    request_carried[number] = 0;
    request_answered[number] = 0;
    request_expected[number] = -1;
    address_owner[address] = number;
    if (at_once) @(negedge ring_clk);
    else wait_master();
    request_clean[number] = rst_n && ring_rst_n && xing_rst_n && edges_since_release + 1 >= SERVE_EDGE;
    in_valid = 1;
    in_data = 16'({write ? 2'd2 : 2'd1, 4'(NODE), 2'b00, 8'(address)});
    drive_word(16'(data), 0);
  endtask

  task automatic send_passing();
    int kind = random_below(4);
    int other = (NODE + 1 + random_below(15)) % 16;
    logic [15:0] header = 16'({2'(kind), 4'(other), 2'b00, 8'(random_word())});
    if (kind == 0) header = 16'(random_word()) & 16'h3FFF;
    wait_master();
    in_valid = 1;
    in_data = header;
    pass_word[ring_cycle + 1] = header;
    drive_word(16'(random_word()), 1);
  endtask

  int answered_clean = 0;
  int clean_sent = 0;
  int followed = 0;

  task automatic access();
    int number;
    int follow = -1;
    realtime start;
    int waited = 0;
    start = $realtime;
    send_request(random_below(2), number);
    if (random_below(16) == 0) begin
      idle(random_below(3));
      if (ring_rst_n && edges_since_ring_release + 1 >= SERVE_EDGE) begin
        send_request(random_below(2), follow, 1);
        followed++;
      end
    end
    idle(1);
    // a request behind the first is normally dropped, but is answered if the node took it
    while (waited < ANSWER_TIMEOUT && (!request_answered[number]
           || follow >= 0 && request_carried[follow] > 0 && !request_answered[follow])) begin
      idle(1);
      waited++;
    end
    idle(1);
    // an access that no reset came near must be answered
    if (request_clean[number] && reset_seen_at < start) begin
      clean_sent++;
      if (!request_answered[number])
        fail($sformatf("access %0d, sent %0d ring edges after the last release with no reset since, not answered",
                       number, edges_since_release));
      else
        answered_clean++;
    end
  endtask

  // ring_rst_n alone low for 30 to 60 clk cycles, or for 24 ns, from a random point of a ring cycle,
  // at the top's clk periods and a 4 ns ring_clk; the node must answer an access whose header it
  // samples at the third rising ring_clk edge after the release
  int third_edge_tries = 0;
  int third_edge_answered = 0;

  task automatic third_edge_accesses(int tries);
    int number;
    int length;
    int waited;
    realtime low;
    clk_half = 0.4705;
    ring_half = 2.0;
    idle(20);
    for (int t = 0; t < tries; t++) begin
      clk_half = (t % 2) ? 0.444 : 0.4705;
      idle(4);
      #(0.013 + random_below(3970) / 1000.0);
      length = 30 + random_below(31);
      // every fourth reset is 24 ns long, the shortest after which the interface manual promises it
      low = (t % 4 == 3) ? 24.0 : length * 2 * clk_half;
      ring_rst_n = 0;
      #(low);
      ring_rst_n = 1;
      // rising edges R + 1 and R + 2, then the header at R + 3 and its data word at R + 4
      @(posedge ring_clk);
      @(posedge ring_clk);
      send_request(random_below(2), number, 1);
      idle(1);
      waited = 0;
      while (waited < 48 && !request_answered[number]) begin
        idle(1);
        waited++;
      end
      third_edge_tries++;
      if (request_answered[number]) third_edge_answered++;
      else fail($sformatf("access %0d, header sampled at the third ring_clk edge after a ring_rst_n of %0.3f ns, not answered",
                          number, low));
      idle(4);
    end
  endtask

  // the serve table: for resets of given lengths at random phases, the latest rising ring_clk edge
  // after the release at which the node dropped an access whose header it sampled there, trying
  // each edge from the third to the fourteenth
  task automatic serve_table(int tries);
    real lengths [$] = {0.5, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0, 12.0, 14.0, 16.0, 17.0, 18.0, 19.0, 20.0,
                        20.5, 21.0, 21.5, 22.0, 23.0, 24.0, 26.0, 28.0, 32.0, 40.0, 60.0};
    int number;
    int waited;
    int latest;
    ring_half = 2.0;
    for (int which = 0; which < 3; which++) begin
      for (int period = 0; period < 2; period++) begin
        clk_half = period ? 0.444 : 0.4705;
        foreach (lengths[l]) begin
          latest = 2;
          for (int k = 3; k <= 14; k++) begin
            for (int t = 0; t < tries; t++) begin
              idle(14);
              #(0.013 + random_below(3970) / 1000.0);
              if (which != 1) ring_rst_n = 0;
              if (which != 0) rst_n = 0;
              #(lengths[l]);
              ring_rst_n = 1;
              rst_n = 1;
              repeat (k - 1) @(posedge ring_clk);
              send_request(0, number, 1);
              idle(1);
              waited = 0;
              while (waited < 48 && !request_answered[number]) begin
                idle(1);
                waited++;
              end
              if (!request_answered[number] && k > latest) latest = k;
            end
          end
          $display("FIGURE serve %s clk %0.3f ns ring_clk 4.000 ns low %0.1f ns: dropped at edge %0d at the latest",
                   which == 0 ? "ring_rst_n" : which == 1 ? "rst_n" : "both", 2 * clk_half, lengths[l], latest);
        end
      end
    end
  endtask

  // resets of either domain or both, of any length and phase, and pulses shorter than a cycle
  bit resets_on = 0;
  int rst_pulses = 0;
  int ring_pulses = 0;

  initial begin
    realtime length;
    wait (resets_on);
    while (resets_on) begin
      #(random_span(10.0, 600.0));
      if (!resets_on) break;
      length = random_span(0.05, 200.0);
      case (random_below(4))
        0: begin
          rst_n = 0;
          #(length);
          rst_n = 1;
          rst_pulses++;
        end
        1: begin
          ring_rst_n = 0;
          #(length);
          ring_rst_n = 1;
          ring_pulses++;
        end
        2: begin
          fork
            begin
              #(random_below(8000) / 1000.0);
              rst_n = 0;
              #(length);
              rst_n = 1;
            end
            begin
              #(random_below(8000) / 1000.0);
              ring_rst_n = 0;
              #(random_span(0.05, 200.0));
              ring_rst_n = 1;
            end
          join
          rst_pulses++;
          ring_pulses++;
        end
        default: begin
          if (random_below(2)) begin
            rst_n = 0;
            #(0.05 + random_below(850) / 1000.0);
            rst_n = 1;
            rst_pulses++;
          end else begin
            ring_rst_n = 0;
            #(0.05 + random_below(3900) / 1000.0);
            ring_rst_n = 1;
            ring_pulses++;
          end
        end
      endcase
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state ^= longint'(seed) * 64'h2545F4914F6CDD1D;
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("error_limit=%d", error_limit));
    draw_clocks();
    $display("NOTE seed state %h, clk %0.3f ns, ring_clk %0.3f ns", random_state, 2 * clk_half, 2 * ring_half);

    // power-up: both resets, then the node serves from the twelfth ring_clk edge
    #40;
    rst_n = 1;
    ring_rst_n = 1;
    #(SERVE_EDGE * 2 * ring_half + 20);
    checking = 1;
    if ($test$plusargs("serve_table")) begin
      int tries = 40;
      void'($value$plusargs("serve_tries=%d", tries));
      serve_table(tries);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    third_edge_accesses(24);

    draw_clocks();
    resets_on = 1;
    for (int i = 0; i < accesses; i++) begin
      if (i % 500 == 0) draw_clocks();
      if (random_below(3) == 0) begin
        send_passing();
        idle(random_below(3));
      end
      access();
    end
    resets_on = 0;
    #220;
    rst_n = 1;
    ring_rst_n = 1;
    #(SERVE_EDGE * 2 * ring_half + 20);
    for (int i = 0; i < 8; i++) access();

    $display("NOTE %0d accesses sent, %0d carried out, %0d answered; %0d of %0d with no reset near answered",
             sent, carried, answers, answered_clean, clean_sent);
    $display("NOTE %0d requests behind a busy node, %0d passing words, %0d dropped in ring resets", followed, passed,
             dropped_passing);
    $display("NOTE %0d rst_n pulses, %0d ring_rst_n pulses", rst_pulses, ring_pulses);
    $display("NOTE %0d of %0d accesses at the third edge after a ring_rst_n of 24 ns or 30 to 60 clk cycles answered",
             third_edge_answered, third_edge_tries);
    if (clean_sent < accesses / 10) fail("too few accesses away from resets");
    if (carried < accesses / 4) fail("too few accesses carried out");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

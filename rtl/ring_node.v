module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [3:0]  node,
    input  wire        in_valid,
    input  wire [15:0] in_data,
    output reg         out_valid,
    output reg  [15:0] out_data,
    input  wire        clk,
    input  wire        xing_rst_n,
    output wire        reg_req,
    output reg         reg_write,
    output reg  [7:0]  reg_addr,
    output reg  [15:0] reg_wdata,
    input  wire [15:0] reg_rdata
);

    localparam OP_READ = 2'd1;
    localparam OP_WRITE = 2'd2;
    localparam OP_RESPONSE = 2'd3;

    wire ring_rst_sync_n;
    wire core_rst_ring_n;
    wire ring_reset;
    wire core_reset;

    reg  second_word;
    reg  taking_data;
    reg  accepted;
    wire header_word;
    wire request_for_node;
    wire take_header;
    wire start_access;

    reg  ring_need;
    reg  ring_ack;
    reg  ring_cleared;
    wire hold_sync;
    wire ring_frozen;

    reg  busy;
    reg  request_toggle;
    wire answer_sync;
    reg  answer_seen;
    wire answer_arrived;
    reg  answer_ready;
    reg  sending_data;
    wire send_header;

    wire clk_event;
    reg  clk_hold;
    reg  clk_pending;
    reg  clk_served;
    wire clk_reset_open;
    wire ack_sync;
    wire need_sync;
    wire clk_frozen;

    wire request_sync;
    reg  request_seen;
    reg  [15:0] answer_data;

    // ring side resets
    reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (ring_rst_sync_n)
    );

    reset_sync u_core_reset (
        .clk         (ring_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_rst_ring_n)
    );

    assign ring_reset = !(ring_rst_sync_n && core_rst_ring_n);
    assign core_reset = !core_rst_ring_n;

    // Crossing reset handshake. Either end's reset freezes it at once. The clk end then raises
    // clk_hold and keeps it until the ring end has answered with ring_ack; the ring end asks for a
    // round with ring_need, which it drops once it sees the hold. Toggles are cleared only while
    // the other end is frozen, and clk_hold rises again only after ring_ack has fallen, so a reset
    // of either side, of any length and phase, can neither replay an access nor answer one that
    // was never asked.
    // One round serves each reset, and it runs while the reset lasts: a ring end acknowledgement
    // seen during the ring end's reset marks that reset cleared (ring_cleared), and one seen during
    // the clk end's reset marks that reset served (clk_served), so that neither asks again before
    // its reset ends. Each end stays frozen for as long as its own reset lasts, and a node whose
    // reset outlasts the round serves again as soon as its reset is over. Under the synchronized
    // rst_n the ring end does not answer, so that reset's round runs after its release, from
    // known values.
    sync_bit u_hold_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (clk_hold),
        .q     (hold_sync)
    );

    always @(posedge ring_clk) begin
        ring_need <= core_reset || (!hold_sync && (ring_need || (ring_reset && !ring_cleared && !ring_ack)));
        ring_ack <= !core_reset && hold_sync;
        ring_cleared <= ring_reset && !core_reset && (ring_cleared || ring_ack);
    end

    assign ring_frozen = ring_reset || ring_need || hold_sync || ring_ack;

    // packet framing
    assign header_word = in_valid && !second_word;
    assign request_for_node = ((in_data[15:14] == OP_READ) || (in_data[15:14] == OP_WRITE))
                           && (in_data[13:10] == node);
    assign take_header = header_word && request_for_node;
    assign start_access = accepted && !ring_frozen;

    always @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            second_word <= 1'b0;
            taking_data <= 1'b0;
            accepted <= 1'b0;
        end else begin
            second_word <= header_word;
            taking_data <= take_header;
            accepted <= take_header && !busy && !ring_frozen;
        end
    end

    // held request, stable while busy
    always @(posedge ring_clk) begin
        if (take_header && !busy && !ring_frozen) begin
            reg_write <= (in_data[15:14] == OP_WRITE);
            reg_addr <= in_data[7:0];
        end
        if (accepted) begin
            reg_wdata <= in_data;
        end
    end

    // access handshake, ring end
    sync_bit u_answer_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (request_seen),
        .q     (answer_sync)
    );

    assign answer_arrived = (answer_sync ^ answer_seen) && !ring_frozen;
    assign send_header = answer_ready && !in_valid && !second_word;

    always @(posedge ring_clk) begin
        if (ring_ack) begin
            busy <= 1'b0;
            request_toggle <= 1'b0;
            answer_seen <= 1'b0;
            answer_ready <= 1'b0;
        end else begin
            if (start_access) begin
                busy <= 1'b1;
                request_toggle <= !request_toggle;
            end
            if (answer_arrived) begin
                answer_seen <= answer_sync;
                answer_ready <= 1'b1;
            end
            if (send_header) begin
                answer_ready <= 1'b0;
            end
            if (sending_data) begin
                busy <= 1'b0;
            end
        end
        if (!ring_rst_sync_n) begin
            answer_ready <= 1'b0;
        end
    end

    // a response that has sent its header always sends its data word
    always @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            sending_data <= 1'b0;
        end else begin
            sending_data <= send_header;
        end
    end

    // output stage: passing words, or the response in a free slot
    // The raw reset also clears it, so that words stop at the first edge of a ring reset, and so
    // does a flop of the raw reset for the next edge, before the synchronized reset takes over.
    reg ring_low_seen;

    always @(posedge ring_clk) begin
        ring_low_seen <= !ring_rst_n;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n || ring_low_seen || !ring_rst_sync_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= (in_valid && !take_header && !taking_data) || send_header || sending_data;
        end
    end

    always @(posedge ring_clk) begin
        if (send_header) begin
            out_data <= {OP_RESPONSE, node, 2'b00, reg_addr};
        end else if (sending_data) begin
            out_data <= answer_data;
        end else begin
            out_data <= in_data;
        end
    end

    // reset handshake, clk end
    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_ack),
        .q     (ack_sync)
    );

    sync_bit u_need_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_need),
        .q     (need_sync)
    );

    assign clk_reset_open = !xing_rst_n && !clk_served;
    assign clk_event = clk_reset_open || need_sync;

    // the hold falls at the first acknowledged edge at which the ring end asks no more, the edge
    // at which this end first clears its toggle; the acknowledgement lasts longer than the hold, so
    // both ends go on clearing after it
    always @(posedge clk) begin
        if (ack_sync) begin
            clk_hold <= clk_hold && need_sync;
        end else begin
            clk_hold <= clk_hold || clk_event || clk_pending;
        end
        clk_pending <= !clk_hold && ack_sync && (clk_pending || clk_event);
        clk_served <= !xing_rst_n && !need_sync && (clk_served || (clk_hold && ack_sync));
    end

    assign clk_frozen = !xing_rst_n || clk_event || clk_hold || clk_pending || ack_sync;

    // access handshake, clk end; request_seen is also the answer toggle
    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request_toggle),
        .q     (request_sync)
    );

    assign reg_req = (request_sync ^ request_seen) && !clk_frozen;

    always @(posedge clk) begin
        if (ack_sync) begin
            request_seen <= 1'b0;
        end else if (reg_req) begin
            request_seen <= request_sync;
        end
    end

    always @(posedge clk) begin
        if (reg_req) begin
            answer_data <= reg_rdata;
        end
    end

endmodule
